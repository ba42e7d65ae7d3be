import argparse
import glob
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = "rtl/models/*.sv"
PENDING = ("tb/pending", "signoff/pending")
RUN_SECONDS = 300
# Without optimization the build takes half the time, and a run about ten times as long.
QUICK_BUILD = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


class BenchError(Exception):
    pass


# OPEN ITEMS
def open_runs(key):
    """{run: reason} of the rows KEY:RUN in the project's list of open items."""
    rows = {}
    for name in PENDING:
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            continue
        with open(path) as source:
            for line in source:
                fields = line.split(None, 1)
                if not fields or fields[0].startswith("#"):
                    continue
                group, _, run = fields[0].partition(":")
                if group == key and run:
                    rows[run] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def verdict(key, results):
    """Failures that no row lists, and rows whose runs pass or are not made; prints the open ones."""
    rows = open_runs(key)
    problems = []
    for name, problem in results.items():
        if problem and name in rows:
            print("open %s: %s (listed in the open items as %s:%s)" % (name, problem, key, name))
        elif problem:
            problems.append("run %s %s" % (name, problem))
        elif name in rows:
            problems.append("run %s passes, so its open item %s:%s must go" % (name, key, name))
    for name in rows:
        if name not in results:
            problems.append("open item %s:%s names a run that is not made" % (key, name))
    return problems


# BUILD AND RUNS
def sources(design, extra):
    files = []
    for pattern in design["files"] + [MODELS]:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            raise BenchError("no file matches %s" % pattern)
        files += [os.path.relpath(name, ROOT) for name in matched]
    return files + design["bench"]["files"] + extra


def build(design, top, extra, out, jobs, quick):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "-j", str(jobs)]
    command += ["-MAKEFLAGS", QUICK_BUILD] if quick else []
    command += ["--Mdir", os.path.join(out, "obj"), "--top-module", top, "-o", "bench"]
    command += ["-I" + folder for folder in design["bench"]["inc"]] + sources(design, extra)
    log = os.path.join(out, "build.log")
    started = time.time()
    with open(log, "w") as output:
        if subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
            raise BenchError("the bench did not build, see %s" % os.path.relpath(log, ROOT))
    print("built %s in %.0f s" % (top, time.time() - started))
    return os.path.join(out, "obj", "bench")


def judge(log, code):
    with open(log, errors="replace") as source:
        lines = [line.rstrip("\n") for line in source]
    failures = [line.strip() for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    if failures:
        return "failed: " + failures[0], failures
    if not printed or printed[-1].strip() != "BENCH PASS":
        return "failed: the last line is not BENCH PASS", []
    if code != 0:
        return "failed: exit code %d" % code, []
    return None, []


def run_bench(binary, name, period, out):
    log = os.path.join(out, name + ".log")
    command = [binary, "+test=" + name, "+period_ns=%g" % period]
    started = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return "failed: no end after %d s" % RUN_SECONDS, [], RUN_SECONDS
    problem, failures = judge(log, code)
    return problem, failures, time.time() - started


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Runs of the top-level bench, or of a bench around it, on the RTL")
    parser.add_argument("runs", nargs="+", help="values of +test")
    parser.add_argument("--top", default=None, help="top module, by default that of design.json's bench")
    parser.add_argument("--files", nargs="*", default=[], help="bench files besides those of design.json")
    parser.add_argument("--key", required=True, help="open items KEY:RUN cover failing runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--quick-build", action="store_true", help="C++ without optimization, for short runs")
    options = parser.parse_args()

    try:
        with open(os.path.join(ROOT, "design.json")) as source:
            design = json.load(source)
        out = os.path.join(ROOT, options.out)
        os.makedirs(out, exist_ok=True)
        binary = build(design, options.top or design["bench"]["top"], options.files, out, options.jobs,
                       options.quick_build)
        period = design["clocks"][0]["period_ns"]
        results = {}
        for name in options.runs:
            problem, failures, seconds = run_bench(binary, name, period, out)
            print("run %-16s %5.1f s  %s" % (name, seconds, problem or "pass"))
            for line in failures[1:12]:
                print("    " + line)
            results[name] = problem
        problems = verdict(options.key, results)
    except BenchError as error:
        problems = [str(error)]
    for problem in problems:
        print("BENCH RUNS FAIL %s" % problem)
    if problems:
        return 1
    failing = sum(1 for problem in results.values() if problem)
    if failing:
        print("BENCH RUNS OPEN %d of %d runs fail, each listed in the open items" % (failing, len(results)))
    else:
        print("BENCH RUNS PASS %d runs" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
