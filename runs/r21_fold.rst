r21: the saturation status folded into the RTL, and its first layout
====================================================================

Release 1.4 carried the saturation status as patches on copies of release
1.3's RTL, model and benches. This run folds them into ``rtl/``, ``model/``,
``tb/`` and the reset-stop bench (commit 6c75a6f), puts the layout revision on
tie cells, gates the raw saturation tests with the accumulate stage (ea69ad3),
and lays the folded RTL out once with release 1.3's flow as it stood, to see
where the clock tree and the timing start.

The fold
--------

Each folded file was compared with release 1.4's patched copy (release 1.3's
file at 84fa5f5 with the patch from ``eco/`` applied):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Difference from the patched copy
   * - ``tb/skew_engine_tb.sv``, ``rtl/lane.sv``, ``rtl/skew_engine.sv``,
       ``tests/reset_stop_tb.sv``
     - none (the bench is byte for byte the one that release 1.4 signed off)
   * - ``model/skew_model.sv``
     - ``LAYOUT_REVISION`` 1 to 2
   * - ``rtl/config_unit.sv``
     - the revision constant gives way to the ``layout_revision`` wrapper
       (``VALUE`` 2)
   * - ``design.json``
     - ``rtl/layout_revision.sv`` added; the bench runs are the patched
       copy's (``+test=mdata,status``)

The folded RTL with the wrapper's ``VALUE`` set to 1 was synthesized and
proved equal to release 1.4's patched RTL by the project's equivalence job
(``tools/equivalence.sh`` with the patched copy as the reference)::

  Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one),
  assuming inputs held at constants: scan_en=0 ... boxes, compared at their
  pins alone: 8

With the revision at 2 the same job names exactly the two points that must
differ, INFO bits 16 and 17::

  Found difference for PO: ring_out_data[16]
  diagnosis: points that differ ... (2): _2071_[16]:data, _2071_[17]:data
  diagnosis: suspect: u_config_unit.value_q[16]$_DFF_P_ ... net at its data

The gated raw tests
-------------------

``sat_high_q`` and ``sat_low_q`` were moved onto the stage 3 gate. The
equivalence job against the ungated RTL did not decide in three attempts:
mode ``replace`` (1,800 s), and mode ``reset`` with both resets named, with
and without ``unset_registers: chosen_after_reset`` (1,179 and 1,198 s of the
search's share), each ending ``INCONCLUSIVE (exit 2) ... no relation between
the registers was found``. Jobs on the lane alone were tried as well, and
each ended on a difference at power-up in registers that no reset sets
(``rec_q``) or that the lane's own synthesis had made constant, not in the
saturation logic; they decide nothing either way. The gating therefore rests
on an argument (specification, section Saturation status) and on the checks
below, not on a proof.

``signoff run signoff/skew_engine_1000.toml --only
lock,design,bench,mutants,coverage,faults`` on the gated RTL::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       13 of 13 items passed
  figures: bench_first_requote_cycles=12 bench_last_requote_cycles=15 bench_fill_interval_cycles=4

Mutants were caught 30 of 30, and 20 of 20 in control logic, by both benches;
two more of the draw were replaced as equivalent. Coverage is 100% of lines
and 99.3% of branches, the one branch not reached being the unreachable wait
of the configuration unit. The planted clear-wins fault is now a patch of
``rtl/lane.sv`` and fails ``test=mdata,status``. The reset-stop bench's five
runs pass on the folded RTL (``make reset-stop-rtl``).

First layout
------------

``make final`` at eight threads on a8e46e9, with release 1.3's clock tree
stage (commit a8e46e9 also fixed the revision ties in the middle of the ring
fence)::

  8_cts: setup WNS 25.6 ps, TNS 0.0 ps at SS; hold WNS 23.0 ps at SS, 5.5 ps at FF
  11_final: setup WNS 36.8 ps, TNS 0.0 ps at SS; hold WNS 22.0 ps at SS, 5.3 ps at FF
  After: SLVT 1.8%, LVT 12.5%, RVT 85.7% of 26655 cells, mix met
  13_vt: setup WNS 30.0 ps, TNS 0.0 ps at SS; hold WNS 33.6 ps at SS, 7.7 ps at FF

The clock tree stage's own lines, from a dozen sampled registers a group, put
lane 3's groups 15.2 ps apart and lane 2's 10.7 ps; bank leads were 34.5 to
52.8 ps at FF. Run r22 measures all registers and rebuilds the tree.

The revision check, the spare check, the floorplan check, the scan trace and
flush, the Vt report and the size check passed on this layout. The revision
ties stood 17 to 19 um from their four load pins, which placement had put in
the north rows of the ring fence (design review B10); detailed placement now
moves them beside their loads (commit 5bd0a09).

This layout also had one row more than the frozen outline: the folded RTL's
cells at 54% gave 354 rows and a die of 199.80 x 99.90 um. The floorplan now
keeps the frozen 353 rows (commit ebc6cd1), and every later layout has the
outline of releases 1.0 to 1.4.

A whole sign-off of ``skew_engine_1000`` on a rebuild of this layout with the
ties moved (still 354 rows, release 1.3's clock tree) passed every check but
two: ``electrical`` (two macro clock buffers at 0.383 ns of slew at SS,
against 0.32) and ``record`` (cells and wire length away from release 1.3's
figures). Setup was +31.4 ps at SS, hold +7.2 ps at FF, power 45.70 mW.

Earlier releases
----------------

Releases 1.0 to 1.4 were rebuilt from their own commits with ``make final``
at eight threads, each in its own clone, in 143, 155, 173, 235 and 213 s.
The final DEF of 1.3 equals the checksum that release 1.4's stage checked,
and 1.4's equals the final DEF of its release run r20 (sha256
``1fd9a939...0ab8f6``). The checksums of all five are in
``flow/releases.tsv``.
