Releases
========

Release 1.4
-----------

Release 1.4 of Bowral-FSC is release 1.3 with one more ECO round on the top:
the lane partition ``frl_lane`` of run ``seventh_pass`` and the top
``bowral_fsc`` of run ``eleventh_pass`` after its three ECO rounds (database
``eco3``). It goes to chip integration with the hand-off package in
``handoff/`` and the integration notes. The design is not signed off as a
whole: both levels pass sign-off and flat timing across the hierarchy is
met, but two of the project's own checks miss (Open, below).

Changes from release 1.3:

- Every partition output whose net at the top loads it with more than the
  10 fF that the partition's views are written for (the partition SDC's
  ``set_load``) has a BUFx4 beside its pin that drives the net: 105 outputs
  of ``u_lane1`` to ``u_lane3``, up to 34.1 fF before. The views modelled
  such long nets less closely than flat timing: on release 1.3 view and flat
  slack differed by up to 9.0 ps at FF on the status outputs, against 5 ps;
  now by at most 2.6 ps (run notes, Eleventh pass, Third ECO round).
- The buffers' long nets are routed on a rule that keeps them a track from
  the wide clock wires on M6 and M7, since the clock rule's 64 nm is less
  than the 72 nm that the technology LEF asks beside a wide wire.

Sign-off
~~~~~~~~

==========  ==============  ======  =============================================
level       run             cores   verdict
==========  ==============  ======  =============================================
frl_lane    ``--record``    3       SIGNOFF PASS, 29 checks (frozen, antenna,
                                    levels, faults and record not applicable);
                                    figures as recorded, file unchanged
frl_lane    ``--release``   3       SIGNOFF PASS, 30 checks
bowral_fsc  ``--record``    5       SIGNOFF PASS, 29 checks (frozen, antenna,
                                    rebuilt, faults and record not
                                    applicable); ``runs/signoff.csv``
                                    renewed
bowral_fsc  ``--release``   5       SIGNOFF PASS, 30 checks (frozen, antenna,
                                    rebuilt and faults not applicable); its
                                    16 recorded figures as recorded
==========  ==============  ======  =============================================

Each run is ``signoff run signoff/LEVEL.toml`` with the options given, at
commit 0076b3e, whose flow built the released databases; the top's record
and release runs ran side by side on the same files. The top's figures:
setup +30.0 ps, hold +4.7 ps, 167.74 mW, 832,779 um of wire, 7,381.6 um2 of standard cells (7,370.9 in release 1.3), static IR drop 1.41% (9.88 mV); its ``drc`` read 221 of the die's 1,102 windows of 10 um.

Own checks on the released databases (``make own-checks``,
``scan-shift-top``, ``reset-x``): flat timing met in both modes at SS, TT
and FF (func setup +30.0 ps at SS, func hold +4.7 ps at FF); view and flat
slack on every boundary path within 2.6 ps at SS, TT and FF; every clock tree within its limits at every corner but ``core_clk``'s skew at SS (100.3 ps); the ``core_rst_n`` bound met at the four partition pins; hold buffers 6.66% and 6.47%; SLVT 0.32% and 6.61%; channels at most 9.504 um; the
scan shift simulation of the top's final netlist returns all 84 chains
(17,567 flops) and holds the 36 SRAM enable pins at 0 on all 1,125
``scan_clk`` edges; the reset runs pass at both levels.

Open
~~~~

- ``core_clk`` skew is 100.3 ps at SS against 100 ps. One register,
  ``u_front.u_gap.queue[0][11]``, is reached last, 5.2 ps after the next.
- The design rule manual's spacing rules at short edges (M1 to M3 S.2 to
  S.5), which the deck that sign-off runs cannot report, are broken at both
  levels: 4,741 M1.S.2, 1,996 M1.S.4, 1,010 M1.S.5 and 822 M3.S.2 gaps in
  the partition, and 25,236 M1.S.2, 13,259 M1.S.4, 6,303 M1.S.5 and 5,977 M3.S.2 in the top's GDS with its four partitions,
  nearly all at via pads. The deck was run again on the own check's
  self-test GDS with signoff 1.6d, and still reports none of them.
- The SRAM clock pins lead their registers by -28.0 to 68.0 ps (core) and 38.8 to 93.4 ps (SDI) at SS, not by the
  planned 60 ps; sign-off's hold is met at every corner.

Each stands in ``signoff/pending``.

Times
~~~~~

The third round took 89 minutes on 8 threads with routing on 12 (edits
2 min, a routing run stopped on DRT-1231 35 min, its retry 42 min, final
report and extraction 11 min); its routing repair, run again with the
spacing rule, took 62 minutes, most of it the router's passes over the
whole die.

Release 1.3
-----------

Release 1.3 of Bowral-FSC is release 1.2's design: the lane partition
``frl_lane`` of run ``seventh_pass`` and the top ``bowral_fsc``, laid out
again in run ``eleventh_pass`` after its two ECO rounds (database ``eco2``).
It goes to chip integration with the hand-off package in ``handoff/`` and
the integration notes. The design is not signed off as a whole: both levels
pass sign-off and flat timing across the hierarchy is met, but three of the
project's own checks miss (Open, below).

Changes from release 1.2:

- The top's power grid has no via whose cuts stand outside its metal. Release
  1.2's GDS holds one, a V7 array on ``VSS`` at 354.392 to 354.936 x 115.850
  to 115.882 um, which breaks V7.AUX.1; the grid stage now removes such a via
  where its strap keeps another, and stops where it would not (run notes,
  Eleventh pass). Everything else in the top's layout repeats the tenth
  pass's stages figure for figure.
- The project's own checks measure the design rule manual's spacing rules at
  short edges over each level's whole GDS (``make own-short-edge-gaps``),
  which the flow's deck, run by sign-off, cannot report. Both levels break
  them (Open).

Sign-off
~~~~~~~~

==========  ==============  ======  =============================================
level       run             cores   verdict
==========  ==============  ======  =============================================
frl_lane    ``--release``   4       SIGNOFF PASS, 30 checks (frozen, antenna,
                                    levels and faults not applicable), on the
                                    partition built again from an empty build
bowral_fsc  ``--release``   10      SIGNOFF PASS, 30 checks (frozen, antenna,
                                    rebuilt and faults not applicable); its
                                    16 recorded figures as recorded
==========  ==============  ======  =============================================

Each run is ``signoff run signoff/LEVEL.toml`` with the options given, at
commit e0fd769, whose flow built the released databases; the commits after it
change only documents, records, ``signoff/pending`` and the hand-off
package. The records of ``runs/signoff.csv`` are those of release 1.2: no
record run was made on ``eleventh_pass``, and its release run gave every
figure of release 1.2 (setup +30.8 ps, hold +5.1 ps, 167.73 mW, 832,138 um
of wire, 7,370.9 um2 of standard cells, static IR drop 1.41%). Sign-off's
``drc`` read 221 of the top's 1,102 windows of 10 um. A ``--only drc --seed
1`` run, whose draw holds the place of release 1.2's V7 fault, was stopped
before it ended; the deck run by itself on that draw's clip of the place
gives no V7.AUX.1 marker (run notes, Eleventh pass).

Own checks on the released databases (``make own-checks``,
``scan-shift-top``, ``reset-x``) give release 1.2's figures: flat timing
met in both modes at SS, TT and FF (func setup +30.8 ps at SS, func and
shift hold +5.1 ps at FF); every clock tree within its limits at every corner
but ``core_clk``'s skew at SS; the ``core_rst_n`` bound met at the four
partition pins; hold buffers 6.66% and 6.48%; SLVT 0.32% and 6.62%;
channels at most 9.504 um; the scan shift simulation of the top's final
netlist returns all 84 chains (17,567 flops) and holds the 36 SRAM enable
pins at 0 on all 1,125 ``scan_clk`` edges; the reset runs pass at both
levels. The partition's scan shift run is release 1.2's, on the same
partition, and was not run again.

Open
~~~~

- ``core_clk`` skew is 100.8 ps at SS against 100 ps (92.9 and 93.6 ps at TT
  and FF). One register, ``u_front.u_gap.queue[0][11]``, is reached at
  516.1 ps, 5.2 ps after the next latest.
- View and flat slack differ by up to 9.0 ps at FF against 5 ps on the paths
  from the status outputs of ``u_lane2`` and ``u_lane3`` to the snapshot
  registers 210 um east of them, at 134 ps of hold slack and 330 ps of setup
  slack or more; within 1.9 ps on every path into the partitions.
- The design rule manual's spacing rules at short edges (M1 to M3 S.2 to
  S.5), which the deck that sign-off runs cannot report, are broken at both
  levels: 4,741 M1.S.2, 1,996 M1.S.4, 1,010 M1.S.5 and 822 M3.S.2 gaps in
  the partition, and 25,223, 13,259, 6,303 and 5,975 in the top's GDS with
  its four partitions, down to 18 nm. Nearly all stand at via pads: the
  router's V1 pads on the cells' pins, and the pads of the supply grid's M2
  to M5 via stacks on M3. The platform's technology LEF gives the router
  18 nm at an end of line where the manual asks 25 nm. None is on M2, M8 or
  M9.
- The SRAM clock pins lead their registers by -26.7 to 68.3 ps (core) and
  38.8 to 93.4 ps (SDI) at SS, not by the planned 60 ps; sign-off's hold is
  met at every corner.

Each stands in ``signoff/pending``.

Reproduction and times
~~~~~~~~~~~~~~~~~~~~~~

Both levels were built from an empty build at commit 47f6c47 (the flow of
release 1.3): the partition gave views byte for byte equal to release 1.2's
in ``handoff/``, and the top repeated the stages of ``tenth_pass``. A complete
``make signoff`` and ``make handoff`` from a clean checkout was not run.
Stage times are in the run notes (Eleventh pass).

Release 1.2
-----------

Release 1.2 of Bowral-FSC is the lane partition ``frl_lane`` of run
``seventh_pass`` and the top ``bowral_fsc`` of run ``tenth_pass`` after its
two ECO rounds (database ``eco2``). It goes to chip integration with the
hand-off package in ``handoff/`` and the integration notes. The design is not
signed off as a whole: both levels pass sign-off and flat timing across the
hierarchy is met, but two of the project's own checks miss (Open, below).

Changes from release 1.1:

- The RTL changes after the freeze (run notes, RTL changes) mend the faults
  that release 1.1 carries (Known faults, below). Each has a bench run that
  fails on the release 1.1 RTL and passes now.
- The constraints bound the partitions' ``core_rst_n`` pins only where a lane
  clock captures them, so their core-clock setup and hold are timed; the
  hand-off constraints carry the same bound.
- Both levels are laid out again, the partition in ``seventh_pass`` and the
  top in ``tenth_pass``, with the clock trees redesigned (design review R14
  to R23). Two of the three clock targets that release 1.1 misses are
  met: ``sdi_clk`` reaches its registers at up to 309.8 ps (512.2 ps in
  release 1.1) and ``lane_clk_3`` at 347.8 ps (361.5 ps). ``core_clk``
  reaches them at up to 516.1 ps (599.6 ps), within its limit now, but its
  skew, 100.8 ps at SS, still misses by 0.8 ps (101.8 ps in release 1.1).

Sign-off
~~~~~~~~

The top's release run is at commit 300e756, whose configuration names the
released databases, and its record run read the same files before its rows
were committed there. The partition's release run is at commit b27de4f,
whose partition inputs are the same.

==========  ==============  ======  =============================================
level       run             cores   verdict
==========  ==============  ======  =============================================
frl_lane    ``--release``   4       SIGNOFF PASS, 30 checks (frozen, antenna,
                                    levels and faults not applicable)
bowral_fsc  ``--record``    8       SIGNOFF PASS, 29 checks (frozen, antenna,
                                    rebuilt, faults and record not
                                    applicable); the top's rows of
                                    ``runs/signoff.csv``
bowral_fsc  ``--release``   10      SIGNOFF PASS, 30 checks (frozen, antenna,
                                    rebuilt and faults not applicable); its
                                    16 recorded figures as recorded
==========  ==============  ======  =============================================

Each run is ``signoff run signoff/LEVEL.toml`` with the options given. Main
figures of the release runs:

=======================  ================  ================
figure                   frl_lane          bowral_fsc
=======================  ================  ================
die area                 8,047.2 um2       107,775 um2
standard-cell area       3,623.4 um2       7,370.9 um2
setup slack (SS TT FF)   +129.4 ps         +30.8 ps
hold slack (SS TT FF)    +16.4 ps          +5.1 ps
power                    8.52 mW           167.73 mW
wire length              117,264 um        832,140 um
static IR drop           passes            1.37% VDD, 1.41% VSS
=======================  ================  ================

Figures that depend on the SRAMs are estimates, since the macros have only a
typical view.

Own checks on the released databases (``make own-checks``,
``scan-shift-top``, ``scan-shift-lane``, ``reset-x``): flat timing met in
both modes at SS, TT and FF (func setup +30.8 ps at SS, func hold +5.1 ps at
FF, shift hold +5.1 ps at FF); every clock tree within its limits at every
corner but ``core_clk``'s skew at SS; the ``core_rst_n`` bound matching
exactly the four lane-clock captures at the partitions' pins, with their
core-clock setup and hold timed and met; hold buffers 6.66% (partition) and
6.48% (top) of standard-cell area; SLVT 0.32% and 6.62% of cells; channels
at most 9.504 um; 84 chains of at most 250 flops, each in one tree; the scan
shift simulation of the final netlists returns every chain's pattern (84
chains and 17,567 flops at the top) and holds all 36 SRAM enable pins at 0
on every ``scan_clk`` edge; the reset runs pass at both levels.

Open
~~~~

- ``core_clk`` skew is 100.8 ps at SS against 100 ps (92.9 and 93.6 ps at TT
  and FF). One register, ``u_front.u_gap.queue[0][11]``, is reached at
  516.1 ps, 5.2 ps after the next latest; the routed base before the ECO
  rounds had it at 513.7 ps (skew 98.4 ps).
- View and flat slack differ by up to 9.0 ps at FF against 5 ps on the paths
  from the status outputs of ``u_lane2`` and ``u_lane3`` to the snapshot
  registers 210 um east of them, at 134 ps of hold slack and 330 ps of setup
  slack or more. On every other boundary path they agree within 5 ps, and
  within 1.9 ps on every path into the partitions.
- The SRAM clock pins lead their registers by -26.7 to 68.3 ps (core) and
  38.8 to 93.4 ps (SDI) at SS, not by the planned 60 ps; sign-off's hold is
  met at every corner.

Each stands in ``signoff/pending``. The clock targets are the
specification's budgets for the chip's clock planning, which must take the
insertion as measured (integration notes, Clocks and PHY timing).

Reproduction and times
~~~~~~~~~~~~~~~~~~~~~~

The top was built in ``tenth_pass`` from the placement stage on the seventh
pass's synthesized netlist and floorplan, which synthesis of the same RTL
gives byte for byte, and the partition is the seventh pass's, built from an
empty build at commit 10682d5. A complete ``make signoff`` and ``make
handoff`` of release 1.2 from a clean checkout was not run. Stage times of
this build, on the fixed thread counts and beside other runs: top placement
8.1 min, tree stage 9.1 min, global routing 25 min, detailed routing 38 min,
first ECO round 49 min, second 36 min; the top's record run took 29 min on 8
cores and the partition's release run 22 min on 4.

Release 1.1
-----------

Release 1.1 of Bowral-FSC is the lane partition ``frl_lane`` of run
``third_pass`` and the top ``bowral_fsc`` of run ``fourth_pass`` after its
three ECO stages (database ``eco2``). It goes to chip integration with the
hand-off package in ``handoff/`` and the integration notes. The design is not
signed off as a whole: both levels pass sign-off, flat timing across the
hierarchy is met, and three of the project's own clock targets are missed
(Open, below).

Changes from release 1.0: the top's second ECO round (``make
bowral_fsc-eco2``, run notes, Fourth pass, Second ECO round) on the
release 1.0 database rebuilds the lane clock trunks of ``u_lane2`` and
``u_lane3`` as columns on M6 and M7 and adds 15 hold buffers. Flat hold at
FF goes from -0.1 to +3.0 ps, ``lane_clk_2`` from 357.6 to 327.9 ps and
``lane_clk_3`` from 402.1 to 361.5 ps at SS. The partition is unchanged.

Sign-off
~~~~~~~~

Every figure below comes from commit 5a89793, whose configuration names the
released databases.

==========  ==============  ======  =============================================
level       run             cores   verdict
==========  ==============  ======  =============================================
frl_lane    ``--release``   4       SIGNOFF PASS, 30 checks (frozen, antenna,
                                    levels and faults not applicable)
bowral_fsc  ``--release``   8       SIGNOFF PASS, 30 checks (frozen, antenna,
                                    rebuilt and faults not applicable); its
                                    figures within 2% of the record on ``eco``
bowral_fsc  ``--record``    8       SIGNOFF PASS, 29 checks (record not
                                    applicable in a record run); the top's
                                    rows of ``runs/signoff.csv``
==========  ==============  ======  =============================================

Each run is ``signoff run signoff/LEVEL.toml`` with the options given. The
partition's recorded rows of ``runs/signoff.csv`` are those of ``third_pass``.

Main figures of the release runs:

=======================  ================  ================
figure                   frl_lane          bowral_fsc
=======================  ================  ================
die area                 8,047.2 um2       107,775 um2
standard-cell area       3,622.9 um2       6,865.9 um2
setup slack (SS TT FF)   +123.6 ps         +31.4 ps
hold slack (SS TT FF)    +17.5 ps          +3.6 ps
power                    8.52 mW           166.85 mW
wire length              116,268 um        779,264 um
=======================  ================  ================

Figures that depend on the SRAMs are estimates, since the macros have only a
typical view.

Own checks on the released databases (``make own-checks``,
``own-view-agreement``, ``scan-shift-top``): flat timing across the
hierarchy met in both modes at SS, TT and FF (func setup +31.4 ps at SS, func
hold +3.0 ps at FF, shift hold +6.3 ps at FF); view and flat slack on the
boundary paths within 3.1 ps; hold buffers 6.63% (partition) and 6.69% (top)
of standard-cell area; SLVT 0.36% and 5.58% of cells; channels at most
9.504 um; 84 chains of at most 250 flops, each in one tree; the scan shift
simulation of the final netlists returns every chain's pattern (84 chains,
16,805 flops).

Open
~~~~

These are the project's own clock checks, run by ``make own-checks`` on the
released databases, flat at SS. Each stands in ``signoff/pending`` with its
figure and the attempts made.

- ``core_clk`` reaches the registers at 497.8 to 599.6 ps against 595 ps,
  with 101.8 ps of skew against 100 ps (110.9 and 117.3 ps at TT and FF).
- ``sdi_clk`` reaches the registers at up to 512.2 ps against 350 ps (skew
  66.6 ps, met). The mux, its buffer and the wire from the south edge take
  188 ps before the tree's root, and latency matching holds every leaf near
  the latest; no stage since ``third_pass`` changed that part of the tree.
- ``lane_clk_3`` reaches its registers at 361.5 ps against 350 ps; lanes 0
  to 2 meet. Its pin stands 210 um north of the lane clock pins on the south
  edge, and 165 um of M6 and M7 take 81 ps at SS.

The clock targets are the specification's budgets for the chip's clock
planning, which must take the insertion as measured (integration notes,
Clocks and PHY timing).

Known faults
~~~~~~~~~~~~

Simulation at the ports after the release found faults that the release's
RTL and netlists carry. Each is mended on main with a bench run that fails
before the mend (``runs/rtl_changes.rst``). The partition is laid out with the
mends and signed off (run notes, Seventh pass), and the top has no final
database with them yet:

- Two missed markers in a row on one lane take lane_merge into FLUSH, so the
  frame is lost.
- A configuration or status snapshot that reaches the SDI side within a line
  can cut, start or mix an ancillary packet on that line.
- A core reset released while a marker word is between the earliest and the
  latest lane can overflow a lane buffer, and that lane relocks.
- A source that sends a line's video in groups at the lane rate (250
  characters, for example) overflows a lane buffer within the line.
- Stray characters, dropped packets and configuration writes met just
  before a frame start are counted in the next frame's status.
- In scan shift the SRAM enables come from scan flops, so every SRAM is
  written and read at addresses that the chains set.
- The hand-off constraints bound the partitions' ``core_rst_n`` pins by
  pin, so their core-clock setup and hold are not timed.

Reproduction and times
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was rebuilt from a clean checkout on this machine (15 cores),
with other runs beside it: ``make signoff NUM_CORES=4`` and then ``make
handoff HANDOFF_RUN=fourth_pass HANDOFF_LANE_RUN=third_pass NUM_CORES=3`` in
a new clone of commit 95b77d9 with an empty ``build/``. The first attempt
stopped at the partition's sign-off, whose ``rebuilt`` check found no
abstract, since ``signoff-lane`` did not wait for the partition's views. With
that prerequisite added (commit 5a89793 carries the same one-line change)
the run went on in the same clone:

=========================================  ==========  ===============
step                                       threads     time
=========================================  ==========  ===============
partition flow, synthesis to GDS           7           23 min
partition views (abstract, three Liberty)  1           1.5 min
partition sign-off, whole                  4           13 min
top flow, synthesis to GDS                 8           64 min
ECO stage, with one routing retry          8           44 min
flat threshold swaps (``eco_flat``)        8           8 min
top sign-off, whole                        4           50 min
own checks                                 4           8 min
hand-off package                           3           1 min
=========================================  ==========  ===============

What it gave, against release 1.0:

- The partition's databases of every stage are identical files. The top's
  netlists are identical at every stage, and its DEF and SPEF of the routed,
  ECO and ``eco_flat`` databases are identical once their date lines are
  left out. Its ``.odb`` files from routing on differ in bytes, which was not
  traced further.
- Sign-off: SIGNOFF PASS at both levels (29 checks each, ``lock`` not
  applicable outside the project's workspace), each level's 16 recorded
  figures within 2% (top setup +28.1 ps, hold +0.08 ps, as recorded).
- Own checks: the same misses as release 1.0 (flat hold -0.1 ps at FF, the
  clock targets), so ``make signoff`` ended there with an error and did not
  reach the scan shift simulation and the reset runs that follow.
- Hand-off: every committed text view of release 1.0 rebuilt identical; only
  the manifest differs, in the checksums of the GDS, databases and SPEF,
  whose date stamps differ (the partition's SPEF is identical without its
  date line).

Release 1.1 adds one stage to release 1.0's databases: ``make
bowral_fsc-eco2`` from committed files, 34 min on 8 threads (20 min of it
detailed routing). Its sign-off runs took 33 min (top, release, 8 cores),
32 min (top, record, 8 cores) and 16 min (partition, release, 4 cores), the
own checks about 15 min and the hand-off package under a minute. A complete
``make signoff`` and ``make handoff`` of release 1.1 from a clean checkout
was not run; it would take about four hours as above, plus the second
round.

Release 1.0
-----------

Release 1.0 was the partition of ``third_pass`` and the top of
``fourth_pass`` after two ECO stages (database ``eco_flat``), built from
commit 1b456f6. ``signoff run --release`` gave SIGNOFF PASS at both levels
there (30 checks each; the partition on 3 cores, the top on 8), and the top's
record was made on ``eco`` (SIGNOFF PASS, 29 checks, commit d8470bc): setup
+28.1 ps, hold +0.08 ps. Its own checks missed flat hold by 0.1 ps at FF at
``u_front.u_merge.count[1][1]`` (from ``u_lane1``'s ``rd_valid``), and the
clock targets of ``core_clk`` (599.6 ps, skew 102.1 ps), ``sdi_clk``
(512.2 ps), ``lane_clk_2`` (357.6 ps) and ``lane_clk_3`` (402.1 ps). Release
1.1 closes the first and the lane 2 target.
