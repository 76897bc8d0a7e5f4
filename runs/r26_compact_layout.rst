r26: the compact layout as closed
=================================

The compact layout was built from commit 2339c5a through Vt recovery
(``13_vt``), with its own checks, and signed off at 1000 MHz. The commits after
2339c5a change only reports. The layout takes the settings below, which run
r25 and the review of its floorplan (design review C10 to C18) led to
(specification, section Layout settings).

- ``MD_PINS_BELOW_BANKS`` 1. The market-data pins stand on M6 from 2.13 to
  61.33 um, below the banks less their halo, so the banks' band of M6 is left
  to the lanes' configuration buses. This removed r25's overflow.
- ``SPARE_BIN_ROWS`` 4. A spare spot is then 3.24 um wide and fits the free
  row of the channel and above the row store, so clusters stand beside the
  accumulators and flags.
- ``GRT_SETUP_REPAIR_OPTIONS``, the repair of failing paths only. The global route's repair
  changes only the cells of failing paths, instead of sizing the whole design
  for area and giving back slack.
- ``EXTRACTED_REFERENCE`` 1. The ECO and Vt recovery stages time the fill
  ports as sign-off does (see Flow timer on the fill ports).
- ``REVISION_RANGE`` 2 and 3 to 8, the compact layout's range of metal-fix
  revisions.

The floorplan also puts every second ring pin on M7 where a ring fence is
narrower than 13.056 um. The compact ring fence is 13.50 um wide, so neither
layout uses this fallback, and no run has exercised it.

.. image:: skew_engine_compact_layout.png
   :width: 600
   :alt: Final layout of the compact derivative, standard cells coloured by unit, the same arrangement of lanes, strips and macros as the released layout on a smaller die, with the spare clusters in every fence

Global route
------------

The first global route ends without overflow (released layout also none)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Total          2025077        559179           27.61%             0 /  0 /  0
  9_grt: setup WNS 21.9 ps, TNS 0.0 ps at SS; hold WNS 26.5 ps at SS, 7.6 ps at FF

The incremental route after repair reports one gcell edge one track over its
adjusted capacity, with free tracks on it, as the released layout's rounds do.
In the congestion map 151 gcells stand at or over 100% of their unblocked
tracks (released layout 121). The worst is horizontal, 162% at bank 3's west
edge (158.5, 86.6 um), against 129% at bank 1 in the released layout.

.. image:: r26_congestion.png
   :width: 600
   :alt: Congestion map of the compact layout's first global route, each gcell's share of unblocked tracks, with the gcells at or over 100% marked

Setup stayed above the 5 ps margin at global route (+21.9 ps), so no setup
repair ran. Detailed routing ended with no violation.

Clock tree and hold
-------------------

The tree stage's report and ``make clock-report`` on the routed layout (with
its extraction) give, against release 1.5 (r24) measured the same way:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.5 (r24), tree stage / routed
     - Compact (r26), tree stage / routed
     - Aim
   * - Lane 0, 1, 2, 3 groups apart at SS
     - 4.2, 5.0, 5.7, 5.5 / 9.8, 7.6, 6.7, 7.5 ps
     - 3.8, 3.2, 4.1, 4.4 / 5.2, 4.2, 3.7, 8.8 ps
     - 10 ps
   * - Bank 0, 1, 2, 3 lead at FF (routed: ``wclk``/``rclk``)
     - 45.8, 44.7, 44.7, 45.6 / 45.3, 41.3/40.7, 44.4, 43.9 ps
     - 44.9, 45.7, 45.6, 45.5 / 46.2/45.5, 44.7/45.3, 46.7/46.0, 44.0/43.4
       ps
     - 40 to 50 ps
   * - Row store 0, 1, 2, 3 lead at FF
     - 44.5, 44.3, 44.7, 44.8 / 50.7, 44.5, 44.5, 43.8 ps
     - 44.7, 45.1, 44.9, 44.8 / 48.4, 45.2, 44.0, 40.6 ps
     - 40 to 50 ps
   * - Register skew of ``core_clk`` at SS
     - 33.2 / 36.0 ps
     - 24.0 / 28.6 ps
     -
   * - Register skew at FF, tree stage
     - 23.9 ps
     - 19.3 ps
     -
   * - Hold buffers at the tree stage (scan, macro, functional, port)
     - 974 (79, 0, 31, 864)
     - 644 (42, 0, 20, 582)
     -

Every lead stays inside the window after routing as well, where release 1.5's
row store 0 did not. The routed figures come from ``make clock-report``::

  lane 3: spread 8.8 ps at SS
  macro g_lane\[0\].u_lane.u_row_store.u_macro: lead 48.4 ps at FF
  macro g_lane\[3\].u_lane.u_row_store.u_macro: lead 40.6 ps at FF
  skew core_clk slow: 28.6 ps over 4547 registers, 299.3 at spare_lane1_4_flop/CLK to 327.9 at g_lane[3].u_lane.bc_qty[20]$_DFF_P_/CLK

No hold buffer stands in front of a macro pin: none of the eight soft
blockages holds a hold buffer at the tree stage or in the final layout, in
either layout. The keep-outs hold 66 to 176 clock and repair cells each after
the tree. In the final layout the hold buffers stand by fence as follows:

.. list-table::
   :header-rows: 1

   * - Layout
     - West
     - Ring
     - East
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - Compact (r26)
     - 824
     - 37
     - 5
     - 13
     - 27
     - 9
     - 16
   * - Released (r24)
     - 914
     - 40
     - 33
     - 17
     - 14 to 15
     - 14 to 15
     - 14 to 15

Placement and spares
--------------------

The lanes' columns are fuller than in the released layout. Use is cell area
over row area of the fence, with the soft blockages counted as rows:

.. list-table::
   :header-rows: 1

   * - Fence
     - Compact, placed
     - Compact, routed
     - Released, routed
   * - Lane 0, 1, 2, 3
     - 48.1, 49.7, 47.5, 45.5%
     - 51.4, 52.9, 51.9, 48.8%
     - 35.1, 37.0, 36.2, 34.2%
   * - West
     - 29.6%
     - 40.8%
     - 38.7%
   * - Ring
     - 53.7%
     - 61.3%
     - 60.2%
   * - East
     - 19.7%
     - 21.2%
     - 17.5%
   * - Market-data stage 2
     -
     - 74%
     - 73.1%

The layout places 26,029 standard cells (released 25,938) from the same
21,149 synthesized cells. It has 660 spares in 55 clusters, one for every 400
cells of a fence (ring 4, west 3, east 3, lanes 11, 12, 11 and 11), and none is
used. Lane 0's spare flops now stand from y 5.7 to 87.8 um, beside the
accumulator.

Flow timer on the fill ports
----------------------------

The flow's timer read the fill inputs into the fill FIFO's clock gates 7 to
9.4 ps better than sign-off (run r22). The constraints time these ports from a
reference register, which ``at_mean_arrival`` picks once, while the SDC is
read: the register whose midway arrival is nearest the mean over every corner
loaded at that moment. The input delay counts from that register's late
arrival. The flow read the SDC right after the database, before any
extraction, with both corners defined, and without wires it picked
``u_fill_fifo.g_entry[1].entry_data[10]`` (late arrival 319.21 ps at SS on the
extracted layout). Sign-off defines one corner and reads its SPEF first, and
picks ``g_lane[1].u_lane.bc_qty[9]`` (late 328.16 ps). There are 287 registers
within 0.5 ps of the mean, but their late arrivals spread from about 325 to
334 ps, so the pick moves the budget by several ps.

The ECO and Vt recovery stages of the compact layout now load the libraries,
the database, the RC settings and the stage's SPEF, define the slow corner,
read the SDC, and only then define the fast corner. ``make path-classes``
reads the SPEF before the SDC on both layouts. The ten worst port paths at SS
at 1000 MHz on release 1.5's final layout, all from ``fill_valid`` into the
fill FIFO, read as follows:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Flow, final stage (ps)
     - Fixed session (ps)
     - Sign-off (ps)
   * - ``count[4]``
     - 40.12
     - 31.57
     - 32.14
   * - ``fill_ready``
     - 44.86
     - 36.32
     - 35.43
   * - ``g_entry[15]`` gate enable
     - 44.41
     - 35.86
     - 35.73
   * - ``g_entry[7]`` gate enable
     - 47.33
     - 38.78
     - 38.75
   * - ``g_entry[3]`` gate enable
     - 63.01
     - 54.46
     - 54.77
   * - ``g_entry[11]`` gate enable
     - 64.28
     - 55.74
     - 56.13
   * - ``g_entry[9]`` gate enable
     - 65.95
     - 57.41
     - 58.05
   * - ``g_entry[6]`` gate enable
     - 67.75
     - 59.20
     - 60.67
   * - ``g_entry[5]`` gate enable
     - 69.47
     - 60.93
     - 61.12
   * - ``g_entry[2]`` gate enable
     - 72.26
     - 63.71
     - 63.56

The remaining 0.2 to 1.5 ps come from the flow's own extraction. With
sign-off's SPEF the fixed session reads ``g_entry[6]`` at 60.44 ps against
sign-off's 60.67. The released layout keeps its old reading, so that its DEF
stays release 1.5's. Vt recovery still keeps 40 ps of setup on both layouts.

Flow stages and Vt recovery
---------------------------

Setup at SS at 1000 MHz in the flow's timer was +34.5 ps at the tree stage,
+21.9 ps at global route, +35.1 ps after detailed routing and after the ECO
stage, and +36.6 ps after Vt recovery, with hold at FF at +7.8 ps. Vt
recovery made 4,001 swaps and took 3,713 back::

  Before: SLVT 8.2%, LVT 16.2%, RVT 75.7% of 26029 cells
  After: SLVT 2.5%, LVT 12.1%, RVT 85.4% of 26029 cells, mix met

Standard-cell leakage at TT 25 C fell from 20.41 to 9.74 uW (released layout,
r24: 27.2 to 10.7 uW).

Sign-off at 1000 MHz
--------------------

Sign-off of ``skew_engine_compact_1000`` ran twice on this build. A first run
with ``--only slack,clocks,electrical,power,ir`` passed all five checks. The
whole run with ``--record`` then passed as well::

  PASS  ir           2 of 2 items passed, 636 s
  PASS  faults       13 of 13 items passed, 361 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS skew_engine_compact_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both runs give the same figures of slack, power, IR drop and skew. The
``record`` check had no earlier figures of this configuration to compare
with, so it wrote them. The cell area, wire length, vias and DRC markers below
come from the whole run only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (1000 MHz)
     - Release 1.5 (r24)
     - Compact (r26)
   * - Setup, functional, SS / TT / FF
     - +32.1 / +192.4 / +259.4 ps
     - +42.6 / +185.1 / +252.7 ps
   * - Hold, SS / TT / FF
     - +24.2 / +11.0 / +5.2 ps
     - +27.5 / +16.8 / +7.5 ps
   * - Setup, shift, SS
     - +673.7 ps
     - +682.5 ps
   * - Power
     - 45.73 mW
     - 45.55 mW
   * - IR drop, VDD
     - 0.90% (6.29 mV, at lane 0's bank)
     - 0.835% (5.85 mV, at bank 3, (162.68, 75.96) um)
   * - IR drop, VSS
     - 0.87% (6.1 mV, at lane 1's bank)
     - 0.776% (5.43 mV)
   * - M9 supply pin shapes a rail
     - 18
     - 17
   * - Register skew
     - 36.5 ps
     - 31.3 ps
   * - Port skew at SS
     - 14.0 ps
     - 12.1 ps (limit 50 ps)
   * - Vt mix (SLVT, RVT)
     - 2.8%, 84.2%
     - 2.5%, 85.4%
   * - Placed standard cells, spares used
     - 25,938, 0
     - 26,029, 0
   * - Cell area, utilization with the macros
     - 4,102 um2, 58.0%
     - 4,097 um2, 68.2%
   * - Wire length, vias
     - 331,395 um, 283,982
     - 317,625 um, 286,650
   * - DRC: router and judged markers; stock markers not judged
     - 0; 28,792
     - 0; 27,627

The IR drop stays inside the block's share of 6.3 mV on VDD and 6.1 mV on VSS.

The worst setup path of each class at SS at 1000 MHz, from sign-off's endpoint
slacks:

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Class
     - Release 1.5 (r24)
     - Compact (r26)
     - Compact path
   * - Accumulate loop
     - +44.7 ps
     - +46.1 ps
     - lane 0 ``s2_match_1`` to ``acc_q[19]``
   * - Multiplies
     - +45.0 ps
     - +44.6 ps
     - lane 1 ``s4_inventory[13]`` to ``s5_product_high[25]``
   * - Fill ports
     - +32.1 ps
     - +45.4 ps
     - ``fill_valid`` to ``g_entry[15]``'s gate enable
   * - Market data
     - +68.5 ps
     - +155.7 ps
     - ``md_out_data[271]`` register to its port
   * - Records
     - +260.9 ps
     - +271.5 ps
     - ``rq_valid[0]`` register to its port
   * - Macros
     - +46.2 ps
     - +63.0 ps
     - ``cmd_q[33]`` to row store 3's write data
   * - Other
     - +43.6 ps
     - +42.6 ps
     - the fill FIFO's ``count[3]`` to ``fill_ready``

Both layouts have eight scan chains, seven of 642 flops on the core clock and
one of 405 on the ring clock.

Sign-off at 937.5 MHz
---------------------

``skew_engine_compact`` was then signed off whole on the same build with
``--record``::

  PASS  faults       13 of 13 items passed, 489 s
  SIGNOFF PASS skew_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (937.5 MHz)
     - Release 1.5 (r24)
     - Compact (r26)
   * - Setup, functional, SS / TT / FF
     - +98.8 / +259.0 / +326.1 ps
     - +109.3 / +251.8 / +319.4 ps
   * - Setup, shift, SS
     - +740.4 ps
     - +749.2 ps
   * - Hold, FF
     - +5.2 ps
     - +7.5 ps
   * - Power
     - 43.07 mW
     - 42.90 mW
   * - IR drop, VDD
     - 0.84%
     - 0.78% (5.49 mV)

Checks and the released layout
------------------------------

On the compact layout the spare check, the revision check, the floorplan check
on the placed and the final layout, the flow check, equivalence of the
stitched netlist with the RTL (equivalent) and the early sign-off all passed.
The floorplan check also passed on the released layout's placed and final
layouts.

The released layout was rebuilt at eight threads after every flow change of
this release, the last at commit 2339c5a, and its final DEF equals release
1.5's checksum each time. ``make signoff`` now runs that comparison. A copy
with one moved component fails it, and a thread count other than eight is
refused.

Not checked in this run: ``make signoff`` from a clean checkout of both
layouts, which the release run r27 covers. Later commits moved the global-route
repair's option into the tools' make include and shared the clock report's
procedures with the tree stage; both layouts were rebuilt after them, and
both final DEFs stayed the same byte for byte. The ring pins' M7 fallback is not
exercised by either layout.
