r23: a trial metal change of the layout revision to 13, not released
====================================================================

The layout revision is held on two tie cells so that a later fix can raise it
in metal. This trial raises it from 2 to 13 (binary 1101) on a copy of release
1.5's final layout (run r22), which moves every bit and one of them from the
high tie to the low one, as design review B2 asks. ``make revision-trial``
ran it end to end on that build's ``13_vt``.

Gate list and stage
-------------------

``flow/revision_gates.tcl`` traced each ``value_q`` bit of 19:16 back to its
pin on a tie net and wrote the moves::

  Bit 16: _26559_/A3 on the low tie net, moved to the high tie net
  Bit 17: _26566_/A3 on the high tie net, moved to the low tie net
  Bit 18: _26573_/A3 on the low tie net, moved to the high tie net
  Bit 19: _26580_/A3 on the low tie net, moved to the high tie net

The metal-fix stage applied the four lines to its own copy of ``13_vt``, held
every other routed net as special wiring, routed the two touched nets and
spliced their wires back::

  Metal fix: 4 connections, 0 spares used, 4 sinks moved, 0 nets made, 2 nets touched
  Metal fix: 28207 nets held as special wires, 2 routed
  Metal fix wire length: 331738.9 um before, 331738.9 um after
  Metal fix: 2 nets touched, 0 others routed again (0 on clocks), others held
  14_revision: setup WNS 40.0 ps, TNS 0.0 ps at SS; hold WNS 27.3 ps at SS, 6.8 ps at FF

Judged
------

Sign-off with ``signoff/skew_engine_1000_metal.toml``, its own ``--out``, and
``--only frozen,goals,placement,bench,routing`` (the goals of the limits need
the placement and bench figures; routing shows that the spliced wires have no
open or short)::

  PASS  placement    4 of 4 items passed
  PASS  frozen       7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  goals        9 of 9 items passed

The frozen keeps were base layers, placement, ports, pins, pin order, outline
and clock tree, and the figures were ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 2, the two tie
nets. Release 1.4's metal fix routed 329 nets again, 149 of them untouched
(design review E5); here none beyond the list moved.

The bench's ring run on a netlist written from the trial passes with a copy of
the model at revision 13, and fails with the committed model at 2::

  skew_engine_tb new seed 1: passed
  108.370 ns ERROR command 0: INFO reads 000d0104, expected 00020104

``make revision-check`` with ``LAYOUT_REVISION=13`` on the trial's layout
passes, each bit on the net that 13 gives, and fails its ten broken copies.

Not checked
-----------

The trial was not signed off whole and is not released. Its netlist ran only
the bench's ring run. Holding the other nets was also tried on a list of 209
spare inputs (not committed) on the first layout of the folded RTL, which
touched 315 nets in both modes: the plain incremental route moved 16
untouched nets and the held route none.
