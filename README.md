# Bowral-FSC

Bowral-FSC converts an HDMI 2.1 FRL stream of 8K60 4:2:0 10-bit video into
quad-link 12G-SDI. Four FRL lanes of 72 bits at 166.67 MHz come in on the west
edge and four SDI links of 40 bits at 297 MHz leave on the east edge. The core
runs at 1.125 GHz in ASAP7. The lane partition `frl_lane` aligns, descrambles
and Reed-Solomon decodes one lane into a two-clock skew buffer, and is
hardened once and placed four times. The top `bowral_fsc` merges the lanes,
parses the stream, keeps five lines and a third in ten SRAMs, and formats the
four links with TRS, line numbers, CRCs, payload ID and a status packet.

**Release 1.4** is built from commit 0076b3e: `signoff run --release` gives
`SIGNOFF PASS` at both levels, and flat timing across the hierarchy is met
in both modes at SS, TT and FF. The design is **not signed off as a whole**,
because two of the project's own checks still miss: `core_clk` skew is
100.3 ps at SS against 100 ps (one register, the latest, takes it over); and the
layout breaks the design rule manual's spacing rules at short edges, which
sign-off's deck cannot report, at via pads on M1 and M3 (50,775 gaps in the
top's GDS, partitions included). Each stands in `signoff/pending` with its
figure and cause, and the release note (`doc/release.rst`) lists what was
signed off. The hand-off package of the release is in `handoff/`.

![bowral_fsc after routing, M2 to M9](runs/bowral_fsc_final.png)

The top of run `eleventh_pass` after routing and its three ECO rounds (database
`eco3`, routing layers M2 and up): the four partitions stacked in the west,
the ten line store SRAMs in two rows in the middle, the four link FIFOs and
the SDI formatters in the east.

## Targets and results

Figures of release 1.4 (records in `runs/`): the top of `eleventh_pass`
(database `eco3`) and the partition of `seventh_pass`. Timing is sign-off's,
at SS, TT and FF with parasitics extracted from the layout; the clock,
hold-buffer, SLVT, channel and chain figures are the own checks' (`make
own-checks`), flat across the hierarchy where named. Every figure that
depends on an SRAM is an estimate, since the macros have only a typical view.

| target | limit | measured | state |
|---|---|---|---|
| setup and hold, partition, func and shift, SS TT FF | >= 0 | setup +129.4 ps, hold +16.4 ps (`seventh_pass`, release run) | met |
| setup and hold, top, func and shift, SS TT FF | >= 0 | setup +30.0 ps, hold +4.7 ps (`eleventh_pass`, `eco3`, release run) | met |
| flat timing across the hierarchy | >= 0 | func setup +30.0 ps (SS); hold +29.0, +17.2 and +4.7 ps (SS, TT, FF); shift hold +5.1 ps (FF) | met |
| view against flat slack on boundary paths | within 5 ps | within 2.6 ps on every path into and out of the partitions at SS, TT and FF (out: 2.6, 1.8 and 2.1 ps; in: 1.9, 1.5 and 1.2 ps) | met |
| partition outline | 2:1, at most 8,300 um2 | 127.008 x 63.36 um, 8,047 um2 | met |
| top outline | at most 108,000 um2 | 378.0 x 285.12 um, 107,775 um2 | met |
| hold buffers | 8% partition, 10% top | 6.66% and 6.47% of standard-cell area | met |
| core_clk insertion, skew | 595 ps, 100 ps | flat: registers up to 515.5 ps at SS; skew 100.3, 93.5 and 94.2 ps (SS, TT, FF) | skew open at SS |
| lane_clk insertion, skew | 350 ps, 80 ps | flat at SS: up to 265.8, 281.8, 311.2 and 347.8 ps (lanes 0 to 3), skew 26.9 ps | met |
| sdi_clk insertion, skew | 350 ps, 80 ps | flat at SS: registers 283.7 to 309.8 ps, skew 26.0 ps | met |
| SRAM clock lead | reported | -28.0 to 68.0 ps (core), 38.8 to 93.4 ps (SDI); skew RAM 75.0 ps (write) and 31.3 ps (read) | reported |
| SLVT share | at most 32% of cells | 0.32% partition, 6.61% top | met |
| partition utilization | 50% (51% allowed) | 50.81% at GDS | met |
| top channels | at most 10 um | widest 9.504 um | met |
| scan chains | at most 250 flops, one tree each | 84 chains, each in one tree | met |
| scan shift simulation | every chain returns its pattern, SRAM enables 0 | 12 chains (partition), 84 chains and 17,567 flops (top), every SRAM enable at 0 on every `scan_clk` edge, final netlists | met |
| four-state reset | no control output unknown | both levels, 10 us after reset | met |
| detailed routing, DRC, LVS | no violation | 0 at both levels (router; sign-off, whose drc reads a sample of the die's windows); every supply via's cuts within its metal (flow) | met |
| spacing at short edges (design rule manual M1-M3 S.2-S.5, M8-M9 S.2-S.3) | no gap under its limit | partition 8,569 gaps (7,747 on M1, 822 on M3); top 50,775 (44,798 on M1, 5,977 on M3), partitions included, down to 18 nm, at via pads on M1 and M3 (`make own-short-edge-gaps`) | open |
| static IR drop | 0.8% partition, 2.2% top | partition passes; top 1.37% VDD, 1.41% VSS | met |
| slew | 320 ps data, 60 ps clock | met at both levels | met |
| line time (`bench_line_cycles`) | at most 4,167 core cycles | 3,744 | met |
| coverage | 90% lines and branches | 99.1% and 96.4% (sign-off) | met |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | met |
| cells | 19,000 per partition, 18,000 top | 26,142 and 43,480 (synthesis) | over the estimate |

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the reference
model's tests, the testbench through `signoff` at both levels (with mutants at
the top), code coverage with its limit, the four-state reset runs and their
self-test, the partition flow through detailed placement with its floorplan
and placement checks, `signoff run --early` at both levels, the top's
synthesis, the bank order bench (`make bank-order`) and the bench of the SRAM
enables in scan shift (`make scan-enables`).

`make signoff` builds both levels to GDS (the partition's flow on 7 threads,
the top's on 8 with detailed routing on 12, since results repeat only at a
fixed count), with the partition's views in between and the top's three
scripted ECO rounds after routing (`make bowral_fsc-eco3`). It then runs
`signoff run` at each level, the project's own checks (`own-checks`: flat
timing, clock insertion and skew, hold-buffer area, SLVT share, utilization,
channels, chains, M6 bands, view agreement, the `core_rst_n` bound and the
spacing at short edges), the
scan shift simulation of each level's netlist (every chain, and every SRAM
enable at 0 through shift) and the reset runs, every part whatever an
earlier one gave, and ends with the list of the parts that missed. Each own
check has a self-test that must see a broken input fail. `make handoff
HANDOFF_RUN=NAME` builds the hand-off package (GDS, netlists, SPEF per
corner, the partition's LEF and Liberty per corner, constraints per level and
mode, chain maps, clock arrivals, hold reports and a manifest), and `make
handoff-copy` copies its text views to `handoff/`. Stage targets:
`frl_lane-synth`, `-place`, `-cts`, `-route`, `-final`, `-views`, the same
for `bowral_fsc`, and `pictures`. Every result is built under `build/`.

Further runs of the top-level bench (`make bench-more`) and the bench of the
SRAM enables are held to their targets; one that fails passes only while
`signoff/pending` lists it, and the row must go once it passes. Items that
stay open are in `signoff/pending`.

Tools that the project needs, as installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest (installed by
`.ci/run`). Sign-off's drc runs the flow's KLayout deck, which
cannot report the design rule manual's spacing rules at short edges; the own
check `make own-short-edge-gaps` (KLayout's Python module) stands in for
them, as the `tool:` row `short_edge_gaps` of `signoff/pending` records.

## Releases

- **Release 1.4**, commit 0076b3e: release 1.3 with a third ECO round on the
  top (`eco3`), which buffers the partition outputs that drive more than the
  10 fF their views are written for; view and flat slack now agree within
  5 ps.
- **Release 1.3**, commit e0fd769: release 1.2's design and partition, with the
  top laid out again in `eleventh_pass`, its power grid without a via whose
  cuts stood outside its metal.
- **Release 1.2**, commit 300e756: the partition of `seventh_pass` and the
  top of `tenth_pass` (`eco2`), with the RTL changes after the freeze and the
  redesigned clock trees. Release note: `doc/release.rst`.
- **Release 1.1**, commit 5a89793: the partition of `third_pass` and the top
  of `fourth_pass` (`eco2`). Its ECO stages, which the current flow no longer
  uses, stay in `flow/release_1_1` and run at commit 5a89793 only; neither
  `make` nor CI calls them.
- **Release 1.0**, commit 1b456f6: release 1.1's partition and the top of
  `fourth_pass` on `eco_flat`.

## RTL freeze

The RTL is frozen from the commit that declares it in this file. After it, an
RTL change needs a reason from a report, a review or a failing test, and the
change and its reason are recorded in `runs/rtl_changes.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface notes, implementation plan, integration notes, design review, release notes |
| `rtl/` | SystemVerilog: `lib/` wrappers, `lane/` the partition, `top/` the top, `models/` SRAM models for simulation |
| `model/` | reference model in Python with its tests |
| `tb/` | top-level testbench; `tests/cases/` holds expected data written by `tests/gen_cases.py`; `tests/scan/` and `tests/reset_x/` the scan shift and reset benches |
| `sdc/` | constraints per level and mode (`func`, `shift`) |
| `flow/` | flow settings and Tcl hooks per level; `flow/release_1_1` the ECO stages of release 1.1, which run at commit 5a89793 only |
| `scripts/` | own checks, coverage, scan shift driver, hand-off and pictures |
| `signoff/` | sign-off configurations, locked limits and the open items in `signoff/pending` |
| `runs/` | run table, run records, sign-off record and pictures |
| `handoff/` | hand-off views and reports of release 1.4 (top `eleventh_pass` on `eco3`, partition `seventh_pass`), generated by `make handoff HANDOFF_RUN=eleventh_pass HANDOFF_LANE_RUN=seventh_pass` (`scripts/handoff.mk`), with their manifest |
