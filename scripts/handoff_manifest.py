import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

LEVELS = {"frl_lane": "the partition frl_lane", "bowral_fsc": "the top bowral_fsc"}
SLOW_FAST = {"SS": "SS (the flow's slow corner)", "TT": "TT (typical)", "FF": "FF (the flow's fast corner)"}

# (pattern, what it is, which run made it)
KINDS = [
    (r"handoff/frl_lane\.lef", "LEF abstract of {partition}, its M6 obstruction drawn band by band",
     "frl_lane flow, views from the final database"),
    (r"handoff/frl_lane\.(?P<corner>SS|TT|FF)\.lib", "Liberty timing view of {partition} at {flow_corner}",
     "frl_lane flow, views from the final database"),
    (r"handoff/(?P<level>\w+)\.scan_chains\.csv",
     "scan chain map of {level}: each chain's ports, clock tree, length and flops in shift order",
     "scan chain check on the final database"),
    (r"handoff/(?P<level>\w+)\.(?P<mode>func|shift)\.sdc",
     "constraints of {level} in {mode} as its sign-off reads them, every exception with its reason, "
     "with sign-off's reference registers at each corner and propagated clocks",
     "sign-off run of {name}"),
    (r"handoff/frl_lane\.clock_arrival\.txt",
     "clock arrival that the top must give the partition's core_clk and lane_clk pins in func and shift",
     "sign-off runs of both levels and the flat run"),
    (r"handoff/hold/(?P<level>frl_lane|bowral_fsc)\.(?P<mode>func|shift)\.(?P<corner>SS|TT|FF)\.rpt",
     "hold of {level} alone in {mode} at {corner}: summary, slack histogram, hold buffers of both levels, worst paths",
     "sign-off run of {name}"),
    (r"handoff/hold/flat\.(?P<mode>func|shift)\.(?P<corner>SS|TT|FF)\.rpt",
     "hold across the hierarchy in {mode} at {corner}: summary by level, slack histogram, hold buffers, worst paths",
     "flat run of the own checks"),
    (r"layout/frl_lane\.gds", "layout of {partition}, GDS", "frl_lane flow, final stage"),
    (r"layout/bowral_fsc\.gds",
     "layout of {top}, GDS with the partition's layout merged into its four copies; the fake memories are empty cells",
     "bowral_fsc flow, final stage"),
    (r"layout/(?P<level>\w+)\.v", "final netlist of {level}, scan flops stitched", "{name} flow, final stage"),
    (r"layout/(?P<level>\w+)\.odb", "final database of {level}", "{name} flow, final stage"),
    (r"layout/(?P<level>\w+)\.(?P<corner>SS|TT|FF)\.spef",
     "parasitics of {level} for {corner}, extracted from the final database with {rules}",
     "extraction of the final database"),
]


def fail(message):
    print(f"ERROR  {message}")
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--lane-run", help="run of the partition's own files, when it is not the top's")
parser.add_argument("--package", required=True)
parser.add_argument("--manifest", required=True)
parser.add_argument("--rules", nargs="*", default=[], help="CORNER=FILE for each corner's extraction rules")
args = parser.parse_args()

package = Path(args.package)
manifest = Path(args.manifest)
rules = dict(entry.split("=", 1) for entry in args.rules)
files = sorted(path for folder in ("handoff", "layout") for path in (package / folder).rglob("*")
               if path.is_file() and path != manifest and not path.name.endswith(".partial"))
if not files:
    fail(f"{package} holds no package")

rows = []
for path in files:
    name = path.relative_to(package).as_posix()
    for pattern, what, run in KINDS:
        found = re.fullmatch(pattern, name)
        if found:
            break
    else:
        fail(f"{name} is no part of the package")
    fields = found.groupdict()
    level = fields.get("level", "frl_lane" if "frl_lane" in name else "bowral_fsc")
    corner = fields.get("corner", "")
    if "{rules}" in what and corner not in rules:
        fail(f"no extraction rules named for {corner}")
    values = {"partition": LEVELS["frl_lane"], "top": LEVELS["bowral_fsc"], "level": LEVELS.get(level, level),
              "name": level, "corner": corner, "flow_corner": SLOW_FAST.get(corner, corner), "mode": fields.get("mode", ""),
              "rules": Path(rules.get(corner, "")).name}
    # The partition's own files come from its own run; the clock arrival and the flat reports need both levels.
    own_lane_file = re.match(r"(handoff|layout)/(hold/)?frl_lane\.", name) and "clock_arrival" not in name
    run_name = args.lane_run if args.lane_run and own_lane_file else args.run
    rows.append([name, what.format(**values), f"{run_name}, {run.format(**values)}", sha256(path)])

partial = manifest.with_name(manifest.name + ".partial")
with partial.open("w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(["file", "what", "run", "sha256"])
    writer.writerows(rows)
partial.replace(manifest)
print(f"handoff_manifest: {len(rows)} files in {manifest}")
