r16: release 1.2 timed at 1000 MHz
==================================

Before the first layout for the 1000 MHz grade we timed release 1.2's final
layout (stage ``14_reset_eco`` of r15) at 1.0 ns with the flow's timer on the
stage's own extraction, and the 1.1 layout before Vt recovery (stage
``12_eco`` of the same build) beside it::

  make path-classes CORE_CLOCK_PERIOD=1000 CLASS_DEF=.../14_reset_eco.def CLASS_SPEF=.../14_reset_eco.spef

``flow/path_classes.tcl`` reads the flow's constraints, so ``scan_en`` is free
and bounded to one period, and sorts every failing setup endpoint at SS into
the classes of the closure plan. The first version read the functional
constraints and so left the scan enable out, which the plan's review found
(R52). Lines from the report of stage 14::

  class                   count      WNS        TNS     R%     L%    SL%   launch  capture   crpr  clock
  accumulate                130    -36.5    -3460.9     25     67      9    353.4    296.8   27.6   29.0
  ratio_multiply            138    -36.5    -3181.2     20     54     26    353.4    294.2   27.1   32.2
  gain_multiply             176    -36.5    -4469.9     20     58     22    359.1    295.1   27.6   36.4
  other_macro                18    -34.5     -270.5     42     58      0    352.2    229.2   10.3  112.8
  reset_or_gate_enable        1    -44.5      -44.5     73     18      9    367.9    112.1   10.3  245.5
  scan_enable                 1    -33.7      -33.7     71     29      0      0.0      0.0    0.0    0.0
  other                      25    -33.2     -284.0     76     24      0    342.6    294.0   32.9   15.7
  Failing endpoints: 489 (limit 100000)

Stage 12, before recovery, had 84 failing endpoints, all in the three lane
classes (WNS -32.6 ps, TNS -959 ps). Recovery had left every lane path at its
30 ps margin at 937.5 MHz, -36.7 ps at 1.0 ns. The lane boundary table of
stage 14 gave the clock's cost on each boundary: 14 to 18 ps inside one gate
(the ``acc_q`` loop), 23 to 40 ps between gates, and 54 and 58 ps from ``s4``
to ``s5`` in lanes 1 and 2, whose ``s4`` gate hung straight on the lane trunk
with nothing to trim it. The register arrivals by gate at SS spread over up
to 40 ps in one lane, and the bank macros led the registers by 56 and 60 ps
at FF in lanes 2 and 0 against a plan of 45.

With release 1.2's tree the clock's cost on lane paths takes the
flop-to-flop budget at SS from 837 to 868 ps to 808 to 853 ps at 937.5 MHz,
and from 774 to 805 ps to 738 to 790 ps at 1000 MHz.

Causes outside the lanes
------------------------

- Other macro paths: all 18 are the row stores' write data in lanes 0, 2 and
  3, from the configuration unit's command register in the east strip,
  across half the die, into the macros' early clock. Their leads at FF are
  50.7, 38.2 and 37.5 ps, about 1.7 times that at SS.
- Reset and clock-gate enables: one path, the core reset through release
  1.2's added root gate (30 ps of it) to market-data stage 1's clock-gate
  enable, which the gate's own early clock captures at 112 ps against a
  368 ps launch, with 75 ps of gate setup and three small buffers of slow
  slew on the way.
- Scan enable: at 1.0 ns the lane 1 ``s2`` gate's test enable misses the
  flow's bound of one core period by 33.7 ps.
- Other: the fill FIFO's count update (-33.2 ps), the configuration unit's
  value decode (-26.3 ps) and the broadcast from the FIFO read pointer to the
  lanes' broadcast registers (-20.7 ps), all paths that recovery had left at
  RVT.

Plan
----

Balancing a lane's gated groups brings the cross-gate paths down towards the
same-gate cost, about 16 ps, and no further. It moves slack between
boundaries rather than creating it: taking the late ``s4`` group of lanes 1 and 2
back to the mean moves about 17 ps from ``s4`` to ``s5`` onto ``acc_q`` to
``s4``, and both sit at -36 ps. Most of the 36.7 ps must therefore come from
Vt and sizing, and the clock gives the worst cross-gate boundaries 10 to
20 ps. The plan, in the order clock, Vt, sizing and placement, and RTL last:

- Every gate of a lane gets a trim buffer of its own, also where it hangs
  straight on the trunk, sized for the least sum of the SS and FF errors
  against the core's mean arrival, with delay buffers where the slowest trim
  still leaves a group more than 5 ps early. The aim is 10 ps between any two
  gated groups of a lane at SS.
- The macro clock buffer is sized after its net is chosen, to bring each
  lead into 40 to 50 ps at FF, and repair buffers the command register's
  long wires to the lanes.
- Synthesis reads the constraints at 1.0 ns, and repair may use SLVT after
  the tree, at global route and on the extracted wires. Recovery keeps its
  30 ps margin at SS at 1.0 ns and 5 ps of hold at FF.
- The folded RTL is synthesized whole, so the root gate is no longer added on
  a routed layout. If the reset-to-enable path still missed at global route,
  the gate's enable would take the reset from a copy of its own.
- Repair reads the flow's bound on ``scan_en`` and buffers its tree.
- An RTL change comes last, where a class still misses after the clock, Vt
  and sizing. The first and last records leave at edges 12 and 15 against
  bounds of 13 and 16, so one register stage could be spent in a multiply.

The plan was reviewed before the first full run (design review, rows R48 to
R53). Nothing was built in this run.
