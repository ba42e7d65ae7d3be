# Bowral-FSC

Bowral-FSC converts an HDMI 2.1 FRL stream of 8K60 4:2:0 10-bit video into
quad-link 12G-SDI. Four FRL lanes of 72 bits at 166.67 MHz come in on the west
edge and four SDI links of 40 bits at 297 MHz leave on the east edge. The core
runs at 1.125 GHz in ASAP7. The lane partition `frl_lane` aligns, descrambles
and Reed-Solomon decodes one lane into a two-clock skew buffer, and is
hardened once and placed four times. The top `bowral_fsc` merges the lanes,
parses the stream, keeps five lines and a third in ten SRAMs, and formats the
four links with TRS, line numbers, CRCs, payload ID and a status packet.

**Release 1.1** is built from commit 5a89793: `signoff run --release` gives
SIGNOFF PASS at both levels there, and the release note (`doc/release.rst`)
lists what was signed off, what stays open and why. Release 1.1 differs from
release 1.0 (commit 1b456f6) in the top's second ECO round (`eco2`), which
closes flat hold and the `lane_clk_2` target. Three of the project's own
clock targets stay open, so the design is not signed off as a whole (below).
The hand-off package of the release is in `handoff/`. Release 1.1's ECO stages, which
the current flow no longer uses (the third stage rebuilt lane trunks that
the clock-tree stage now builds), stay unchanged in `flow/release_1_1` and
run at commit 5a89793. Release 1.0 was
rebuilt from a clean checkout by `make signoff` and `make handoff` with
identical netlists, DEF and SPEF (date lines aside), sign-off figures and
hand-off views; release 1.1's extra stage was built by make from committed
files on those databases (release note, Reproduction and times).

Main carries, after release 1.1, five further passes and a set of RTL
changes. Nothing of them is released, and release 1.1 is built from commit
5a89793.

- The fifth pass (`runs/fifth_pass.rst`) redesigned the clock trees against
  the clock targets that release 1.1 misses: the status report's SDI side
  beside the formatters, core and SDI roots at the middle of their sinks fed
  over wide trunks, lane trunks built as columns at the tree stage, and the
  trees' long nets on a wide rule whose runs are moved to M6 and M7 in the
  guides before detailed routing. Every tree met its limit there, but
  sign-off failed drc, since the rule's double width (64 nm) is barred on M6
  and M7 (M6.W.3, M7.W.3), as well as routing and electrical.
- The sixth pass (`runs/sixth_pass.rst`) put the rule at three times the
  minimum width (96 nm) and bounded the partitions' `core_rst_n` pins by
  their lane clocks only. Its routed base database missed the core tree's
  targets (registers at 493.5 to 616.0 ps, skew 122.5 ps, at SS), since the
  tree's first nets had kept the tree builder's own rule in place of the wide
  one and were routed at the default width. That stage is mended, and a
  second routed base from the clock-tree stage meets every tree target, flat
  at SS: `core_clk` at 447.8 to 540.7 ps (skew 92.9 ps, and 75.0 and 72.3 ps
  at TT and FF), `sdi_clk` up to 319.0 ps (skew 61.6 ps), the lane clocks up
  to 265.1, 279.6, 300.6 and 341.2 ps (skew 23.4 ps). Sign-off's drc check
  passed on the first routed base with the 96 nm rule. No ECO round has
  finished and no whole sign-off has run on either base.
- The RTL changes (`runs/rtl_changes.rst`) mend six faults found by
  simulation at the ports: a missed marker failing lane_merge's check,
  ancillary packets cut or mixed by a configuration or snapshot arriving
  within a line, lane buffers overflowing after a core reset released inside
  the lane skew, the raster path falling behind a source that sends its
  characters in groups, events counted in the next frame, and SRAM enables
  left on in scan shift. Each has a bench run that fails on the RTL before
  it (`make bench-more`, `make scan-enables`). The partition laid out with
  them passed every sign-off check but the comparison with its committed
  views, which are release 1.1's. The top has no final database with them
  yet (seventh pass, below), so the layout figures, sign-off results and
  hand-off package below are release 1.1's, on the RTL before them. On main's RTL the top
  synthesizes to 43,498 cells, the workload's `line_cycles` is 3,744 core
  cycles, and the mutant check catches 26 of 30 and 16 of 20 (`make ci` on
  a clean clone of commit 10682d5).
- The seventh pass (`runs/seventh_pass.rst`) laid out both levels from
  synthesis with the RTL changes and the clock changes above. The partition
  gives SIGNOFF PASS under `--release` (29 checks, with its views committed
  at commit 3cf8f50; setup +129.4 ps, hold +16.4 ps). The top was routed
  with no violation and went through its first ECO round (func setup
  +17.5 ps at SS, hold -3.6 ps at FF, four slew misses at SS on sign-off's
  extraction); its second round was still routing, after a stop on a pin
  without an access point, so there is no final top database or top
  sign-off of this pass. Sign-off run on the first round's database passed
  20 checks (equiv, lvs, routing, crossings and bench among them) and
  failed slack, electrical and clocks on the hold, slew and port register
  items that the second round repairs; its drc had not finished. On the routed base `core_clk` meets its limits
  (477.8 to 571.3 ps, skew 93.5 ps at SS), `lane_clk_3` reaches 350.0 ps
  and fails its limit by the rounding, and `sdi_clk` misses (412.0 to
  545.6 ps, skew 133.7 ps), since the formatters' new per-line copies of the
  status were placed in the middle of the die (design review R21).
- The eighth pass (`runs/eighth_pass.rst`) laid the top out again from
  placement on the seventh pass's netlist and partition, with the
  formatters' per-line copies moved east beside the status report's SDI
  side (design review R21) and BUFx12f at the clock muxes' buffers, roots
  and lane trunks (R22). On its routed base every clock tree meets its
  limits at SS, TT and FF: at SS `core_clk` reaches its registers at 404.4
  to 484.6 ps (skew 80.1 ps), `sdi_clk` at 276.8 to 316.6 ps (skew 39.8 ps)
  and `lane_clk_3` at up to 333.7 ps. The copies' logic stayed west of the
  link FIFOs, and their nets crowded M6 over FIFO 3: the first ECO round's
  routing left four violations there (func setup -2.6 ps at SS after it),
  and sign-off's routing and drc checks fail on them.
- The ninth pass (`runs/ninth_pass.rst`) places the copies and the status
  report's SDI side in the gap west of the FIFOs instead. Its base routed
  with no violation, `sdi_clk` at 271.6 to 298.7 ps (skew 27.1 ps), but
  `core_clk`'s skew is 122.6 ps at SS (112.0 and 109.8 ps at TT and FF),
  since the link readers' registers moved off and came on a late branch.
  Neither pass has a final database; the top's sign-off and the release
  are to follow.

![bowral_fsc after routing, M2 to M9](runs/bowral_fsc_final.png)

The top after routing and its two ECO rounds (run `fifth_pass`, database
`eco2`, not released; routing layers M2 and up): the four 2:1 partitions stacked in the
west, the ten line store SRAMs in two rows in the middle, the four link FIFOs
and the SDI formatters in the east; the logic fills the channels between the
macros.

![frl_lane after routing, M2 to M9](runs/frl_lane_final.png)

The partition after routing (run `third_pass`, still current): 127.008 x
63.36 um, the lane side in the west, the skew RAM in the middle with M6 over
it in the partition's own bands, the core side in the east. The dense corner
in the north-west holds the frl_data hold delay cells.

Both levels give `SIGNOFF PASS`: the partition at its 2:1 outline (run
`third_pass`, 28 checks recorded, 30 in a release run) and the top after its
scripted ECO stages (run `fourth_pass`, database `eco2`). Flat timing across
the hierarchy meets setup and hold at SS, TT and FF in both modes. The design
is **not signed off as a whole**, because the project's own clock checks still
miss on three items, at SS: `core_clk` reaches its registers at up to 599.6 ps
against 595 ps with 101.8 ps of skew against 100 ps (110.9 and 117.3 ps at TT
and FF), `sdi_clk` at up to 512.2 ps against 350 ps, and `lane_clk_3` at
361.5 ps against 350 ps. Each stands in `signoff/pending` with its figure and
the attempts made. The RTL is frozen (below).

## Targets and results

Figures name the run that made them (records in `runs/`). The table gives
release 1.1: `fourth_pass` of the top (database `eco2`, after its second ECO
round) and `third_pass` of the partition; the fifth pass's figures so far
are above and in its record. Timing is sign-off's, at SS, TT and FF with parasitics extracted
from the layout, unless a stage or the flat run is named. Every figure that
depends on an SRAM is an estimate, since the macros have only a typical view.

| target | limit | measured | state |
|---|---|---|---|
| setup and hold, partition, func and shift, SS TT FF | >= 0 | setup +123.6 ps, hold +17.5 ps (`third_pass`) | met |
| setup and hold, top, func and shift, SS TT FF | >= 0 | setup +31.4 ps, hold +3.6 ps (`fourth_pass`, `eco2`, sign-off's release and record runs) | met |
| flat timing across the hierarchy | >= 0 | func setup +31.4 ps (SS); hold +8.3, +10.4 and +3.0 ps (SS, TT, FF); shift hold +6.3 ps (FF) | met |
| view against flat slack on boundary paths | within 5 ps | 3.1 ps at most (`fourth_pass`, `eco2`; 4.2 ps in `view_agreement`) | met |
| partition outline | 2:1, at most 8,300 um2 | 127.008 x 63.36 um, 8,047 um2 | met |
| top outline | at most 108,000 um2 | 378.0 x 285.12 um, 107,775 um2 | met |
| hold buffers | 8% partition, 10% top | 6.63% and 6.69% of standard-cell area | met |
| core_clk insertion, skew | 595 ps, 100 ps | flat at SS: registers 497.8 to 599.6 ps, skew 101.8 ps (partitions' registers included) | open |
| lane_clk insertion, skew | 350 ps, 80 ps | flat at SS: 265.8, 296.2, 327.9 and 361.5 ps (lanes 0 to 3), skew 23.4 ps | lane 3 open |
| sdi_clk insertion, skew | 350 ps, 80 ps | flat at SS: registers 445.6 to 512.2 ps, skew 66.6 ps | insertion open |
| SRAM clock lead | reported | -7.3 to 67.8 ps (core), -6.5 to 40.1 ps (SDI); skew RAM 71.8 ps (write) and 33.6 ps (read) | reported |
| SLVT share | at most 32% of cells | 0.36% partition, 5.58% top | met |
| partition utilization | 50% (51% allowed) | 50.81% at GDS | met |
| top channels | at most 10 um | widest 9.504 um | met |
| scan chains | at most 250 flops, one tree each | 84 chains, each in one tree | met |
| scan shift simulation | every chain returns its pattern | 12 chains (partition), 84 chains and 16,805 flops (top), final netlists | met |
| four-state reset | no control output unknown | both levels, 10 us after reset | met |
| detailed routing, DRC, LVS | no violation | 0 at both levels (router and sign-off) | met |
| static IR drop | 0.8% partition, 2.2% top | partition passes; top 1.03% VDD, 1.20% VSS (`fourth_pass`) | met |
| slew | 320 ps data, 60 ps clock | met at both levels | met |
| line time (`bench_line_cycles`) | at most 4,167 core cycles | 3,688 | met |
| coverage | 90% lines and branches | 99.4% and 96.7% | met |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 (`mutants`) | met |
| cells | 19,000 per partition, 18,000 top | 26,139 and 41,420 (synthesis) | over the estimate |

## RTL freeze

The RTL is frozen from the commit that declares it in this file. After it, an
RTL change needs a reason from a report, a review or a failing test, and the
change and its reason are recorded in `runs/`.

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the reference
model's tests, the testbench through `signoff` at both levels (with mutants at
the top), code coverage with its limit, the four-state reset runs and their
self-test, the partition flow through detailed placement with its floorplan
and placement checks, `signoff run --early` at both levels, and the top's
synthesis, the bank order bench (`make bank-order`) and the bench of the SRAM
enables in scan shift (`make scan-enables`). It took 28.8 minutes on a clean
clone of commit 10682d5 on this machine (15 cores) with an empty home folder,
while layout runs shared the machine (18.4 minutes on an idle machine at
commit 2a9bba9).

Sign-off takes at most twelve runs of the top-level bench, those of
`design.json`. Further runs of the same bench (`BENCH_MORE_RUNS` in
`tests/sim.mk`) are made by coverage, and by `make bench-more` on their own.
A further run, or the bench of the SRAM enables, that fails passes its target
only while `signoff/pending` lists it (`bench-more:RUN`,
`scan-enables:workload`), and the row must go once the run passes.

`make signoff` builds both levels to GDS (partition views in between, the
partition's flow on 7 threads and the top's on 8, its detailed routing on
12, since results repeat only at a fixed count), runs
`signoff run` whole at each level, and then the project's own measurements
(`own-checks`: flat timing, clock insertion and skew, hold-buffer area, SLVT
share, utilization, channels, chains, M6 bands, and the `core_rst_n` bound,
which must take only the lane-clock captures at the partitions' pins and leave
their core-clock setup and hold timed), the scan shift simulation of
each level's netlist (every chain's length and contents, and every SRAM
enable pin at 0 on every scan_clk edge) and the reset runs. Each own check has a self-test that
must see a broken input fail (`own-checks-selftest`, `scan-shift-selftest`,
`reset-x-selftest`). `own-view-agreement` compares the top timed on the
partition's views with flat timing on the paths across the partition's pins
(self-test `own-view-agreement-selftest`). `make handoff HANDOFF_RUN=NAME` builds the hand-off package from the final
databases, the sign-off runs and the flat run: GDS, netlists, SPEF per
corner and databases in `build/handoff/layout`, and the text views (the
partition's LEF and Liberty per corner, constraints per level and mode, scan
chain maps, the partition's clock arrivals, hold reports per level, mode and
corner, and the manifest with checksums of every file) in
`build/handoff/handoff`, which `make handoff-copy` copies to `handoff/`.
The committed partition views are compared with the rebuilt ones by
sign-off (`[[rebuilt]]`). The top is signed off after two scripted ECO
rounds on its routed database, which `make signoff` runs (`make
bowral_fsc-eco2`): the first (`make bowral_fsc-eco`, flow variant `eco`)
repairs setup, slew and hold on sign-off's extraction and routes every net
again from its guides; the second (variant `eco2`, the database that
sign-off reads) repairs on a new extraction the slews and hold that the
first left once routed and moves port registers that stand too far from
their clock's mean arrival to a nearer leaf net, and routes only the nets it
changed. In each round a repair stage routes the nets that detailed routing
left with violations again (run notes, Fifth pass). `make signoff` runs every
part, whatever an earlier one gave, and ends with the list of the parts that
missed. Before detailed routing, the base flow and each ECO round move the
long runs of the clock nets on the wide rule to M6 and M7 in the guides
(`flow/bowral_fsc/wide_guides.tcl`). `make clock-paths` writes each clock's
path to its latest and earliest register, stage by stage with its wire by
layer, flat at SS (`scripts/clock_paths.tcl`, `scripts/clock_path_table.py`).
Stage targets: `frl_lane-synth`, `-place`, `-cts`,
`-route`, `-final`, `-views`, and the same for `bowral_fsc`; `pictures`.
Every result is built under `build/`. Detailed routing stops after a bounded
number of passes (`DRT_END_ITERATION`, `BOWRAL_FSC_DRT_END_ITERATION`), and
the violations it leaves are reported, not hidden.

Tools that the project needs, as installed on the build machine:
the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest (installed by
`.ci/run`).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface notes, implementation plan, integration notes, design review |
| `rtl/` | SystemVerilog: `lib/` wrappers, `lane/` the partition, `top/` the top, `models/` SRAM models for simulation |
| `model/` | reference model in Python with its tests |
| `tb/` | top-level testbench; `tests/cases/` holds expected data written by `tests/gen_cases.py`; `tests/scan/` and `tests/reset_x/` the scan shift and reset benches |
| `sdc/` | constraints per level and mode (`func`, `shift`) |
| `flow/` | flow settings and Tcl hooks per level |
| `scripts/` | own checks, coverage, scan shift driver and pictures |
| `signoff/` | sign-off configurations, locked limits and the open items in `signoff/pending` |
| `runs/` | run table and records |
| `handoff/` | hand-off views and reports of release 1.1 (top `fourth_pass` on `eco2`, partition `third_pass`), generated at commit 5a89793 by `make handoff HANDOFF_RUN=fourth_pass HANDOFF_LANE_RUN=third_pass` (`scripts/handoff.mk`), with their manifest |
