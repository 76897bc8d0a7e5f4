r04: clean rebuild and whole sign-off
=====================================

``make signoff`` at a30100c cleared the build folder, rebuilt the design from
synthesis to the 13_vt layout and its GDS, wrote the hand-off views, ran the
whole sign-off and then the project's own checks. The rebuild to GDS took
about five minutes on eight threads and the sign-off about eight and a half.

Every check of the command passed except ``record``, whose figures in
``runs/signoff.csv`` were still those of r02 (shift setup -1.83 ns before the
shift constraints held the resets inactive, and one exception more)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       15 of 18 items passed
          fail setup_slack_ns: 0.026382, recorded as -1.8322 (within 0.0213)
  SIGNOFF FAIL skew_engine (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The figures of slack, sdc, exceptions and constrained were recorded again
with ``--record``. The project's own checks all passed: reset from unknown,
scan flush of the 13_vt netlist through all eight chains, the Vt mix
(SLVT 2.0%, RVT 86.4%) and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
   * - Setup slack, functional, SS / TT / FF
     - +26.4 / +199.1 / +277.8 ps
   * - Hold slack, functional, SS / TT / FF
     - +13.0 / +8.7 / +1.2 ps
   * - Setup slack, shift, SS
     - +720 ps
   * - ``core_clk`` arrival at SS, skew, skew at port registers
     - 307 ps, 43.4 ps, 12.6 ps
   * - Clock slew at TT
     - 54.1 ps (limit 60)
   * - Placed standard cells, cell area, utilization
     - 25,932, 4,025 um2, 56.6%
   * - Power (macros 36.8 mW), IR drop
     - 42.1 mW, 5.9 mV (0.84%)
   * - DRC markers judged, router markers, LVS
     - 0, 0, 7 of 7 pass
   * - Lines and branches covered, mutants caught (all, control)
     - 100%, 99.3%, 93.3%, 95%

Power and IR drop rest on the macros' typical-only views and are estimates.
The DRC deck ran on 47 of the die's 231 windows, and 29,545 markers in 13
rules that stock blocks also break are not judged. ASAP7 has no antenna
rules, so antennas were not checked.
