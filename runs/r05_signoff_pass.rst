r05: clean rebuild, SIGNOFF PASS
================================

``make signoff`` at bc7a949 repeated r04 after the stored figures had been
recorded again and the bench had gained its ``model_cases`` run. It cleared
the build folder, rebuilt to the 13_vt layout and its GDS, wrote the views,
and ran the whole sign-off and the project's own checks, in 10 min 37 s on
eight threads::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS skew_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  SIGN-OFF SUMMARY
  passed  final
  passed  views
  passed  signoff-run
  passed  reset-x
  passed  scan-flush SCAN_FLUSH_STAGE=13_vt
  passed  vt-report
  passed  size-check
  passed  check
  8 passed, 0 failed

The size check passes only because its miss is listed in ``signoff/pending``
(25,932 placed cells against about 50,000). The layout and its figures equal
those of r04, since nothing in the RTL or the flow changed between them.
Mutants were caught at 29 of 30 (all) and 19 of 20 (control), coverage was
100% of lines and 99.3% of branches.

Placed by region, the west strip held 319 um2 of cells (22% of its rows),
each lane column 614 to 841 um2 on about 2,100 um2 of rows, and the east
strip 394 um2 (27%).

What was not checked: antennas (ASAP7 has no antenna rules), the DRC deck's
other 184 windows, and the 29,545 markers in rule classes that stock blocks
also break. LVS traced metal to the cells' pins, with no device extraction,
and the macros are black boxes. Power (42.1 mW), IR drop (0.84%) and every
path that touches a macro rest on the macros' typical-only views and are
estimates.
