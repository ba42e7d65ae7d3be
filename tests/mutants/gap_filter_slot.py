import argparse
import copy
import json
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent.parent
SOURCE = "rtl/top/gap_filter.sv"
GAP = 0xC3C3
DEPTH = 8

# Yosys keeps the unpacked array slot [4] as one 8-bit wire with element 0 in bits 7:6, so wire bits
# 1:0 are slot[3]. The mutant ties wire bit 0 to zero where slot[3] is compared with 0.
READ = ("read_slang --top gap_filter --ignore-timing --ignore-assertions {source}; proc; "
        "opt_expr -mux_undef -mux_bool; opt_clean; opt_reduce -fine; wreduce; "
        "opt_expr -mux_undef -mux_bool; opt_clean; wreduce; opt_clean; write_json {json}")
EQUIV = ("read_json {json}; memory; opt_clean; equiv_make gold gate equiv; hierarchy -top equiv; "
         "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status")
SEARCH = ("read_json {json}; memory; opt_clean; miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter; "
          "hierarchy -top miter; sat -prove-asserts -set-init-zero -seq {depth} -show-inputs -show-outputs miter")


class ProofError(Exception):
    pass


def yosys(script, log):
    result = subprocess.run(["yosys", "-p", script], cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=600)
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise ProofError(f"yosys failed, see {log}")
    return result.stdout


# MUTANT
def mutant_cell(module):
    slot = module["netnames"]["slot"]["bits"]
    cells = [name for name, cell in module["cells"].items()
             if cell["type"] == "$logic_not" and cell["connections"]["A"] == slot[0:2]]
    if len(cells) != 1:
        raise ProofError(f"expected one comparison of slot bits 1:0 with 0, found {len(cells)}")
    return cells[0]


def write_pair(design, gate, path):
    pair = copy.deepcopy(design)
    pair["modules"] = {"gold": design["modules"]["gap_filter"], "gate": gate}
    path.write_text(json.dumps(pair))


# VERDICT
def decide(pair, folder, name):
    log = yosys(EQUIV.format(json=pair), folder / f"{name}_equiv.log")
    match = re.search(r"Found (\d+) \$equiv cells.*?Of those cells (\d+) are proven and (\d+) are unproven", log, re.S)
    if match and match.group(3) == "0":
        return "equivalent", f"all {match.group(1)} outputs and next states proved equal for equal states"
    log = yosys(SEARCH.format(json=pair, depth=DEPTH), folder / f"{name}_search.log")
    if "SAT proof finished - model found: FAIL!" in log:
        return "different", trace(log)
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return "undecided", f"no difference within {DEPTH} cycles from zeros, and induction did not close"
    raise ProofError(f"no verdict in {folder / (name + '_search.log')}")


def trace(log):
    values = {}
    for cycle, signal, bits in re.findall(r"^\s+(\d+)\s+\\in_(\w+)\s+\S+\s+\S+\s+([01x]+)\s*$", log, re.M):
        values.setdefault(int(cycle), {})[signal] = bits.replace("x", "0")
    differs = [int(cycle) for cycle in re.findall(r"^\s+(\d+)\s+\\trigger\s+1\s+1\s+1\s*$", log, re.M)]
    first = min(differs) if differs else max(values) + 1
    lines = []
    for cycle in sorted(c for c in values if c < first):
        step = values[cycle]
        if step.get("in_valid") != "1" or step.get("rst_n") != "1" or step.get("flush", "0") != "0":
            continue
        data = int(step["in_data"], 2)
        ctrl = int(step["in_ctrl"], 2)
        chars = []
        for k in range(4):
            payload = (data >> (16 * k)) & 0xFFFF
            if ctrl >> k & 1:
                chars.append("GAP" if payload == GAP else f"control {payload:04X}")
            else:
                chars.append(f"data {payload:04X}")
        lines.append(f"cycle {cycle}: slice [{', '.join(chars)}]")
    lines.append(f"outputs differ in cycle {first}")
    return "; ".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--expect", choices=("equivalent", "different"), required=True)
    arguments = parser.parse_args()
    folder = (REPO / arguments.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        netlist = folder / "gap_filter.json"
        yosys(READ.format(source=SOURCE, json=netlist), folder / "read.log")
        design = json.loads(netlist.read_text())
        module = design["modules"]["gap_filter"]
        cell = mutant_cell(module)
        print(f"mutant: {cell} at {module['cells'][cell]['attributes'].get('src')}, pin A bit 0 (slot[3] bit 0) tied to 0")

        # The unmutated copy must come out equal, or the method proves nothing
        write_pair(design, copy.deepcopy(module), folder / "control.json")
        verdict, text = decide(folder / "control.json", folder, "control")
        print(f"control, unmutated copy: {verdict}: {text}")
        if verdict != "equivalent":
            raise ProofError("the unmutated copy is not proved equal to itself")

        gate = copy.deepcopy(module)
        gate["cells"][cell]["connections"]["A"][0] = "0"
        write_pair(design, gate, folder / "mutant.json")
        verdict, text = decide(folder / "mutant.json", folder, "mutant")
        print(f"mutant: {verdict}: {text}")
        if verdict != arguments.expect:
            raise ProofError(f"expected {arguments.expect}, found {verdict}")
    except ProofError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"MUTANT PROOF PASS: gap_filter slot[3] bit 0 stuck at 0 is {arguments.expect}")


if __name__ == "__main__":
    main()
