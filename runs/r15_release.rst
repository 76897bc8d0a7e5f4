r15: release 1.2
================

The release run was made from a fresh clone of commit 4c163b3, with an empty
build folder, an empty ``HOME`` and the specification's locked limits beside
the clone. A plain ``make signoff``, at the flow's default of eight threads,
rebuilt release 1.1's stages from synthesis, applied the ECO patch to a copy
of the RTL, synthesized it, ran stage ``14_reset_eco`` on 1.1's final stage,
wrote the views, ran the whole sign-off of ``signoff/skew_engine_eco.toml``
and every own check, and took 20 min 5 s::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  faults       12 of 12 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

  SIGN-OFF SUMMARY
  passed  final
  passed  views
  passed  signoff-run
  passed  view-readback
  passed  eco-reset-x
  passed  scan-flush SCAN_FLUSH_STAGE=14_reset_eco
  passed  vt-report
  passed  size-check
  passed  check
  passed  eco-equivalence
  passed  reset-stop-rtl
  passed  reset-stop-netlist
  12 passed, 0 failed

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
The base stage ``13_vt.def`` of this build equals r13's final DEF byte for
byte, and ``14_reset_eco.def`` equals r14's, so every figure of r14's table
(``runs/r14_reset_eco.rst``) is also r15's, and ``record`` compared them with
``runs/signoff.csv``.

``signoff run signoff/skew_engine_eco.toml --release`` was then run on that
build (8 min 45 s on eight threads). Its report marks the run as a release,
with nothing left out::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       12 of 12 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels

Not checked by this release, as in 1.1: DRC beyond the deck's 40 of 200
windows and its stock rule classes, antennas (ASAP7 has no rules), LVS with
devices, the SRAM macros beyond their typical-only abstract views, and the
views at a chip level. The reset-stop bench counts for coverage and mutants
only outside a release, and the ring model with clock stops is checked only
at a cut size (Limber-SKE specification, section Protocol models). The README
lists what sign-off left out or estimated, with what covers each item.
