r10: units by reached pins, reset and requote pins beside their fences, a fanout limit
======================================================================================

The review of r09's fenced floorplan (design review R34 to R41) found three
faults that the layout could show, and sign-off's notes asked for a fanout
limit.

- Shared logic tied between the lanes and went to lane 0 (R36). 219 cells
  with equal loads in every lane, such as decodes of the configuration write
  data, sat in lane 0's column, and lane 0 had 4,554 cells against about
  4,080 in the others. A cell now counts the register pins that its fan-out
  reaches, so that a repair buffer changes no count, and a tie goes to its
  drivers' unit. Lane 0 has 4,170 cells at the floorplan, and the shared cells
  joined the dispatch and configuration fences. A first version, which gave
  tied cells their drivers' unit but still voted by direct loads, let repair
  buffers move cells into another unit when the check read a later stage: on
  the layout placed with it the check read 93.8% for lane 0, and 97.1% on the
  same placement under the rule by reached pins.
- The core reset entered at the south middle, 135 to 197 um from its
  synchronizers in the ring fence (R37). r09 met the bound of one core period
  by +81.3 ps at SS. ``core_rst_n`` now enters below the east strip, and the
  bound is met by +125.4 ps (r08, with the synchronizers in the middle:
  +138.9 ps).
- Half of the requote pins stood north of the east fence (R39). They now
  stand beside it, at 2.9 pins per um on M4.
- Every net is held to 48 loads in both modes (``set_max_fanout``), so that
  the electrical check judges fanout. Synthesis reads the same constraints and
  gives 20,629 cells instead of 20,533, and the outline keeps its 353 rows.

Sign-off at commit 790ade9 (8 threads) again failed only ``record``, whose
figures are r08's::

  fail cell_area_um2: 4026.7, recorded as 3930.5 (within 78.6)
  fail wire_length_um: 3.242e+05, recorded as 3.0731e+05 (within 6.15e+03)
  SIGNOFF FAIL skew_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
     - r10
   * - Lane cells in their columns after detailed placement
     - 58%, 36%, 29%, 41% (first unit rule)
     - 98.4%, 97.4%, 97.8%, 99.4%
     - 97.0%, 98.9%, 99.7%, 98.7%
   * - Ring cells in the east strip
     - 0%
     - 94.2%
     - 90.6%
   * - Routed wire length
     - 307,307 um
     - 337,868 um
     - 324,196 um
   * - Setup WNS at SS (func, shift)
     - +29.1, +717 ps
     - +23.4, +737 ps
     - +35.0, +742 ps
   * - Hold at SS, TT, FF
     - +20.7, +12.4, +5.9 ps
     - +16.1, +7.8, +1.7 ps
     - +22.8, +15.4, +7.4 ps
   * - Hold buffers at the tree (scan, functional, port), global route, ECO
     - 1,080 (80, 160, 840), 8, 33
     - 951 (66, 53, 832), 8, 47
     - 1,080 (67, 104, 909), 68, 7
   * - Mean core_clk arrival at SS, TT, FF, skew, port-register skew
     - 316, 219, 166 ps, 33.8, 11.3 ps
     - 324, 227, 173 ps, 25.0, 12.5 ps
     - 318, 222, 168 ps, 30.3, 10.5 ps
   * - Placed cells, cell area
     - 24,699, 3,930 um2
     - 25,392, 4,006 um2
     - 25,450, 4,027 um2
   * - Power (clock), IR drop
     - 42.13 mW (1.63), 5.90 mV
     - 42.21 mW (1.62), 5.89 mV
     - 42.40 mW (1.85), 5.90 mV

The worst setup path is now lane 0's tick rounding
(``s5_product_low[12]`` to ``s6_tick[2]``, +35.0 ps), launched behind the
``u_gate_s5`` clock gate and captured behind ``u_gate_s6``, which share the
tree down to ``clkbuf_leaf_2_core_clk``. The clock of the worst paths is the
subject of the next run.
