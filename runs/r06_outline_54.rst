r06: outline derived again at 54%
=================================

The outline frozen at RTL freeze had 356 rows. The floorplan script computed
353 rows for 54% and then added rows until a bank flush with the north core
edge had its pins on M4 tracks, which took three rows and left the frozen RTL
at 53.0% starting utilization. The specification's limits now bound the die
to 353 rows, one row either way. The floorplan script keeps 353 rows and
lowers each bank by the remainder of its pin position on the M4 pitch, which
is 6 nm at 353 rows. The floorplan check now holds the core to 54% within one
row from the synthesized netlist's area, and fails on the 356-row outline::

  floorplan_check: ok   outline: die 199.260 x 99.630 um
  floorplan_check: ok   outline: core of 353 rows starts at 53.9% (20541 cells, 54% gives 353 rows)
  floorplan_check: FAIL outline: core of 356 rows starts at 53.0%, 54% gives 353 rows   (bad case)

The flow then ran unchanged from the floorplan to 13_vt (8 threads, about
3 minutes), and a whole sign-off of that layout gave SIGNOFF PASS with the
die area goal met::

  PASS  slack        36 of 36 items passed
  PASS  goals        5 of 5 items passed
  figures: die_area_um2=19852 core_area_um2=18580 cell_area_um2=4029.7 wire_length_um=3.0608e+05 power_mw=42.142
  SIGNOFF PASS skew_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Global route ended with 3 gcell edges over the adjusted capacity, all with
free tracks, as in r05. The 1.7% smaller core costs 0.6% of global-route wire.
Setup at SS improved by 8 ps, which is within the run-to-run spread of
placement. The clock slew at TT rose from 54.1 to 59.4 ps, against the limit
of 60 ps, and needs watching.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (356 rows)
     - r06 (353 rows)
   * - Rows, die
     - 356, 200.88 x 100.44 um (20,176 um2)
     - 353, 199.26 x 99.63 um (19,852 um2)
   * - Core
     - 196.56 x 96.12 um (18,893 um2)
     - 194.94 x 95.31 um (18,580 um2)
   * - Starting and routed utilization
     - 53.0%, 56.6%
     - 53.9%, 57.6%
   * - Placed standard cells, cell area
     - 25,932, 4,025 um2
     - 26,064, 4,030 um2
   * - Setup WNS, TNS at SS (func)
     - +26.4 ps, 0
     - +34.6 ps, 0
   * - Setup WNS at SS (shift)
     - +720 ps
     - +727 ps
   * - Hold at SS, FF (func and shift)
     - +13.0 ps, +1.2 ps
     - +20.0 ps, +1.2 ps
   * - Hold buffers (tree stage, global route, ECO ports)
     - 2,000 + 1 + 31 = 2,032 (scan 1,197)
     - 2,231 + 13 + 49 = 2,293 (scan 1,165)
   * - Routed wire length
     - 301,879 um
     - 306,080 um
   * - Power, IR drop (estimates)
     - 42.1 mW, 5.9 mV (0.84%)
     - 42.1 mW, 5.9 mV (0.84%)
   * - Clock slew at TT
     - 54.1 ps
     - 59.4 ps
   * - Vt mix (SLVT, LVT, RVT)
     - 2.0%, 11.6%, 86.4%
     - 1.1%, 11.3%, 87.6%

The Vt mix of r06 is the recovery stage's own count. Leakage and the own
checks were not run on r06, since the scan chains were re-ordered (r07)
before the closing run. The DRC deck ran on 40 of 200 windows.
