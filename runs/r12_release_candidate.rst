r12: fenced floorplan with lane trunks, whole sign-off with its figures recorded
================================================================================

Run r12 is the layout of release 1.1 before its release run: every unit
fenced into its place (r09, r10) and each lane's clock gates on a trunk of
their own (r11). The flow of commit 5acdf36 built it at 8 threads, and the
whole sign-off ran with ``--record`` at commit 5d28688, which wrote its
figures to ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  faults       11 of 11 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=20629 cell_area_um2=4003 wire_length_um=3.2511e+05 power_mw=42.398 setup_slack_ns=0.036318 hold_slack_ns=0.007132
  SIGNOFF PASS skew_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check passed on the same build: reset from unknown (RTL and
netlist, three seeds each), the scan flush of the final netlist (eight
chains, 4,866 flops), the Vt report, the size check (25,198 placed cells),
the floorplan check with its broken copies, and the view read-back (every
port group within 5 ps, each broken copy failing). A rebuild of release 1.0
from commit 37475ca at 8 threads gave a final DEF equal to r08's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (release 1.0)
     - r12
   * - Lane cells in their columns, detailed placement and final layout
     - 66.1%, 37.4%, 27.8%, 40.2% (placement)
     - 97.0%, 98.9%, 99.7%, 98.7% and 96.9%, 98.9%, 99.7%, 99.5%
   * - Ring cells in the east strip (placement)
     - 0%
     - 90.6%
   * - Routed wire length, global-route wire length
     - 307,307 um, 366,944 um
     - 325,110 um, 386,411 um
   * - Overflow at global route (gcell edges over their adjusted capacity,
       none short of free tracks), router markers, judged DRC markers
     - 3 edges, 0, 0
     - 1 edge, 0, 0
   * - Power at the workload, standard cells (clock, registers, logic), macros
     - 42.13 mW, 5.29 mW (1.63, 1.59, 2.07), 36.84 mW
     - 42.40 mW, 5.57 mW (1.92, 1.60, 2.06), 36.83 mW
   * - Static IR drop on VDD
     - 5.90 mV (0.84%)
     - 5.90 mV (0.84%)
   * - Hold buffers at the tree (scan, functional, port), global route, ECO
       ports
     - 1,080 (80, 160, 840), 8, 33
     - 889 (63, 43, 783), 0, 44
   * - Setup WNS, functional mode, at SS, TT, FF; TNS
     - +29.1, +185.1, +268.1 ps; 0
     - +36.3, +218.4, +291.9 ps; 0
   * - Setup WNS, shift mode, at SS, TT, FF
     - +716.6, +836.4, +902.2 ps
     - +742.3, +855.5, +914.0 ps
   * - Hold WNS, both modes, at SS, TT, FF
     - +20.7, +12.4, +5.9 ps
     - +30.2, +16.7, +7.1 ps
   * - Mean core_clk arrival at SS, TT, FF
     - 315.7, 219.3, 166.0 ps
     - 321.3, 224.7, 170.8 ps
   * - Mean ring_clk arrival at SS, TT, FF
     - 187.7, 130.6, 98.5 ps
     - 168.4, 117.0, 88.3 ps
   * - Register skew, port-register skew, clock slew at TT
     - 33.8, 11.3, 35.3 ps
     - 51.2, 18.1, 36.3 ps
   * - Clock buffers of core_clk (lead buffers), lane trunk buffers
     - 306 (486), none
     - 485 (738), 29
   * - Synthesized cells, placed standard cells, cell area, routed
       utilization
     - 20,533, 24,699, 3,930 um2, 57.0%
     - 20,629, 25,198, 4,003 um2, 57.4%
   * - Vt mix after recovery (SLVT, LVT, RVT)
     - 2.1%, 11.8%, 86.1%
     - 1.7%, 11.5%, 86.8%
   * - Standard-cell leakage at TT, 25 C, before and after recovery
     - 18.0, 8.4 uW
     - 20.9, 8.1 uW

The floorplan check of this release, run once on r08's placement (the
detailed placement of release 1.0's build), fails it as it must::

  floorplan_check: FAIL lanes: lane0 has 66.1% of its 4357 cells in its column (x 17.172 to 58.374 um), under 95.0%
  floorplan_check: FAIL lanes: lane1 has 37.4% of its 4384 cells in its column (x 58.374 to 99.576 um), under 95.0%
  floorplan_check: FAIL lanes: lane2 has 27.8% of its 4454 cells in its column (x 99.576 to 140.778 um), under 95.0%
  floorplan_check: FAIL lanes: lane3 has 40.2% of its 4341 cells in its column (x 140.778 to 181.980 um), under 95.0%
  floorplan_check: FAIL ring: 0.0% of the 1741 ring cells in the east strip (x from 181.980 um), under 80.0%
  floorplan_check: FAIL ring: ring pins span x 100.656 to 126.792 um, beyond the east strip (x 181.980 to 197.100 um)

The wire grew 5.8%, most of it the market-data bus, which now runs its full
length from stage 1 in the west strip to stage 2 at the east edge (r09), and
the configuration buses, which now leave the north-east corner for every
lane. Clock power grew by 0.29 mW, because each lane's registers spread over
a whole column and the tree has 369 leaf nets where r08 had 243, each with
its lead chain. The register skew rose with the trunks, which keep each
gate's clock only to within 16 ps of the tree as built (r11). No check judges
it, and the port registers stay within 18.1 ps of the mean against the 30 ps
that sign-off allows.

The worst setup path at SS is a lane's, at +36.3 ps. Against the same layout
without trunks (r10), r08's five worst paths, in lane 0, gained 1 to 31 ps at
the flow's final stage (r11). The block is still limited by the lanes' gain
multiply and accumulate loop, which take about 920 ps of logic in the
1,067 ps period at SS.

Not run or not judged here: the release bars (``--release``), which the
release run applies; DRC on all windows (the deck ran on 40 of 200, and
28,449 markers in rule classes that stock blocks also break were not judged);
LVS with devices; antennas, for which ASAP7 has no rules.
