r25: first trial of the compact layout
======================================

We built the compact layout for the first time from commit 8b5be13 with only
its outline settings (``CORE_UTILIZATION`` 64, ``CORE_ROWS`` 325), every other
setting as in the released layout, and stopped after global routing. The first
global route ended with overflow, so the layout was not routed in detail or
signed off. The trial variants below were built from the same commit. A
reading review of the compact floorplan followed this run and came before the
first detailed routing (design review, rows C10 to C18).

Every figure here is of a trial layout that was never released. This holds in
particular for the fill FIFO's path at global route, which no released layout
has.

Floorplan
---------

The floorplan came out as the specification derives it (specification,
section Compact outline): 325 rows, core 179.82 x 87.75 um, die 184.14 x
92.07 um, for 3,518 um2 of cells with scan flops and 6,554 um2 of macros. The strips are 15.012
and 15.120 um wide and the columns 37.422 um. Lane ``l``'s row store stands
at (17.172 + 37.422 ``l``, 2.160) mirrored in y, and its bank at (46.234 +
37.422 ``l``, 61.880) mirrored in x. The keep-outs reach 2.16 um from the row
stores and 3.73 um from the banks. Market-data stage 2 is 1.62 um wide with
290 cells, the ring fence runs from (166.860, 37.800) to (180.360, 89.910)
with 1,741 cells, and the revision ties were first fixed at (173.610, 63.720)
and (173.772, 63.720).

Every row piece has a tap at each end, the channel's pieces included. The
floorplan check on the placed trial reads::

  floorplan_check: note taps: lane0 channel: 95 row pieces of 10.152 to 10.152 um, sites at most 4.968 um from a tap
  floorplan_check: ok   taps: 1720 row pieces, the shortest 10.152 um (ROW_219_2), each with taps at both ends and sites at most 21.384 um from a tap (bound 25 um)
  floorplan_check: ok   ring: 68 ring pins over the ring fence (x 166.860 to 180.360 um) on M5 or M7

Spare cells
-----------

Detailed placement first stopped in the spare placement::

  no spot for spare cluster 10 of lane0 clear of the others

Every spot of that cluster's tile lay within the spacing of clusters placed
before it. Such a cluster now takes the roomiest clear spot of its whole fence.
The fallback acts only where a cluster finds no spot in its tile, which never
happens in the released layout, and the released final DEF stayed unchanged.

With bins of 8 rows a spot is 6.48 um wide, which fits neither the channel's
free row nor the rows above the row store. No cluster stood in the upper third
of a lane: lane 0's spares lay between y 5.1 and 57.0 um, while its flags
stand from 57.2 to 86.4 um, about 30 um from the nearest spare (design review
C10).

Clock tree
----------

The clock tree stage met its aims, but with less room than in the released
layout::

  Clock balance: 4546 registers, mean 330.5 ps at SS and 174.9 ps at FF, skew 44.0 ps at SS and 28.3 ps at FF
  Lane 0: gated groups 3.7 ps apart at SS
  Lane 1: gated groups 4.7 ps apart at SS
  Lane 2: gated groups 5.2 ps apart at SS
  Lane 3: gated groups 3.7 ps apart at SS
  8_cts: setup WNS 35.6 ps, TNS 0.0 ps at SS; hold WNS 25.4 ps at SS, 7.9 ps at FF

The macro leads at FF ended at 44.5 to 49.7 ps. Row store 2 had 49.7 ps,
because its buffer pair hung on the root net, the highest that it can go. The
clock report, which is written before the stage's repair, read 51.1 ps for it.
The stage inserted 771 hold buffers (62 for scan, none for a macro, 5
functional and 704 at ports).

First global route
------------------

The router's rounds ended with 2 tracks over on 2 gcell edges, where the
released layout has none:

.. image:: r25_congestion.png
   :width: 600
   :alt: Congestion map of the trial's first global route, each gcell's share of unblocked tracks, with the gcells at or over 100% marked

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M4              301323         96733           32.10%             1 /  0 /  2
  Total          2025020        559488           27.63%             1 /  0 /  2

Both edges lie in the top row of gcells, in the die margin above the banks and
over the banks' tops, and both are horizontal. Their wires are the lanes'
configuration read buses (``cfg_read_q``) and their repeaters, on the way to
the configuration unit at the top of the ring fence. The market data ran on M6
over the whole core height, through the banks' band, which left those buses
the margin. Overall 8.4% of the die was above 100% of what detailed routing
can fill (released layout 5.6%), and the tightest area was at lane 2's bank
pins, (120.8, 84.4) to (123.1, 86.6) um at 122%.

Timing at global route
----------------------

Before repair the worst path was inside the fill FIFO, from ``count[0]`` to
``count[4]``, at -105.0 ps. Its launch clock arrived at 357.8 ps and its
capture clock at 301.9 ps at SS, 56 ps apart::

  9_grt_before_repair: setup WNS -105.0 ps, TNS -256.5 ps at SS; hold WNS 27.3 ps at SS, 3.2 ps at FF

The repair met every path after its first step and then kept sizing the whole
design for area, which gave back half the slack::

     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol  |  Worst
         1s |       0 |     939 |        0 |      0 |     9 |    +0.0% |   36.830 |        0.0 |      0 | g_lane\[1\].u_lane.s5_product_low\[22\]$_DFF_P_/D
         3r |       0 |    1713 |        0 |      0 |    10 |    +0.0% |   17.058 |        0.0 |      0 | g_lane\[0\].u_lane.sat_flag_q$_DFF_P_/D
      final |       0 |    2526 |        0 |      0 |    11 |    +0.0% |   18.023 |        0.0 |      0 | g_lane\[3\].u_lane.acc_q\[39\]$_DFF_P_/D

It resized 2,526 cells, 2,093 of them to another Vt, and ended at +18.0 ps.
Restricted to the cells of failing paths it resized 17 cells
and ended at +26.4 ps.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Build
     - First global route, overflow
     - Tree skew at SS
     - Setup at SS at global route, before and after repair
   * - Outline settings only (8b5be13)
     - 2
     - 44.0 ps
     - -105.0 / +18.0 ps (2,526 cells resized)
   * - The same, 100 router rounds without early end
     - 2
     - 44.0 ps
     - not read
   * - Repair of failing paths only
     - 2
     - 44.0 ps
     - -105.0 / +26.4 ps (17 cells resized)
   * - With routability-driven placement as well
     - 2
     - 44.0 ps
     - -105.0 / +26.4 ps
   * - Market-data pins below the banks, repair of failing paths only
     - 1
     - 30.6 ps
     - +32.5 ps, no repair needed

Routability-driven placement gave exactly the same placement and was dropped.
With the market data below the banks the remaining track was at the top of the
ring fence's west edge, over bank 3's corner.

Decisions
---------

- The compact layout takes the market-data pins below the banks
  (``MD_PINS_BELOW_BANKS``), to leave the banks' band of M6 to the
  configuration buses. The trial script read this setting without any
  configuration defining it (design review C12), so it is now defined for both
  layouts and is part of the floorplan stage's stamp.
- The compact layout's spare bins are 4 rows (``SPARE_BIN_ROWS``), so that
  clusters can stand beside the accumulators and flags.
- The compact layout's global-route repair changes only the cells of failing
  paths (``GRT_SETUP_REPAIR_OPTIONS``).
- A spare cluster without a spot in its tile takes the roomiest clear spot of
  its fence.
- Routability-driven placement and more router rounds were not kept.

Not checked: the trial was not routed in detail and nothing of it was signed
off. Its hold at FF after global routing was +3.2 ps in the flow's timer, near
the edge of its margin. Run r26 builds the layout with these settings, and
there no path needs repair at global route (+21.9 ps before repair).
