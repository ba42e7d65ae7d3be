Code coverage of the RTL
========================

``make coverage`` (``tests/coverage.mk``) runs ``scripts/coverage.py``. It
builds the bench of ``design.json`` with Verilator 5.046 and
``--coverage-line`` alone (no toggle, expression or user coverage), runs every
plusargs entry of ``design.json`` and the further runs of ``BENCH_MORE_RUNS``
(``tests/sim.mk``) with the first clock's period, four at a time, merges the coverage files with ``verilator_coverage --write``, and
scores ``rtl/lib``, ``rtl/lane`` and ``rtl/top``. The SRAM models in
``rtl/models``, the bench and the kit are not scored. Results land in
``build/coverage``: ``merged.dat``, the annotated sources and
``uncovered.txt``.

How it counts
-------------

- A line is a source line inside the statement span of a coverage point. It
  is reached when a point that spans it ran at least once.
- A branch is one arm of a decision: each side of an ``if`` (also an ``else``
  that the source leaves out), each arm of an ``else if`` chain, each
  ``case`` item and each side of ``?:``.
- The instances of one module count as one: Verilator keeps one point per
  module and adds up the counts of its instances.

The script fails below 90% of either figure, and also when a run fails
(``BENCH FAIL``, ``$error``, a failed assertion, an exit code, no end within
120 s, or a last line other than ``BENCH PASS``), when a run leaves no
coverage file, when a coverage file is empty or has a line it cannot read,
when an exclusion does not match its source text once, or when a point is
left inside an excluded range. A further run that fails is scored and
reported as open while ``signoff/pending`` lists it as ``bench-more:RUN``,
and such a row fails the script once its run passes.

Results
-------

On the frozen RTL, with the eleven runs of ``design.json`` and the five
further runs (all five of which fail there, as listed):

==========  ==================  ============
figure      reached             share
==========  ==================  ============
lines       1,516 of 1,525      99.4%
branches    558 of 577          96.7%
==========  ==================  ============

The eleven runs alone reach 557 branches; run ``late_events`` adds the
saturation of configuration writes owed at once (``config_regs.sv:76``).
Without the exclusions below the sixteen runs give 1,516 of 1,555 lines
(97.5%) and 558 of 580 branches (96.2%).

Least covered files:

================================  ============  ============
file                              lines         branches
================================  ============  ============
``rtl/lib/clock_mux.sv``          1 of 1        1 of 2
``rtl/top/packet_parse.sv``       133 of 137    45 of 55
``rtl/lane/lane_status.sv``       43 of 43      18 of 19
``rtl/lane/lane_write_control``   53 of 53      19 of 20
``rtl/top/link_reader.sv``        112 of 115    55 of 57
``rtl/lane/lane_read.sv``         100 of 100    30 of 31
================================  ============  ============

Not reached, and why:

- ``clock_mux.sv:9``: the test clock; ``test_mode`` is 0 in every run.
- ``sdi_formatter.sv:145``, ``link_reader.sv:87`` and ``:96``,
  ``packet_parse.sv:176`` and ``:177``: the wrap of a full link frame (1,125
  lines) and the end of a full picture (1,080 HD lines, 4,320 source lines).
  A run lasts a few frames of four to twelve lines.
- ``lane_status.sv:78``, ``packet_parse.sv:279``, ``line_store.sv:156``:
  saturation of a count (65,535 code errors in a frame, four packet drops
  owed at once, a line of 65,535 cycles).
- ``packet_parse.sv:181`` to ``:184`` and ``:200``: a line control
  character in the second character slot of a cycle, next to another one.
  gap_filter has never delivered ``FS`` or ``LS`` there in these runs.
- ``lane_merge.sv:138`` (the ``else`` at lines 140 and 141): lanes whose
  ``seq`` values differ with none of them behind, which needs two ``seq``
  values 128 apart at one compare.
- ``lane_write_control.sv:62``: a lock loss or an overflow in the cycle that releases
  a block.
- ``lane_read.sv:136``: the ``else`` of the arming of the simulation-only
  assertions, which every run arms by applying reset first.

Exclusions
----------

``scripts/coverage_exclusions.txt`` lists them. The script finds each one
by its first and last source line, writes a Verilator configuration file with
a ``coverage_off`` line for it into ``build/coverage``, and builds with it.
Nothing in ``rtl/`` is changed.

===============================  =====================================================
lines                            reason
===============================  =====================================================
``gf_log.sv`` 9 to 19            constant function ``log_table``: fills the
                                 localparam ``LOG`` at elaboration
``gf_inverse.sv`` 10 to 22       constant function ``inverse_table``: fills
                                 ``INVERSE`` at elaboration
``rs_syndrome.sv`` 15 to 22      constant function ``alpha_power``: gives the
                                 localparams ``CARRY_FACTOR`` and ``BYTE_FACTOR``
``lane_align.sv`` 125, 126       ``default`` arm: ``align_state_t`` has three of
                                 four codes and every assignment names one of them
``lane_merge.sv`` 165, 166       ``default`` arm: ``merge_state_t`` has three of
                                 four codes; ``next_state`` and the reset name them
``rs_solver.sv`` 74              ``default`` arm: ``solver_step_t`` has seven of
                                 eight codes and every assignment names one of them
===============================  =====================================================

Failing inputs
--------------

Each was run by hand once:

- ``--line-limit 101`` on the coverage files of the eleven runs:
  ``COVERAGE FAIL lines 99.4% below 101%``, exit 1.
- ``--branch-limit 99`` on the file of run ``workload`` alone:
  ``COVERAGE FAIL branches 92.2% below 99%``, exit 1.
- An empty ``.dat`` among the inputs: ``COVERAGE FAIL coverage file
  .../empty.dat is missing or empty``, exit 1; a file that does not exist
  gives the same.
- A ``.dat`` with a cut line: ``COVERAGE FAIL .../broken.dat:4: unreadable
  coverage line``, exit 1.
- ``--runs +test=workload +test=nosuch``: run ``nosuch`` prints ``BENCH FAIL
  unknown test nosuch``, and the script ends with ``COVERAGE FAIL 1 of 2 runs
  failed: nosuch``, exit 1.

Time
----

On four cores the build takes 51 to 64 s and the eleven runs 0.8 to 1.8 s
each (``raster`` is the longest), so the target takes about 55 to 65 s.
