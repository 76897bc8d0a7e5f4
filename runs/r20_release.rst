r20: release 1.4
================

The release run was made from a fresh clone of commit 84fa5f5, with an empty
build folder, an empty ``HOME`` and a copy of the specification's lock beside
the clone. A plain ``make signoff``, at the flow's default of eight threads,
rebuilt every stage from synthesis to release 1.3's ``13_vt`` (its DEF equal
to ``eco/release_1_3.sha256``), applied the ECO (``14_status``), wrote the
views, synthesized the patched RTL and proved the gate list equal to it, ran
the whole sign-off of both ECO configurations one after the other and every
own check, and took 40 min 24 s::

  SIGN-OFF SUMMARY
  passed  final
  passed  views
  passed  eco-synth
  passed  eco-equivalence
  passed  signoff-run
  passed  view-readback
  passed  eco-reset-x
  passed  scan-flush SCAN_FLUSH_STAGE=14_status
  passed  vt-report
  passed  size-check
  passed  check
  passed  check FLOORPLAN_STAGE=14_status
  passed  spare-check
  passed  eco-reset-stop-rtl
  passed  reset-stop-netlist
  skew_engine_1000_eco: SIGNOFF PASS skew_engine_1000_eco: 31 passed; not applicable: antenna, rebuilt, levels
  skew_engine_eco: SIGNOFF PASS skew_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SLVT 2.2% of cells, at most 28%: met
  RVT 85.9% of cells, at least 35%: met
  15 passed, 0 failed

Nothing is pending: neither ``tb/pending`` nor ``signoff/pending`` exists.
Both ``record`` checks passed (18 of 18 items) against run r19's rows, and
the final DEF equals r19's byte for byte (sha256 ``1fd9a939...0ab8f6``), so
every figure of r19's tables (``runs/r19_status_eco.rst``) is also r20's.
A first attempt from commit b080460 stopped in sign-off, because ``make
signoff`` did not yet synthesize the patched RTL that both ECO configurations
compare the layout with (``equiv``, ``size``, ``gatesim`` and ``record``
could not run); 84fa5f5 adds that step and the ECO's own equivalence check.

``signoff run ... --release`` was then run on that build for each ECO
configuration, each into its own folder, one after the other on eight
threads. Their reports mark the runs as releases, with nothing left out::

  signoff run signoff/skew_engine_1000_eco.toml --release -j 8 --out build/signoff_release_1000
  SIGNOFF PASS skew_engine_1000_eco: 31 passed; not applicable: antenna, rebuilt, levels
  real 14m50.709s

  signoff run signoff/skew_engine_eco.toml --release -j 8 --out build/signoff_release_937
  SIGNOFF PASS skew_engine_eco: 31 passed; not applicable: antenna, rebuilt, levels
  real 15m21.852s

Short excerpts of the 1000 MHz release report::

  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
        setup/func/SS 0.006247 ns (at least 0), g_lane[0].u_lane.acc_q[7]$_DFF_P_/QN to spare_lane0_4_flop/D
        hold/func/FF 0.004281 ns (at least 0), u_fill_fifo.g_entry[15].entry_data[27]$_DFF_P_/QN to u_fill_fifo.write_ptr[1]$_DFF_P_/SI
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 105 (control): ../build/eco/rtl/config_cdc.sv:109: u_config_cdc.u_core_ack_sync.sync_q stuck at 1
        note: survivor 108 (control): ../build/eco/rtl/config_cdc.sv:106: u_config_cdc.core_ack_prev_q inverted
  PASS  faults       13 of 13 items passed
  PASS  record       18 of 18 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=329

At a release the mutants check counts the locked bench's patched copy alone:
18 of 20 control mutants, the two survivors being those of release 1.3, which
the reset-stop bench catches outside a release.

``.ci/run`` on a fresh clone of 84fa5f5, with an empty ``HOME`` and
``CI=true`` at six threads, gave 10 passed, 0 failed in 8 min 20 s.

Bench patch
-----------

The bench patch (``eco/tb.patch``) changes the ``INFO`` value, moves
``0x2002`` out of the unmapped addresses, and adds the STATUS cases. Its
check of a read against the ordering window, in short::

  // A saturating update sets its lane's flag one edge after its inventory, five edges before the
  // quote engine captures its record. The configuration unit reads or clears the flags at one
  // edge, at least nine edges after the command entered the block and before its response leaves.
  localparam int STATUS_EARLIEST = 9;
  ...
  -    logic [13:0] unmapped [$] = '{14'h1003, 14'h10ff, 14'h13ff, 14'h1400, 14'h1abc, 14'h1fff, 14'h2002,
  +    logic [13:0] unmapped [$] = '{14'h1003, 14'h10ff, 14'h13ff, 14'h1400, 14'h1abc, 14'h1fff, 14'h2003,

The new cases run as ``+test=mdata,status`` (sign-off's bench takes at most
twelve runs): saturation up and down in every lane, without a forward and
through each of the three forwards, back-to-back updates of one contract, a
sweep of a read and a clear against a saturation at each offset around the
command, a clear of one lane beside a saturation in the next, a core reset
and a ring reset, and three full-rate streams with random reads and clears,
each read judged against the window. The reset-stop bench's patch sets lane
0's flag before each stop and expects a core reset caught up after the stop
to clear it and a ring reset to keep it.

Mutants, coverage and the planted fault
---------------------------------------

Both configurations' mutants passed, 30 of 30 and 20 of 20 in control logic
caught, and coverage gave 401 of 401 lines and 144 of 145 branches (the one
left is the unreached wait in the configuration unit, line 185 of the patched
copy). Sign-off's default draw took two mutants of the new logic (``sat_clear``
inverted, the ``is_status`` term of the response code); three more seeded
draws took six more, all caught by ``+test=mdata,status``. The planted fault
``fault_status_clear_wins`` (a clear that wins over a saturation in the same
cycle) is one of the 13 faults of the ``faults`` check, and fails
``run/test=mdata,status``.

Earlier releases
----------------

Releases 1.0, 1.1, 1.2 and 1.3 were built again on this machine from fresh
clones of 37475ca, 5a90ede, 4c163b3 and dff5080 with ``make final`` at six
threads; every build completed (112, 134, 148 and 182 s), and 1.3's
``13_vt.def`` has the sha256 that the ECO stage checks.
