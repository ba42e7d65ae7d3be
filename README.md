# Bowral-FSC

Bowral-FSC converts an HDMI 2.1 FRL stream of 8K60 4:2:0 10-bit video into
quad-link 12G-SDI. Four FRL lanes of 72 bits at 166.67 MHz come in on the west
edge and four SDI links of 40 bits at 297 MHz leave on the east edge. The core
runs at 1.125 GHz in ASAP7. The lane partition `frl_lane` aligns, descrambles
and Reed-Solomon decodes one lane into a two-clock skew buffer, and is
hardened once and placed four times. The top `bowral_fsc` merges the lanes,
parses the stream, keeps five lines and a third in ten SRAMs, and formats the
four links with TRS, line numbers, CRCs, payload ID and a status packet.

![frl_lane after routing, M2 to M9](runs/frl_lane_final.png)

The partition after routing (run `first_pass`, routing layers M2 and up): the
lane side in the west, the skew RAM in the middle with M6 over it in the
partition's own bands, the core side in the east. The dense corner at the
west edge is where the frl_data delay cells crowd and where the detailed
routing left its violations.

The design is **not signed off**. The partition has a routed database and
GDS, and its whole sign-off run fails on routing violations and the checks
that follow from them; the top has its scan chains and clock trees, and its
routing is the open work. The RTL is frozen (below).

## Targets and results

Figures name the run that made them (records in `runs/`); `first_pass` is the
current one. Timing is sign-off's, at SS, TT and FF with parasitics extracted
from the layout, unless a stage is named. Every figure that depends on an
SRAM is an estimate, since the macros have only a typical view.

| target | limit | measured | state |
|---|---|---|---|
| setup and hold, partition, func and shift, SS TT FF | >= 0 | all 36 slack items pass; setup +141.5 ps | met (`first_pass`) |
| setup and hold, top | >= 0 | after the tree: setup -19.4 ps, hold +14.2 ps (flow, two corners); after global routing 392 setup and 1,757 hold misses before repair, worst -319.0 and -178.2 ps | open |
| hold buffers | 8% partition, 10% top | 6.63% and 6.61% of standard-cell area | met so far (top before routing) |
| core_clk insertion, skew | 595 ps, 100 ps | top tree leaves 488 to 588 ps at SS with placement parasitics (run `clock_trees`); partition 86 to 119 ps (its final view, SS) | not yet measured flat |
| lane_clk and sdi_clk insertion, skew | 350 ps, 80 ps | SDI leaves 383 to 467 ps at SS (run `clock_trees`); lane 44 to 225 ps at the top plus 130 to 171 ps inside | SDI over; not yet measured flat |
| SLVT share | at most 32% of cells | 0.28% partition, 5.88% top | met |
| partition utilization | 50% (51% allowed) | 49.93% at GDS | met |
| top channels | at most 10 um | widest 9.504 um | met |
| scan chains | at most 250 flops, one tree each | 84 chains, longest 217; top chain 26 spans a cloned clock mux | open (top) |
| scan shift simulation | every chain returns its pattern | 12 chains (routed partition), 84 (top after the tree) | met |
| four-state reset | no control output unknown | both levels, 10 us after reset | met |
| detailed routing | no violation | partition 1,086 after six passes; top not routed | open |
| static IR drop | 0.8% partition, 2.2% top | partition passes (run `first_pass`) | top open |
| line time (`bench_line_cycles`) | at most 4,167 core cycles | 3,688 | met |
| coverage | 90% lines and branches | 99.4% and 96.7% | met |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 16 of 20 (run `mutants`) | open, in `signoff/pending` |
| cells | 19,000 per partition, 18,000 top | 25,912 and 41,366 (synthesis) | over the estimate |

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
synthesis. It takes about 25 minutes on 15 cores.

`make signoff` builds both levels to GDS (partition views in between), runs
`signoff run` whole at each level, and then the project's own measurements
(`own-checks`: flat timing, clock insertion and skew, hold-buffer area, SLVT
share, utilization, channels, chains, M6 bands), the scan shift simulation of
each level's netlist and the reset runs. Each own check has a self-test that
must see a broken input fail (`own-checks-selftest`, `scan-shift-selftest`,
`reset-x-selftest`). Stage targets: `frl_lane-synth`, `-place`, `-cts`,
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
