r18: release 1.3
================

The release run was made from a fresh clone of commit dff5080, with an empty
build folder and an empty ``HOME``. A plain ``make signoff``, at the flow's
default of eight threads, rebuilt every stage from synthesis, wrote the views,
ran the whole sign-off of both configurations one after the other and every
own check, and took 41 min 53 s::

  SIGN-OFF SUMMARY
  passed  final
  passed  views
  passed  signoff-run
  passed  view-readback
  passed  reset-x
  passed  scan-flush SCAN_FLUSH_STAGE=13_vt
  passed  vt-report
  passed  size-check
  passed  check
  passed  spare-check
  passed  reset-stop-rtl
  passed  reset-stop-netlist
  skew_engine_1000: SIGNOFF PASS skew_engine_1000: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  skew_engine: SIGNOFF PASS skew_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SLVT 2.2% of cells, at most 28%: met
  RVT 85.9% of cells, at least 35%: met
  12 passed, 0 failed

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
Both ``record`` checks passed (18 of 18 items), so every recorded figure
equals run r17's, and the final DEF equals r17's byte for byte. Every figure
of r17's tables (``runs/r17_layout_1000.rst``) is therefore also r18's.

The clone had no copy of the specification's lock beside it, so ``lock`` had
nothing to compare in this step. A copy was put beside the clone before the
release runs, whose ``lock`` check then passed.

``signoff run ... --release`` was then run on that build for each
configuration, each into its own folder, one after the other on eight
threads. Their reports mark the runs as releases, with nothing left out::

  PASS  lock         3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       12 of 12 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine_1000: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  lock         3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1000 MHz release run took 16 min 23 s, the 937.5 MHz one 17 min 32 s. At a
release, mutants count only for the locked bench, and two control mutants in
the core side of the clearing handshake survive it (``u_core_ack_sync`` stuck
at 1 where ``core_covered_q`` takes the acknowledgement's rise, and
``core_ack_prev_q`` inverted). The reset-stop bench catches both outside a
release.

Releases 1.0, 1.1 and 1.2 were rebuilt from their own commits (37475ca,
5a90ede, 4c163b3) before this release run, with ``make final`` at eight
threads, and their final DEFs equalled those of r08, r13 and r15. After the
release runs they were built again from fresh clones on the same machine:
each ``make final`` completed (2 min 13 s, 2 min 22 s and 3 min 3 s), and the
base stage ``13_vt.def`` of 1.2 equals 1.1's byte for byte. Their whole
sign-offs were not run again.

Not checked by this release: DRC beyond the deck's 40 of 200 windows and its
stock rule classes, antennas (ASAP7 has no rules), LVS with devices, the SRAM
macros beyond their typical-only abstract views, and the views at a chip level.
The reset-stop bench counts for coverage and mutants only outside a release,
and the ring model with clock stops is checked only at a cut size (Limber-SKE
specification, section Protocol models). The sign-off notes list what sign-off
left out or estimated, with what covers each item (sign-off notes, section What
was not checked).
