import argparse
import collections
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "dff.v",
]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SCAN_FLOPS = REPO / "tests" / "scan" / "asap7_scan_flops.v"
FLOP_CHECK = REPO / "tests" / "scan" / "flop_check_tb.v"
BENCH = REPO / "tests" / "scan" / "scan_shift_tb.sv"
SRAM_MODELS = sorted((REPO / "rtl" / "models").glob("*.sv"))
FLAVORS = ("R", "L", "SL")

INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PRIMITIVE = re.compile(r"^`ifdef _udp_def_\w+\s*`else.*?^`endif", re.M | re.S)


class CheckError(Exception):
    pass


# NETLIST READING
def read_instances(netlist):
    text = netlist.read_text()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        yield master, name.strip(), dict(PIN.findall(body)), match


def read_chains(path):
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[4].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        index, count = int(fields[0]), int(fields[4])
        if index != len(chains) or fields[1] != f"scan_in[{index}]" or fields[2] != f"scan_out[{index}]":
            raise CheckError(f"{path}:{number}: chain {index} out of order or on other ports")
        chains.append(count)
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def count_scan_flops(netlist, chains, label):
    masters = collections.Counter(master for master, _, _, _ in read_instances(netlist))
    scan_flops = sum(n for master, n in masters.items() if master.startswith("SDFH"))
    print(f"{label}: {scan_flops} SDFH in {netlist.name}, {sum(chains)} in {len(chains)} chains")
    if scan_flops != sum(chains):
        raise CheckError(f"{label}: the netlist has {scan_flops} SDFH and the chain file {sum(chains)}")
    return masters


# CELL MODELS
# The kit's cell files are RVT only and define UDPs that Verilator cannot take, so each flavour is a copy
# with the UDPs cut and the suffix renamed; the SDFH models in the kit are UDPs and are replaced.
def write_cell_models(folder, pin_counts):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [CELL_MODELS / name for name in KIT_FILES] + [SCAN_FLOPS]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing cell model file {source}")
    base = "\n".join(PRIMITIVE.sub("", source.read_text()) for source in sources)
    defined = set()
    files = []
    for flavor in FLAVORS:
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", base)
        path = folder / f"cells_{flavor}.v"
        path.write_text(text)
        files.append(path)
        defined.update(MODULE.findall(text))
    for model in SRAM_MODELS:
        defined.update(MODULE.findall(model.read_text()))
    defined.add("frl_lane")

    # Physical cells have no pins, so an empty module stands for each.
    empty = set()
    missing = set()
    for master, counts in pin_counts.items():
        if master in defined:
            continue
        if any(counts):
            missing.add(master)
        else:
            empty.add(master)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(sorted(missing)))
    physical = folder / "physical_cells.v"
    physical.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(empty)))
    files.append(physical)
    print(f"cell models: {len(defined)} modules, {len(empty)} physical-only cells as empty modules")
    return files


def pin_usage(netlists):
    usage = collections.defaultdict(list)
    for netlist in netlists:
        for master, _, pins, _ in read_instances(netlist):
            usage[master].append(len(pins))
    return usage


# FLOP MODEL CHECK
# The replacement SDFH models and the DFFHQN models of dff.v run in Icarus against the kit's UDP models.
def check_flop_models(folder, scan_flops=SCAN_FLOPS):
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "flop_models.v"
    text = scan_flops.read_text() + (CELL_MODELS / "dff.v").read_text()
    models.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_MODEL", text))
    binary = folder / "flop_check.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), str(FLOP_CHECK), str(models),
         str(CELL_MODELS / KIT_SEQUENTIAL)], folder / "flop_check_build.log")
    output = run(["vvp", "-n", str(binary)], folder / "flop_check.log")
    if "FLOP CHECK PASS" not in output:
        raise CheckError(f"flop models differ from the kit, see {folder / 'flop_check.log'}")
    print(next(line for line in output.splitlines() if line.startswith("FLOP CHECK")))


# SHIFT RUN
VERILATOR_OPTIONS = ["--timing", "-j", "4", "-O1", "-fno-gate", "-CFLAGS", "-O0", "--output-split", "5000",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
                     "-Wno-SPECIFYIGN"]
PORT = re.compile(r"^ (input|output) (\[\d+:\d+\] )?(\w+);", re.M)


def run(command, log, timeout=900):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout or "")
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode} ({log}):\n{tail}")
    print(f"{log.stem}: {time.monotonic() - start:.1f} s")
    return result.stdout


# PARTITION LIBRARY
# The partition is verilated once into a library and linked wherever frl_lane is instantiated, so the top
# build does not convert the partition netlist four times. A thin frl_lane module forwards the ports.
def lane_library(netlist, models, folder):
    text = netlist.read_text()
    ports = PORT.findall(text)
    header = re.search(r"^module frl_lane \((.*?)\);", text, re.M | re.S)
    if header is None or len(ports) != len(header.group(1).split(",")):
        raise CheckError(f"{netlist}: frl_lane port list not understood")

    # Empty physical cells follow from the netlists, so they stay out of the key.
    digest = hashlib.sha256(text.encode())
    for path in models + SRAM_MODELS:
        if path.name != "physical_cells.v":
            digest.update(path.read_bytes())
    digest.update(" ".join(VERILATOR_OPTIONS).encode())
    key = digest.hexdigest()[:16]
    stamp = folder / "key"
    wrapper = folder / "frl_lane_shift.sv"
    library = folder / "libfrl_lane_shift.a"
    if stamp.is_file() and stamp.read_text() == key and wrapper.is_file() and library.is_file():
        print(f"partition library up to date in {folder}")
    else:
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        objects = folder / "obj"
        run(["verilator", "--cc", "--build", "--top-module", "frl_lane", "--Mdir", str(objects),
             "--lib-create", "frl_lane_shift", "-CFLAGS", "-fPIC"] + VERILATOR_OPTIONS
            + [str(netlist)] + [str(path) for path in models + SRAM_MODELS], folder / "library.log")
        shutil.move(objects / "frl_lane_shift.sv", wrapper)
        shutil.move(objects / "libfrl_lane_shift.a", library)
        shutil.rmtree(objects)
        stamp.write_text(key)

    adapter = folder / "frl_lane.v"
    names = [name for _, _, name in ports]
    adapter.write_text(
        f"module frl_lane ({', '.join(names)});\n"
        + "".join(f"  {direction} {width}{name};\n" for direction, width, name in ports)
        + f"  frl_lane_shift u_library ({', '.join(f'.{name}({name})' for name in names)});\n"
        + "endmodule\n")
    return [adapter, wrapper, library]


def shift(arguments):
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")

    chains = read_chains(Path(arguments.chains))
    count_scan_flops(netlist, chains, arguments.level)
    lengths = list(chains)
    if arguments.level == "top":
        lane_netlist = Path(arguments.lane_netlist)
        if not lane_netlist.is_file():
            raise CheckError(f"no partition netlist {lane_netlist}")
        lane_chains = read_chains(Path(arguments.lane_chains))
        count_scan_flops(lane_netlist, lane_chains, "frl_lane")
        partitions = sum(1 for master, _, _, _ in read_instances(netlist) if master == "frl_lane")
        if partitions != 4:
            raise CheckError(f"the top netlist has {partitions} frl_lane instances")
        lengths += lane_chains * partitions
        if len(lengths) != 84:
            raise CheckError(f"{len(lengths)} chains at the top, the ports carry 84")
        netlists = [netlist, lane_netlist]
    else:
        lane_netlist = netlist
        if len(lengths) != 12:
            raise CheckError(f"{len(lengths)} chains in the partition, the ports carry 12")
        netlists = [netlist]

    check_flop_models(folder / "flops")
    models = write_cell_models(folder / "cells", pin_usage(netlists))
    library = lane_library(lane_netlist, models, Path(arguments.library_root) / lane_netlist.stem)

    (folder / "scan_lengths.svh").write_text(
        f"localparam int CHAINS = {len(lengths)};\n"
        f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")

    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--top-module", "scan_shift_tb", "--Mdir", str(objects),
               "-o", "scan_shift"] + VERILATOR_OPTIONS + [f"-I{folder}", str(BENCH)]
    if arguments.level == "top":
        command += ["-DTOP_LEVEL", str(netlist)] + [str(path) for path in models + SRAM_MODELS]
    command += [str(path.resolve()) for path in library]
    run(command, folder / "verilator.log", timeout=arguments.timeout)

    start = time.monotonic()
    result = subprocess.run([str(objects / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    output = result.stdout
    (folder / "scan_shift.log").write_text(output)
    print(f"scan_shift: {time.monotonic() - start:.1f} s, exit code {result.returncode}")
    shutil.rmtree(objects)
    failing = [line for line in output.splitlines() if line.startswith("FAIL")]
    if failing:
        print("\n".join(failing))
    summary = [line for line in output.splitlines() if line.startswith("SCAN SHIFT")]
    if result.returncode != 0:
        raise CheckError(f"shift run failed: {summary[0] if summary else 'no summary'}, see {folder / 'scan_shift.log'}")
    if summary != [f"SCAN SHIFT PASS: {len(lengths)} chains, {sum(lengths)} flops, "
                   f"{max(lengths) + 64 + 256 + 1} cycles shifted"]:
        raise CheckError(f"shift run did not pass, see {folder / 'scan_shift.log'}")
    print(summary[0])


# BROKEN COPY
# Two faults in two chains: one flop takes the scan input of the flop before it, so that chain is one flop
# short but still returns its pattern, and the scan input of a flop in another chain is tied low.
def trace_chains(flops):
    by_output = {pins["QN"].strip(): name for name, pins, _ in flops}
    feeder = {name: by_output.get(pins["SI"].strip()) for name, pins, _ in flops}
    head = {}
    for name in feeder:
        first = name
        visited = {name}
        while feeder[first] is not None and feeder[first] not in visited:
            first = feeder[first]
            visited.add(first)
        head[name] = first
    return feeder, head


def break_netlist(netlist, broken):
    text = netlist.read_text()
    flops = [(name, pins, match) for master, name, pins, match in read_instances(netlist)
             if master.startswith("SDFH") and "SI" in pins and "QN" in pins]
    feeder, head = trace_chains(flops)
    by_name = {name: (pins, match) for name, pins, match in flops}
    middle = flops[len(flops) // 2:] + flops[:len(flops) // 2]
    fed = [name for name, _, _ in middle if feeder[name] is not None]
    if not fed:
        raise CheckError("no scan flop fed by another scan flop")
    bypassed = fed[0]
    cut = next((name for name in fed if head[name] != head[bypassed]), None)
    if cut is None:
        raise CheckError("all scan flops are in one chain")

    edits = []
    pins, match = by_name[bypassed]
    previous = by_name[feeder[bypassed]][0]["SI"]
    edits.append((match, pins["SI"], previous))
    print(f"{bypassed}: SI moved from {pins['SI'].strip()} to {previous.strip()}, bypassing {feeder[bypassed]}")
    pins, match = by_name[cut]
    edits.append((match, pins["SI"], "1'b0"))
    print(f"{cut}: SI cut from {pins['SI'].strip()} and tied low")

    for match, old, new in sorted(edits, key=lambda edit: -edit[0].start()):
        instance = match.group(0)
        changed = instance.replace(f".SI({old})", f".SI({new})")
        if changed == instance:
            raise CheckError("SI connection not rewritten")
        text = text[:match.start()] + changed + text[match.end():]
    broken.write_text(text)


def selftest(arguments):
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    caught = []

    wrong_flops = folder / "wrong_scan_flops.v"
    wrong_flops.write_text(SCAN_FLOPS.read_text().replace("SE ? SI : D", "SE ? D : SI"))
    try:
        check_flop_models(folder / "flops", wrong_flops)
        print("NOT CAUGHT: SDFH model with SE inverted")
    except CheckError as error:
        print(f"caught: SDFH model with SE inverted ({error})")
        caught.append("flops")

    broken = folder / "frl_lane_broken.v"
    break_netlist(Path(arguments.netlist), broken)
    arguments.netlist = str(broken)
    arguments.build = str(folder / "shift")
    arguments.level = "lane"
    try:
        shift(arguments)
        print("NOT CAUGHT: broken chains passed")
    except CheckError as error:
        print(f"shift run: {error}")
        log = (folder / "shift" / "scan_shift.log")
        failures = [line for line in log.read_text().splitlines() if line.startswith("FAIL")] if log.is_file() else []
        short = [line for line in failures if re.search(r"measured (\d+) flops, scan_chains.txt gives", line)]
        open_chain = [line for line in failures if "never returns its pattern" in line]
        if len(failures) == 2 and len(short) == 1 and len(open_chain) == 1:
            measured, listed = map(int, re.findall(r"(\d+) flops", short[0]) + re.findall(r"gives (\d+)", short[0]))
            if measured == listed - 1:
                caught.append("chains")
    if caught != ["flops", "chains"]:
        raise CheckError(f"self-test: caught only {caught or 'nothing'}")
    print("SCAN SHIFT SELFTEST PASS: wrong flop model, bypassed flop and cut chain all caught")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("run", "selftest"):
        sub = commands.add_parser(command)
        sub.add_argument("--level", choices=("lane", "top"), default="lane")
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--chains", required=True)
        sub.add_argument("--lane-netlist")
        sub.add_argument("--lane-chains")
        sub.add_argument("--build", required=True)
        sub.add_argument("--library-root", required=True)
        sub.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    try:
        if arguments.command == "run":
            shift(arguments)
        else:
            selftest(arguments)
    except CheckError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
