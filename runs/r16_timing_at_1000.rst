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

These figures are the table and the causes in the Limber-SKE specification,
section Closure at 1000 MHz, whose plan was reviewed before the first full
run (rows R48 to R53). Nothing was built in this run.
