import argparse
import glob
import json
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent
BENCH = REPO / "tests" / "reset_x" / "reset_x_tb.sv"
LANE_WORDS = 4040
LANE_OFFSETS = (0, 17, 36, 55)  # bit offset of each lane's word boundary

sys.path.insert(0, str(REPO))
from model import frl  # noqa: E402

# Icarus 13 cannot elaborate these three modules (member-named assignment patterns and enum conditionals in
# packet_parse, functions returning unpacked arrays in the GF tables), so the run takes the Verilog that Yosys
# writes from the same source after elaboration, the reading that synthesis uses.
ICARUS_REPLACED = {
    "rtl/top/packet_parse.sv": "packet_parse",
    "rtl/lane/gf_inverse.sv": "gf_inverse",
    "rtl/lane/gf_log.sv": "gf_log",
}


class CheckError(Exception):
    pass


def run(command, log, timeout=600):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=timeout, cwd=REPO)
    log.write_text(result.stdout)
    return result


# SOURCES
def sources(folder):
    design = json.loads((REPO / "design.json").read_text())
    files = []
    for pattern in design["files"] + ["rtl/models/*.sv"]:
        matched = sorted(glob.glob(str(REPO / pattern)))
        if not matched:
            raise CheckError(f"design.json pattern {pattern} matches nothing")
        files += [Path(path).relative_to(REPO).as_posix() for path in matched]

    converted = folder / "rtl"
    converted.mkdir(parents=True, exist_ok=True)
    result = []
    for path in files:
        if path not in ICARUS_REPLACED:
            result.append(str(REPO / path))
            continue
        module = ICARUS_REPLACED[path]
        target = converted / f"{module}.v"
        if not target.is_file() or target.stat().st_mtime < (REPO / path).stat().st_mtime:
            script = f"read_slang {path} --top {module}; proc; opt_clean; write_verilog -noattr {target}"
            outcome = run(["yosys", "-q", "-p", script], converted / f"{module}.log")
            if outcome.returncode != 0 or not target.is_file():
                raise CheckError(f"yosys could not convert {path}, see {converted / module}.log")
        result.append(str(target))
    missing = set(ICARUS_REPLACED) - set(files)
    if missing:
        raise CheckError(f"replaced files not in design.json: {sorted(missing)}")
    return result


# IDLE LANES
# Super-blocks of GAP characters from the reference model, each lane at its own bit offset.
def idle_lanes(folder):
    path = folder / "idle_lanes.hex"
    words = []
    for lane, offset in enumerate(LANE_OFFSETS):
        lane_words = frl.add_offset(frl.encode_superblocks(frl.idle_chars(40), lane), offset)
        if len(lane_words) != LANE_WORDS:
            raise CheckError(f"lane {lane}: {len(lane_words)} idle words, the bench reads {LANE_WORDS}")
        words += lane_words
    path.write_text("".join(f"{word:018x}\n" for word in words))
    return path


def compile_bench(folder, files, name, defines):
    binary = folder / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(binary)]
    command += [f"-D{define}" for define in defines] + [str(BENCH)] + files
    outcome = run(command, folder / f"{name}_build.log")
    if outcome.returncode != 0:
        raise CheckError(f"iverilog failed for {name}, see {folder / name}_build.log")
    return binary


# RUNS
# Up to four simulations at a time, each a vvp process of its own.
def simulate(folder, runs):
    pending = list(runs)
    active = []
    results = {}
    while pending or active:
        while pending and len(active) < 4:
            name, binary, plusargs = pending.pop(0)
            log = open(folder / f"{name}.log", "w")
            process = subprocess.Popen(["vvp", "-n", str(binary)] + plusargs, stdout=log,
                                       stderr=subprocess.STDOUT, cwd=REPO)
            active.append((name, process, log, time.monotonic()))
        for entry in list(active):
            name, process, log, start = entry
            if process.poll() is None:
                if time.monotonic() - start > 600:
                    process.kill()
                continue
            log.close()
            output = (folder / f"{name}.log").read_text()
            results[name] = (process.returncode, output, time.monotonic() - start)
            active.remove(entry)
        time.sleep(0.2)
    return results


def unknown_lines(output):
    return re.findall(r"^FAIL ([\d.]+) ns, \S+ edge: (.+?) unknown", output, re.M)


def check_runs(arguments):
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    files = sources(folder)
    lanes = idle_lanes(folder)
    top = compile_bench(folder, files, "top", [])
    lane = compile_bench(folder, files, "lane", ["PARTITION"])
    print(f"build: {time.monotonic() - start:.1f} s")

    common = [f"+lanes={lanes}", f"+qualifiers={arguments.qualifiers}", f"+run_ns={arguments.run_ns}"]
    runs = [(f"{level}_{idle}", binary, common + [f"+idle={idle}"])
            for level, binary in (("top", top), ("lane", lane)) for idle in ("gap", "zero")]
    results = simulate(folder, runs)

    failed = []
    for name, (code, output, seconds) in results.items():
        summary = re.findall(r"RESET X (?:PASS|FAIL).*", output)
        print(f"{name}: {summary[0] if summary else 'no summary'} ({seconds:.1f} s)")
        lines = output.splitlines()
        shown = [line for line in lines if line.startswith("FAIL")][:5]
        shown += [line for line in lines if "known from" in line or "unknown at the end" in line
                  or line.startswith(("resets released", "lane_merge in MERGE")) or "edges checked" in line]
        print("\n".join(f"  {line}" for line in shown))
        assertions = [line for line in output.splitlines() if line.startswith("ERROR")]
        if assertions:
            print("\n".join(f"  design assertion: {line}" for line in assertions[:5]))
        if code != 0 or assertions or len(summary) != 1 or not summary[0].startswith("RESET X PASS"):
            failed.append(name)
    print(f"total: {time.monotonic() - start:.1f} s")
    if failed:
        raise CheckError(f"unknown control outputs or failed runs: {', '.join(failed)}")


# SELF-TEST
# Each bad input must fail, and fail for the reason it was made for.
def selftest(arguments):
    folder = Path(arguments.build) / "selftest"
    folder.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    files = sources(folder)
    lanes = idle_lanes(folder)
    top = compile_bench(folder, files, "top", [])
    lane = compile_bench(folder, files, "lane", ["PARTITION"])
    top_injected = compile_bench(folder, files, "top_inject", ["INJECT_X"])
    lane_injected = compile_bench(folder, files, "lane_inject", ["PARTITION", "INJECT_X"])

    common = [f"+lanes={lanes}", "+idle=gap", "+run_ns=6000"]
    runs = [
        ("top_no_sdi_reset", top, common + ["+skip_reset=sdi"]),
        ("lane_no_core_reset", lane, common + ["+skip_reset=core", "+qualifiers=valid"]),
        ("top_injected", top_injected, common),
        ("lane_injected", lane_injected, common + ["+qualifiers=valid"]),
    ]
    # An injected unknown must be the only one, inside its window, with the output known again after it.
    def injected(group):
        return lambda names, times, known: (set(names) == {group} and all(5000.0 <= t <= 5200.1 for t in times)
                                            and max(times) < known.get(group, -1.0) <= 5210.0)

    expected = {
        "top_no_sdi_reset": lambda names, times, known: names and all(name.startswith("sdi_data") for name in names),
        "lane_no_core_reset": lambda names, times, known: bool(names),
        "top_injected": injected("sdi_data_2"),
        "lane_injected": injected("rd_data while rd_valid"),
    }
    results = simulate(folder, runs)

    missed = []
    for name, (code, output, seconds) in results.items():
        found = unknown_lines(output)
        names = [group for _, group in found]
        times = [float(moment) for moment, _ in found]
        known = {group: float(moment) for group, moment in re.findall(r"^(.+): known from ([\d.]+) ns on", output, re.M)}
        failed = code != 0 and "RESET X FAIL" in output
        good = bool(failed and expected[name](names, times, known))
        print(f"{name}: {'caught' if good else 'NOT CAUGHT'}, {len(found)} unknown outputs shown, "
              f"groups {sorted(set(names))} ({seconds:.1f} s)")
        if not good:
            missed.append(name)
    print(f"total: {time.monotonic() - start:.1f} s")
    if missed:
        raise CheckError(f"bad inputs not caught: {', '.join(missed)}")
    print("RESET X SELFTEST PASS: reset never asserted and forced unknowns caught at both levels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--qualifiers", choices=("always", "valid"), default="always")
    run_parser.add_argument("--run-ns", type=float, default=10000.0)
    commands.add_parser("selftest")
    arguments = parser.parse_args()
    try:
        if arguments.command == "run":
            check_runs(arguments)
        else:
            selftest(arguments)
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
