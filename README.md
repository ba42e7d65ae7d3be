# Bowral-FSC

Bowral-FSC converts an HDMI 2.1 FRL stream of 8K60 4:2:0 10-bit video into
quad-link 12G-SDI. Four FRL lanes of 72 bits at 166.67 MHz come in on the west
edge and four SDI links of 40 bits at 297 MHz leave on the east edge. The core
runs at 1.125 GHz in ASAP7. The lane partition `frl_lane` aligns, descrambles
and Reed-Solomon decodes one lane into a two-clock skew buffer, and is
hardened once and placed four times. The top `bowral_fsc` merges the lanes,
parses the stream, keeps five lines and a third in ten SRAMs, and formats the
four links with TRS, line numbers, CRCs, payload ID and a status packet.

![frl_lane after detailed placement, one colour per unit](runs/frl_lane_place.png)

The partition after detailed placement (run `trial_netlist`): lane side in the
west, the skew RAM in the middle with its pins facing west, the core side in
the east.

The design is **not signed off**. Both levels are placed at full size. Clock
trees, routing, GDS and the whole sign-off run are the next work.

## Targets and results

Figures are from the run records in `runs/` (runs `trial_netlist` and
`pacing_path`, on the commits that add those records), at the slow corner, before clock tree
synthesis, with ideal clocks and estimated wire parasitics. Every figure that
depends on an SRAM is an estimate, since the macros have only a typical view.

| target | limit | measured | state |
|---|---|---|---|
| setup, core_clk, partition | WNS >= 0 | +155.8 ps (placed, func) | met at placement |
| setup, core_clk, top | WNS >= 0 | -25.6 ps, one endpoint (placed, func; run `pacing_path`) | open, within 5% of the period |
| setup, lane_clk and sdi_clk | WNS >= 0 | +3,385 ps, +1,518 ps (top, placed) | met at placement |
| hold at SS, TT and FF, both modes | >= 0 | not measured (no clock tree) | open |
| hold buffers, partition and top | 8% and 10% of cell area | not measured | open |
| core_clk insertion, skew | 595 ps, 100 ps | no tree yet | open |
| lane_clk and sdi_clk insertion, skew | 350 ps, 80 ps | no tree yet | open |
| SLVT share | at most 32% of cells | 0% partition, 5.6% top (placed) | met at placement |
| partition utilization | 50% | 49.3% | met |
| top channels | at most 10 um | 5.18 um between partitions | met |
| static IR drop | 3% (0.8% partition, 2.2% top) | not run | open |
| scan chains | at most 250 flops | not stitched yet | open |
| line time (`bench_line_cycles`) | at most 4,167 core cycles | 3,688 | met |
| cells | 19,000 per partition, 18,000 top | 25,912 and 41,366 (synthesis) | over the estimate |
| mutants caught | 26 of 30, 14 of 20 | 22 of 30, control bar passed (run `mutants`) | open, in `signoff/pending` |

## Building and testing

The test command is

    make ci

which `.ci/run` calls after installing what it needs. It runs the reference
model's tests, the testbench through `signoff` at both levels (with mutants at
the top), the partition flow through detailed placement with its floorplan
and placement checks, `signoff run --early` at both levels, and the top's
synthesis. It takes about 20 minutes on 15 cores.

Other targets: `frl_lane-synth`, `frl_lane-place`, `frl_lane-views`,
`bowral_fsc-synth`, `bowral_fsc-place`, `frl_lane-check-floorplan`,
`bowral_fsc-check-floorplan` and `pictures`. Every result is built under
`build/`.

Tools that the project needs, as installed on the build machine:
the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang,
Verilator, KLayout, Python 3 with pytest (installed by `.ci/run`).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface notes, implementation plan, integration notes, design review |
| `rtl/` | SystemVerilog: `lib/` wrappers, `lane/` the partition, `top/` the top, `models/` SRAM models for simulation |
| `model/` | reference model in Python with its tests |
| `tb/` | top-level testbench; `tests/cases/` holds expected data written by `tests/gen_cases.py` |
| `sdc/` | constraints per level and mode (`func`, `shift`) |
| `flow/` | flow settings and Tcl hooks per level |
| `scripts/` | own checks and pictures |
| `signoff/` | sign-off configurations, locked limits and the open items in `signoff/pending` |
| `runs/` | run table and records |
