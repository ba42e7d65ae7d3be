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
SRAM_ENABLES = {
    "fakeram7_256x256": ("ce_in", "we_in"),
    "fakeregfile_128x64": ("wen_in", "ren_in"),
    "fakeregfile_32x46": ("wen_in", "ren_in"),
}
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


# SRAM MACROS
# Instances are found by master name. The raw count of lines opening with a master name guards against an
# instance that the instance pattern does not parse.
def check_sram_models():
    modules = {}
    for model in SRAM_MODELS:
        text = model.read_text()
        for name in MODULE.findall(text):
            modules[name] = text
    if set(modules) != set(SRAM_ENABLES):
        raise CheckError(f"SRAM models {', '.join(sorted(modules))} and enable pins of "
                         f"{', '.join(sorted(SRAM_ENABLES))} differ")
    for master, pins in SRAM_ENABLES.items():
        for pin in pins:
            if not re.search(rf"^\s*input\b[^;,]*\b{pin}\b", modules[master], re.M):
                raise CheckError(f"model {master} has no input {pin}")


def find_srams(netlist, label):
    check_sram_models()
    listed = len(re.findall(rf"^\s*(?:{'|'.join(SRAM_ENABLES)})\s", netlist.read_text(), re.M))
    srams = []
    for master, name, pins, _ in read_instances(netlist):
        if master not in SRAM_ENABLES:
            continue
        for pin in SRAM_ENABLES[master]:
            if not pins.get(pin, "").strip():
                raise CheckError(f"{label}: {pin} of {name} is not connected")
        srams.append((name, master))
    if len(srams) != listed:
        raise CheckError(f"{label}: {listed} lines open an SRAM instance in {netlist.name}, {len(srams)} parsed")
    if not srams:
        raise CheckError(f"{label}: no SRAM macro in {netlist.name}")
    masters = collections.Counter(master for _, master in srams)
    pins = sum(len(SRAM_ENABLES[master]) for _, master in srams)
    print(f"{label}: {plural(len(srams), 'SRAM macro')} in {netlist.name} "
          f"({', '.join(f'{n} {master}' for master, n in sorted(masters.items()))}), {pins} enable pins")
    return [(name, pin) for name, master in srams for pin in SRAM_ENABLES[master]]


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def reference(name):
    return f"{name} " if name.startswith("\\") else name


def readable(name):
    return name[1:] if name.startswith("\\") else name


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
# The library hides the partition's hierarchy from the bench, so a shell around the netlist hands the SRAM
# enable pins out on an extra library port, and the thin frl_lane keeps them on the wire sram_enable.
def lane_library(netlist, models, folder, enables):
    text = netlist.read_text()
    ports = PORT.findall(text)
    header = re.search(r"^module frl_lane \((.*?)\);", text, re.M | re.S)
    if header is None or len(ports) != len(header.group(1).split(",")):
        raise CheckError(f"{netlist}: frl_lane port list not understood")
    names = [name for _, _, name in ports]
    declarations = "".join(f"  {direction} {width}{name};\n" for direction, width, name in ports)
    connections = ", ".join(f".{name}({name})" for name in names)

    shell_text = (
        f"module frl_lane_shell ({', '.join(names)}, sram_enable);\n"
        + declarations
        + f"  output [{len(enables) - 1}:0] sram_enable;\n"
        + f"  frl_lane u_lane ({connections});\n"
        + "".join(f"  assign sram_enable[{k}] = u_lane.{reference(name)}.{pin};\n"
                  for k, (name, pin) in enumerate(enables))
        + "endmodule\n")

    # Empty physical cells follow from the netlists, so they stay out of the key.
    digest = hashlib.sha256(text.encode())
    digest.update(shell_text.encode())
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
        shell = folder / "frl_lane_shell.v"
        shell.write_text(shell_text)
        objects = folder / "obj"
        run(["verilator", "--cc", "--build", "--top-module", "frl_lane_shell", "--Mdir", str(objects),
             "--lib-create", "frl_lane_shift", "-CFLAGS", "-fPIC"] + VERILATOR_OPTIONS
            + [str(netlist), str(shell)] + [str(path) for path in models + SRAM_MODELS], folder / "library.log")
        shutil.move(objects / "frl_lane_shift.sv", wrapper)
        shutil.move(objects / "libfrl_lane_shift.a", library)
        shutil.rmtree(objects)
        stamp.write_text(key)

    adapter = folder / "frl_lane.v"
    adapter.write_text(
        f"module frl_lane ({', '.join(names)});\n"
        + declarations
        + f"  wire [{len(enables) - 1}:0] sram_enable;\n"
        + f"  frl_lane_shift u_library ({connections}, .sram_enable(sram_enable));\n"
        + "endmodule\n")
    return [adapter, wrapper, library]


def write_enable_watch(path, watched, macros):
    path.write_text(
        f"localparam int SRAMS = {macros};\n"
        f"localparam int ENABLES = {len(watched)};\n"
        f"localparam string ENABLE_NAME [ENABLES] = '{{\n"
        + ",\n".join(f'  "{label}"' for _, label in watched)
        + "\n};\n"
        f"wire [ENABLES-1:0] sram_enable;\n"
        + "".join(f"assign sram_enable[{k}] = {source};\n" for k, (source, _) in enumerate(watched)))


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
        partitions = [name for master, name, _, _ in read_instances(netlist) if master == "frl_lane"]
        if len(partitions) != 4:
            raise CheckError(f"the top netlist has {len(partitions)} frl_lane instances")
        lengths += lane_chains * len(partitions)
        if len(lengths) != 84:
            raise CheckError(f"{len(lengths)} chains at the top, the ports carry 84")
        netlists = [netlist, lane_netlist]
    else:
        lane_netlist = netlist
        partitions = []
        if len(lengths) != 12:
            raise CheckError(f"{len(lengths)} chains in the partition, the ports carry 12")
        netlists = [netlist]

    # Enable pins watched
    lane_enables = find_srams(lane_netlist, "frl_lane" if arguments.level == "top" else arguments.level)
    lane_macros = len({name for name, _ in lane_enables})
    if arguments.level == "top":
        top_enables = find_srams(netlist, "top")
        watched = [(f"dut.{reference(name)}.{pin}", f"{readable(name)} {pin}") for name, pin in top_enables]
        for lane in partitions:
            watched += [(f"dut.{reference(lane)}.sram_enable[{k}]", f"{readable(lane)}.{readable(name)} {pin}")
                        for k, (name, pin) in enumerate(lane_enables)]
        macros = len({name for name, _ in top_enables}) + lane_macros * len(partitions)
    else:
        watched = [(f"dut.sram_enable[{k}]", f"{readable(name)} {pin}") for k, (name, pin) in enumerate(lane_enables)]
        macros = lane_macros

    check_flop_models(folder / "flops")
    models = write_cell_models(folder / "cells", pin_usage(netlists))
    library = lane_library(lane_netlist, models, Path(arguments.library_root) / lane_netlist.stem, lane_enables)

    (folder / "scan_lengths.svh").write_text(
        f"localparam int CHAINS = {len(lengths)};\n"
        f"localparam int EXPECTED_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    write_enable_watch(folder / "sram_enables.svh", watched, macros)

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
    cycles = max(lengths) + 64 + 256 + 1
    if summary != [f"SCAN SHIFT PASS: {len(lengths)} chains, {sum(lengths)} flops, {cycles} cycles shifted, "
                   f"{plural(len(watched), 'enable pin')} of {plural(macros, 'SRAM macro')} "
                   f"at 0 on all {2 * cycles - 1} scan_clk edges"]:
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


# In a second copy, with its chains whole, the first enable pin of the first SRAM macro is tied high.
def tie_enable_high(netlist, broken):
    text = netlist.read_text()
    for master, name, pins, match in read_instances(netlist):
        if master not in SRAM_ENABLES:
            continue
        pin = SRAM_ENABLES[master][0]
        instance = match.group(0)
        changed = instance.replace(f".{pin}({pins[pin]})", f".{pin}(1'b1)")
        if changed == instance:
            raise CheckError(f"{pin} connection of {name} not rewritten")
        broken.write_text(text[:match.start()] + changed + text[match.end():])
        print(f"{name}: {pin} moved from {pins[pin].strip()} to 1'b1")
        return f"{readable(name)} {pin}"
    raise CheckError(f"no SRAM macro in {netlist.name}")


def shift_failures(folder):
    log = folder / "scan_shift.log"
    return [line for line in log.read_text().splitlines() if line.startswith("FAIL")] if log.is_file() else []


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

    netlist = Path(arguments.netlist)
    broken = folder / "frl_lane_broken.v"
    break_netlist(netlist, broken)
    arguments.netlist = str(broken)
    arguments.build = str(folder / "shift")
    arguments.level = "lane"
    try:
        shift(arguments)
        print("NOT CAUGHT: broken chains passed")
    except CheckError as error:
        print(f"shift run: {error}")
        failures = shift_failures(folder / "shift")
        short = [line for line in failures if re.search(r"measured (\d+) flops, scan_chains.txt gives", line)]
        open_chain = [line for line in failures if "never returns its pattern" in line]
        if len(failures) == 2 and len(short) == 1 and len(open_chain) == 1:
            measured, listed = map(int, re.findall(r"(\d+) flops", short[0]) + re.findall(r"gives (\d+)", short[0]))
            if measured == listed - 1:
                caught.append("chains")

    # The tied pin must fail alone, at every edge from the first.
    enable_high = folder / "frl_lane_enable_high.v"
    tied = tie_enable_high(netlist, enable_high)
    arguments.netlist = str(enable_high)
    arguments.build = str(folder / "enable")
    try:
        shift(arguments)
        print("NOT CAUGHT: SRAM enable tied high passed")
    except CheckError as error:
        print(f"shift run: {error}")
        failures = shift_failures(folder / "enable")
        pattern = (rf"FAIL SRAM enable {re.escape(tied)}: not 0 at (\d+) of (\d+) scan_clk edges, "
                   r"first at the rising edge of cycle 0$")
        found = re.match(pattern, failures[0]) if len(failures) == 1 else None
        if found and found.group(1) == found.group(2):
            caught.append("enable")

    if caught != ["flops", "chains", "enable"]:
        raise CheckError(f"self-test: caught only {caught or 'nothing'}")
    print("SCAN SHIFT SELFTEST PASS: wrong flop model, bypassed flop, cut chain and SRAM enable tied high all caught")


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
