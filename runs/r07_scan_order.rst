r07: scan chains ordered along the clock tree
=============================================

Run r05 padded 1,197 scan hops for hold at the tree stage, about 5% of the
placed cells. The hold slack of every scan hop after the tree was built and
before repair (r05's placement, worse of SS and FF, 5 ps margin) showed the
cause::

  hop                          count   min (ps)   mean (ps)   under 5 ps
  under one leaf net           2,045       20.9        30.2            0
  one clock gate, other leaf     292       -3.8        22.5            2
  across clock gates           2,521      -33.3        11.7          576
  scan_in port to first flop       8      -69.5       -60.0            8

Skew between launch and capture averaged zero in every class. What a hop
across clock gates loses is the common clock path: the pessimism removed at FF
was 26 ps under one leaf, 19 ps under one gate and 7 ps across gates, and the
5% derates on the rest of a 150 to 180 ps tree took the hold margin. A hop
under one leaf never needs padding, since the scan flop's clock-to-output of
about 39 ps at FF exceeds the SI pin's hold of about 6 ps plus the 8 ps of
uncertainty.

The tree stage now orders each chain after the tree is built and before hold
repair (``flow/scan_reorder.tcl``). From its scan input the chain takes the
nearest clock gate, inside it the nearest leaf net, and inside that the
nearest flop. Membership, length, ports and clock domain of each chain stay as
stitched, and a synchronizer's first stage is still followed by its second.
After the order only 148 hops cross clock gates, close to the least that the
gates' number allows (151 on r05's placement)::

  Scan hops after reorder
    one leaf net           4466      20.8       29.2             0
    one clock gate          244       8.8       29.5             0
    across clock gates      148     -22.8       15.0            25

The first run with the order (353 rows) also showed the clock slew at TT at
59.9 ps against the limit of 60 ps, on a leaf where a clock gate drove 32
registers through the lead chain's last buffer, a BUFx4. That buffer now
takes at least the gate's drive, and the slew fell to 35.3 ps. The lead chains
of the other leaves are unchanged.

Both changes were judged at the tree and global-route stages and then carried
to 13_vt (8 threads). The whole sign-off of that layout, with ``--record``,
gave SIGNOFF PASS, and its figures were recorded in ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  faults       11 of 11 items passed
  figures: die_area_um2=19852 core_area_um2=18580 cell_area_um2=3930.5 wire_length_um=3.0731e+05 power_mw=42.13 setup_slack_ns=0.029103 hold_slack_ns=0.005935
  SIGNOFF PASS skew_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (353 rows, stitched by location)
     - r07 (ordered along the tree)
   * - Hold buffers at the tree stage (scan, functional, port)
     - 2,231 (1,165, 208, 858)
     - 1,080 (80, 160, 840)
   * - Hold buffers at global route and ECO (ports)
     - 13 + 49
     - 8 + 33
   * - Placed standard cells, cell area
     - 26,064, 4,030 um2
     - 24,699, 3,930 um2
   * - Routed utilization
     - 57.6%
     - 57.0%
   * - Global-route and routed wire length
     - 365,847 um, 306,080 um
     - 366,944 um, 307,307 um
   * - Setup WNS at SS (func, shift), TNS
     - +34.6 ps, +727 ps, 0
     - +29.1 ps, +717 ps, 0
   * - Hold at SS, FF (both modes)
     - +20.0 ps, +1.2 ps
     - +20.7 ps, +5.9 ps
   * - Clock skew, port-register skew, clock slew at TT
     - 39.9 ps, 16.1 ps, 59.4 ps
     - 33.8 ps, 11.3 ps, 35.3 ps
   * - Power, IR drop (estimates)
     - 42.1 mW, 5.9 mV (0.84%)
     - 42.1 mW, 5.9 mV (0.84%)
   * - Vt mix (SLVT, LVT, RVT), leakage at TT before and after recovery
     - 1.1%, 11.3%, 87.6%, not measured
     - 2.1%, 11.8%, 86.1%, 18.0 uW and 8.4 uW

The order cost 0.3% of global-route wire and 5.5 ps of setup at SS, on a
multiply path that carries no scan hop. Port hold buffers rose from 673 in
r05 to about 870 in r06 and r07, with the later core clock of the smaller
outline (mean arrival at SS 307 ps in r05, 316 ps in r07), which leaves the
input ports less hold margin.

Worst paths
-----------

Sign-off's database, extraction and constraints of this run were timed again
with the path fields that sign-off's report leaves out (input pins). The
slacks equal sign-off's. Clock figures are arrivals at the register's clock
pin with the 5% derates applied (late for the launch, early for the capture).

.. list-table:: Setup, functional mode, SS
   :header-rows: 1

   * - Start
     - End
     - Slack
     - What dominates
   * - ``g_lane[0].u_lane.s4_inventory[13]``
     - ``g_lane[0].u_lane.s5_product_high[22]``
     - +29.1 ps
     - logic: 918 ps in 28 cells of the gain multiply, 4 ps of wire; clock:
       launch at 348 ps, capture at 291 ps
   * - ``g_lane[0].u_lane.s4_inventory[13]``
     - ``g_lane[0].u_lane.s5_product_high[23]``
     - +34.5 ps
     - as above (915 ps in 23 cells)
   * - ``g_lane[0].u_lane.s4_inventory[13]``
     - ``g_lane[0].u_lane.s5_product_high[21]``
     - +34.7 ps
     - as above (914 ps in 28 cells)
   * - ``g_lane[0].u_lane.s2_match_1``
     - ``g_lane[0].u_lane.acc_q[37]``
     - +34.7 ps
     - logic: 934 ps in 25 cells of the accumulate loop, 4 ps of wire;
       clock: launch at 336 ps, capture at 298 ps
   * - ``g_lane[0].u_lane.s4_inventory[13]``
     - ``g_lane[0].u_lane.s5_product_high[24]``
     - +35.8 ps
     - as the first (911 ps in 28 cells)

.. list-table:: Hold
   :header-rows: 1

   * - Mode, corner
     - Start and end
     - Slack
     - What dominates
   * - func, FF
     - ``g_lane[0].u_lane.bc_limit[3]`` to ``g_lane[0].u_lane.row_limit[5]``
     - +5.9 ps
     - clock: the capture register's gate branch arrives 31 ps after the
       launch's, against 37 ps of clock-to-output and no logic
   * - shift, SS
     - ``g_lane[1].u_lane.bc_limit[3]`` to ``g_lane[1].u_lane.row_limit[5]``
     - +20.7 ps
     - the same kind of path. No scan hop is among the worst in shift mode.

The setup paths are logic: the gain multiply's second stage and the
accumulate loop take about 920 ps of the 1,067 ps period in 23 to 28 cells,
and wires add under 5 ps. The clock costs the rest. The s4 registers hang
under a clock gate of drive 3 (``u_gate_s4``) on a branch that shares only the
root buffer with the s5 registers' branch, so the launch arrives about 57 ps
after the capture, most of it the derates on unshared tree. The next fix would
be useful skew on the s5 and ``acc_q`` leaves (a lead chain one buffer
longer), or a stronger ``u_gate_s4``. SLVT, at 2.1% of the 28% allowed, would
also buy time on these cones. The hold paths are clock branches of different
gates with no logic between the registers, and all meet.

The layout picture of this run (``runs/skew_engine_layout.png``) shows where
each unit was placed. The lanes do not keep to their columns, since no region
holds them there. Lane 1's logic lies along the top of lane 0's column and of
its own, and in the middle of lane 2's column, and the ring and configuration
logic fills the middle of lane 1's column. Lane 3's logic shares lane 2's
column. Timing and routing are met as placed, but the wires of the row stores'
and banks' pins cross column boundaries on M5 and above. A region for each
lane would hold only its registers, since flat synthesis leaves the logic
between them without the lane's name, and the placer keeps every cell outside
a region's group out of it. Holding the lanes in their columns therefore needs
synthesis that keeps the lane hierarchy, which was not tried.

Not checked in this run: the DRC deck's other windows (it ran on 40 of 200),
the 27,562 markers in rule classes that stock blocks also break, antennas
(no rules in the kit), and LVS beyond metal traced to the cells' pins.
