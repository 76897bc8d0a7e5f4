r09: every unit fenced into its place
=====================================

Release 1.0 (r08) met timing, but its placement worked against the floorplan.
Measured by the first unit rule (each unnamed cell by the majority of its
direct loads), the lanes had 58%, 36%, 29% and 41% of their cells in their
own columns (66%, 37%, 28% and 40% by the rule of r10 onwards), lane 1 lay in
three columns, and the ring and configuration logic sat in lane 1's column.
The cause was simple: no region held any unit except market-data stage 2.
This run fences every unit, judged at each stage of the layout before the
whole sign-off.

Attempts
--------

We kept the flat netlist and gave each unnamed cell the unit of the cells that
it drives, the rule that the layout picture already used (``flow/units.tcl``).
Keeping the lane hierarchy through synthesis would have renamed every cell
that the scan, clock and check scripts find by name, so we did not try it.
Four attempts failed on the way, each at its own cause.

- Lane and ring fences only, with the ring fence and pins at the north end of
  the east strip: detailed placement read -131 ps. The placer's own timing
  repair adds buffers that belong to no fence, and it kept them outside all
  fences, in the strips, so the scan enable and the configuration write data
  zigzagged across the die::

    rebuffer2061  INVx6   (182.3, 37.8)  no fence
    load_slew3345 BUFx2   (107.8, 87.5)  lane2
    rebuffer2102  INVx4   (15.3, 87.5)   no fence
    load_slew3785 BUFx6f  (78.0, 81.0)   lane1

  Global placement now leaves the netlist alone
  (``-keep_resize_below_overflow 0``), and repair buffers after placement,
  where each new buffer joins the fence that it stands in. Placement then
  read -93.8 ps, on lane logic that the tree stage's repair sizes.
- With the fences in place the tree builder found no room
  (``The rows have no places for a clock tree ... 0.0 um^2 are free``), built
  1,593 clock buffers with a fan-out of one for 1,106 of them, and the tree
  stage ended at setup -101 ps and hold -243 ps, with 5,443 overflowed tracks
  at global route. The fences are now lifted while the tree is built and set
  again before it is legalized: 464 clock buffers, skew 16 ps.
- With only lanes and ring fenced, 63 market-data stage 1 registers were
  placed in the east strip, pulled between their pins and stage 2. The west
  strip and the rest of the east strip are now fenced too, so the fences
  cover the core.
- A fence over the whole core leaves no row for a cell of no fence. The scan
  input tie, which stitching removes, now starts in the west fence, and a cell
  that stands in no fence (a scan output buffer at its pin) joins the nearest
  one.

Result
------

The whole sign-off of the layout at commit 85ce7fb (8 threads) passed every
check but ``record``, whose figures still held r08's::

  fail wire_length_um: 3.3787e+05, recorded as 3.0731e+05 (within 6.15e+03)
  figures: cell_area_um2=4006.4 wire_length_um=3.3787e+05 power_mw=42.206 setup_slack_ns=0.023377 hold_slack_ns=0.001737
  SIGNOFF FAIL skew_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (release 1.0)
     - r09 (fenced)
   * - Lane cells in their columns, after detailed placement
     - 58%, 36%, 29%, 41%
     - 98.4%, 97.4%, 97.8%, 99.4%
   * - Ring cells in the east strip
     - 0%
     - 94.2%
   * - Global-route and routed wire length
     - 366,944 um, 307,307 um
     - 399,593 um, 337,868 um
   * - Overflow at global route (gcell edges over their adjusted capacity,
       none short of free tracks), router and judged DRC markers
     - 3 edges, 0, 0
     - 1 edge, 0, 0
   * - Setup WNS at SS (func, shift), TNS
     - +29.1 ps, +717 ps, 0
     - +23.4 ps, +737 ps, 0
   * - Hold at SS, TT, FF (both modes)
     - +20.7, +12.4, +5.9 ps
     - +16.1, +7.8, +1.7 ps
   * - Hold buffers at the tree stage (scan, functional, port), global route,
       ECO ports
     - 1,080 (80, 160, 840), 8, 33
     - 951 (66, 53, 832), 8, 47
   * - Clock buffers of core_clk, lead buffers
     - 306, 486
     - 464, 730
   * - Mean core_clk arrival at SS, TT, FF, skew, port-register skew
     - 316, 219, 166 ps, 33.8 ps, 11.3 ps
     - 324, 227, 173 ps, 25.0 ps, 12.5 ps
   * - Placed standard cells, cell area, routed utilization
     - 24,699, 3,930 um2, 57.0%
     - 25,392, 4,006 um2, 57.4%
   * - Power (macros, clock), IR drop
     - 42.13 mW (36.84, 1.63), 5.90 mV
     - 42.21 mW (36.83, 1.62), 5.89 mV
   * - Vt mix after recovery (SLVT, LVT, RVT)
     - 2.1%, 11.8%, 86.1%
     - 1.7%, 10.8%, 87.5%

Most of the added wire is the market-data bus, which now runs its full length
from stage 1 in the west strip to stage 2 at the east edge, as the floorplan
intends. In half-perimeter terms the nets driven by east cells (the bus's
buffers into stage 2) grew from 55,200 to 84,300 um. The configuration path
in the north-east corner added about 7,800 um to the ring's nets, and the
lanes' own nets shrank by about 17,000 um. The tree has more leaves because
each lane's registers now spread over a column at about 35% density.

The worst setup path is a lane's accumulate loop
(``g_lane[3].u_lane.s2_match_1`` to ``acc_q[37]``, launch clock 352 ps, capture
292 ps at SS), the clock loss that release 1.0 also showed. The worst hold
path at FF is a scan hop between two clock gates of lane 0 (``s5_target[2]``
to ``acc_d1[9]``), whose launch and capture share only the tree's first
buffers. Both are the subject of the next run.
