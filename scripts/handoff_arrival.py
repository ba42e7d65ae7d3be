import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


def fail(message):
    print(f"ERROR  {message}")
    sys.exit(2)


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def signoff_figures(folder):
    report = json.loads(read(Path(folder) / "report.json"))
    clocks = report.get("checks", {}).get("clocks", {}).get("figures", {})
    if not clocks:
        fail(f"{folder}/report.json has no clock figures")
    return report.get("verdict", "none"), {name: figure["value"] for name, figure in clocks.items()}


def arrival(figures, folder, clock, mode, corner):
    name = f"clock_arrival_{clock}_{mode}_{corner}_ns"
    if name not in figures:
        fail(f"{folder}/report.json has no figure {name}")
    return 1000.0 * figures[name]


def sdc_value(path, name):
    found = re.search(rf"^set {name}\s+([0-9.]+)", read(path), re.M)
    if not found:
        fail(f"{path} sets no {name}")
    return float(found.group(1))


def pin_arrivals(flat, mode, corner):
    log = Path(flat) / f"timing.{mode}.{corner}.log"
    values = {}
    for line in read(log).splitlines():
        found = re.match(rf"^FIGURE\s+{mode}\.{corner}\.(u_lane\d)\.(\w+)_pin_arrival_ps\s+(\S+)", line)
        if found:
            values[(found.group(1), found.group(2))] = float(found.group(3))
    for lane in LANES:
        for pin in ("core_clk", "lane_clk"):
            if (lane, pin) not in values:
                fail(f"{log} gives no arrival at {lane}/{pin}")
    return values


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows]


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--lane-signoff", required=True)
parser.add_argument("--top-signoff", required=True)
parser.add_argument("--flat", required=True)
parser.add_argument("--lane-func-sdc", default="sdc/frl_lane.func.sdc")
parser.add_argument("--lane-shift-sdc", default="sdc/frl_lane.shift.sdc")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lane_verdict, lane = signoff_figures(args.lane_signoff)
top_verdict, top = signoff_figures(args.top_signoff)
lane_lateness = sdc_value(args.lane_func_sdc, "lane_pin_arrival")
shift_lane = sdc_value(args.lane_shift_sdc, "lane_pin_arrival")
shift_core = sdc_value(args.lane_shift_sdc, "core_pin_arrival")
pins = {(mode, corner): pin_arrivals(args.flat, mode, corner) for mode in ("func", "shift") for corner in CORNERS}


def measured(mode, corner, pin):
    return [f"{pins[(mode, corner)][(lane, pin)]:.1f}" for lane in LANES]


lines = [
    "Clock arrival at the partition's clock pins",
    f"Run {args.run}. Times in ps from the clock's port at the top. Targets come from the partition's",
    f"constraints and both levels' sign-off runs (frl_lane {lane_verdict}, bowral_fsc {top_verdict}); the pins'",
    "arrivals are the flat run's, at the first load inside each copy.",
    "",
    "func, core_clk",
    "The partition's core-side budgets count from the mean arrival of its own core registers, and the top's from",
    "the mean of its own, so the two means must meet: the top brings core_clk to the pin at its registers' mean",
    "less the partition's own mean insertion.",
    "",
]
rows = []
for corner in CORNERS:
    top_mean = arrival(top, args.top_signoff, "core_clk", "func", corner)
    lane_mean = arrival(lane, args.lane_signoff, "core_clk", "func", corner)
    rows.append([corner, f"{top_mean:.1f}", f"{lane_mean:.1f}", f"{top_mean - lane_mean:.1f}",
                 *measured("func", corner, "core_clk")])
lines += table(["corner", "top mean", "partition mean", "target", *LANES], rows)

lines += [
    "",
    "func, lane_clk",
    f"The partition's frl_data hold allows the lane clock at its pin up to {lane_lateness:.0f} ps after the lane clock",
    "at the top's port, with the lane word brought from the top's pins by wire and buffers only. Its own",
    "insertion behind the pin is given for reference.",
    "",
]
rows = []
for corner in CORNERS:
    lane_mean = arrival(lane, args.lane_signoff, "lane_clk", "func", corner)
    rows.append([corner, f"{lane_lateness:.0f}", f"{lane_mean:.1f}", *measured("func", corner, "lane_clk")])
lines += table(["corner", "at most", "partition mean", *LANES], rows)

lines += [
    "",
    "shift, both pins",
    f"scan_clk reaches both pins through the top's clock muxes. The partition's shift constraints state {shift_core:.0f} ps",
    f"at core_clk and {shift_lane:.0f} ps at lane_clk as source latency (means at SS), and its hold between its two",
    "trees is closed for that difference; the flat run times the copies as built.",
    "",
]
rows = []
for corner in CORNERS:
    core = measured("shift", corner, "core_clk")
    lane_pins = measured("shift", corner, "lane_clk")
    difference = [f"{float(l) - float(c):.1f}" for l, c in zip(lane_pins, core)]
    rows.append([corner, "core_clk", f"{shift_core:.0f}", *core])
    rows.append([corner, "lane_clk", f"{shift_lane:.0f}", *lane_pins])
    rows.append([corner, "lane-core", f"{shift_lane - shift_core:.0f}", *difference])
lines += table(["corner", "pin", "stated", *LANES], rows)

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
partial = out.with_name(out.name + ".partial")
partial.write_text("\n".join(lines) + "\n")
partial.replace(out)
print("\n".join(lines))
