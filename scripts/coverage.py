import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

from bench_runs import verdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MEASURED = ("rtl/lib/", "rtl/lane/", "rtl/top/")
MODELS = "rtl/models/*.sv"
EXCLUSIONS = os.path.join("scripts", "coverage_exclusions.txt")
RUN_SECONDS = 120

# Verilator's line coverage gives statement blocks (type line, comment block) and decision arms:
# if and else as type branch, the arms of an else-if chain and case items as type line, and the
# two sides of ?: as cond_then and cond_else.
ARMS = ("if", "else", "elsif", "case", "cond_then", "cond_else")


class CoverageError(Exception):
    pass


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


# EXCLUSIONS
def read_exclusions(path):
    entries = []
    with open(os.path.join(ROOT, path)) as source:
        for number, text in enumerate(source, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split("|")]
            if len(fields) != 4 or not all(fields):
                raise CoverageError("%s:%d: expected 'file | first line | last line | reason'" % (path, number))
            entries.append((number, *fields))
    return entries


def resolve_exclusion(path, number, file, first, last):
    try:
        with open(os.path.join(ROOT, file)) as source:
            lines = source.read().split("\n")
    except OSError:
        raise CoverageError("%s:%d: no file %s" % (path, number, file))
    starts = [k for k, line in enumerate(lines) if first in line]
    if len(starts) != 1:
        raise CoverageError("%s:%d: '%s' found %d times in %s, not once" % (path, number, first, len(starts), file))
    start = starts[0]
    for end in range(start, len(lines)):
        if last in lines[end]:
            return start + 1, end + 1
    raise CoverageError("%s:%d: no '%s' after line %d of %s" % (path, number, last, start + 1, file))


def write_exclusions(out):
    ranges = []
    config = os.path.join(out, "exclude.vlt")
    with open(config, "w") as vlt:
        vlt.write("`verilator_config\n")
        for number, file, first, last, reason in read_exclusions(EXCLUSIONS):
            start, end = resolve_exclusion(EXCLUSIONS, number, file, first, last)
            vlt.write("// %s\n" % reason)
            vlt.write('coverage_off -file "*%s" -lines %d-%d\n' % (file, start, end))
            print("exclude %s lines %d-%d: %s" % (file, start, end, reason))
            ranges.append((file, start, end))
    return config, ranges


def check_excluded(points, ranges):
    for point in points:
        for file, start, end in ranges:
            if point["f"] == file and start <= int(point["l"]) <= end:
                raise CoverageError("%s:%s still has a coverage point inside an exclusion" % (file, point["l"]))


# BUILD AND RUNS
def design_sources(design):
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            raise CoverageError("design.json: no file matches %s" % pattern)
        files += [os.path.relpath(name, ROOT) for name in matched]
    files += [os.path.relpath(name, ROOT) for name in sorted(glob.glob(os.path.join(ROOT, MODELS)))]
    return files


def build(design, out, jobs, config):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--coverage-line", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ZERODLY", "-j", str(jobs), "--top-module", bench["top"], "-Mdir", os.path.join(out, "obj"),
               "-o", "bench", config]
    command += ["-I" + include for include in bench["inc"] + design["inc"]]
    command += design_sources(design) + bench["files"]
    log = os.path.join(out, "build.log")
    started = time.time()
    if run(command, log) != 0:
        raise CoverageError("bench build failed, see %s" % log)
    print("built the bench in %.0f s" % (time.time() - started))
    return os.path.join(out, "obj", "bench")


def run_name(plusargs):
    return "_".join(word.split("=", 1)[-1].lstrip("+") for word in plusargs.split())


def bench_passed(log):
    with open(log, errors="replace") as source:
        lines = [line.rstrip("\n") for line in source]
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            return "failed: " + line.strip()
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "failed: the last line is not BENCH PASS"
    return None


def run_bench(binary, plusargs, period, out):
    name = run_name(plusargs)
    data = os.path.join(out, name + ".dat")
    log = os.path.join(out, name + ".log")
    if os.path.exists(data):
        os.remove(data)
    command = [binary] + plusargs.split() + ["+period_ns=%g" % period, "+verilator+coverage+file+" + data]
    started = time.time()
    try:
        code = run(command, log, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return name, "failed: no end after %d s" % RUN_SECONDS, data, RUN_SECONDS
    seconds = time.time() - started
    problem = bench_passed(log)
    if problem is None and code != 0:
        problem = "failed: exit code %d" % code
    if problem is None and (not os.path.exists(data) or os.path.getsize(data) == 0):
        problem = "failed: no coverage file"
    return name, problem, data, seconds


# COVERAGE DATA
def read_points(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        raise CoverageError("coverage file %s is missing or empty" % path)
    points = []
    with open(path, errors="replace") as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                raise CoverageError("%s:%d: unreadable coverage line" % (path, number))
            fields = {}
            for part in match.group(1).split("\x01"):
                if "\x02" in part:
                    key, value = part.split("\x02", 1)
                    fields[key] = value
            if not {"f", "l", "t", "page"} <= set(fields):
                raise CoverageError("%s:%d: coverage point without file, line or type" % (path, number))
            fields["count"] = int(match.group(2))
            points.append(fields)
    if not points:
        raise CoverageError("coverage file %s holds no coverage point" % path)
    return points


def span_lines(span):
    for part in span.split(","):
        if "-" in part:
            first, last = part.split("-")
            yield from range(int(first), int(last) + 1)
        elif part:
            yield int(part)


def summarize(points):
    files = {}
    for point in points:
        name = point["f"]
        if not name.startswith(MEASURED):
            continue
        if point["t"] not in ("line", "branch"):
            raise CoverageError("coverage point of type %s in %s: only line coverage is expected" % (point["t"], name))
        record = files.setdefault(name, {"lines": {}, "arms": [], "missed": []})
        hit = point["count"] > 0
        for line in span_lines(point.get("S", "")):
            record["lines"][line] = record["lines"].get(line, False) or hit
        arm = point["t"] == "branch" or point.get("o", "") in ARMS
        if arm:
            record["arms"].append(hit)
        if not hit:
            record["missed"].append((int(point["l"]), point.get("o", ""), point.get("S", ""), arm))
    if not files:
        raise CoverageError("no coverage point in %s" % ", ".join(MEASURED))
    return files


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def report(files, out, worst):
    rows = []
    for name, record in files.items():
        lines = len(record["lines"])
        lines_hit = sum(record["lines"].values())
        arms = len(record["arms"])
        arms_hit = sum(record["arms"])
        rows.append((name, lines_hit, lines, arms_hit, arms))
    lines_hit = sum(row[1] for row in rows)
    lines = sum(row[2] for row in rows)
    arms_hit = sum(row[3] for row in rows)
    arms = sum(row[4] for row in rows)

    rows.sort(key=lambda row: (min(percent(row[1], row[2]), percent(row[3], row[4])), row[0]))
    print("least covered files:")
    print("  %-34s %18s %18s" % ("file", "lines", "branches"))
    for name, line_hit, line_total, arm_hit, arm_total in rows[:worst]:
        print("  %-34s %6d/%-4d %5.1f%% %6d/%-4d %5.1f%%" % (name, line_hit, line_total, percent(line_hit, line_total),
                                                            arm_hit, arm_total, percent(arm_hit, arm_total)))

    with open(os.path.join(out, "uncovered.txt"), "w") as listing:
        for name in sorted(files):
            for line, kind, span, arm in sorted(files[name]["missed"]):
                listing.write("%s:%d %s %s%s\n" % (name, line, "branch" if arm else "line", kind,
                                                   " (lines %s)" % span if span else ""))
    return lines_hit, lines, arms_hit, arms


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the RTL over all bench runs")
    parser.add_argument("--out", default="build/coverage")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--line-limit", type=float, default=90.0, help="percent")
    parser.add_argument("--branch-limit", type=float, default=90.0, help="percent")
    parser.add_argument("--worst", type=int, default=8, help="files listed")
    parser.add_argument("--data", nargs="+", help="score these coverage files instead of building and running")
    parser.add_argument("--runs", nargs="+", help="plusargs of the runs, instead of those of design.json")
    parser.add_argument("--more-runs", nargs="*", default=[], help="plusargs of runs made besides those")
    options = parser.parse_args()

    out = os.path.join(ROOT, options.out)
    failed = []
    more = {}
    try:
        ranges = []
        if options.data:
            os.makedirs(out, exist_ok=True)
            inputs = [os.path.abspath(name) for name in options.data]
        else:
            with open(os.path.join(ROOT, "design.json")) as source:
                design = json.load(source)
            if os.path.isdir(out):
                shutil.rmtree(out)
            os.makedirs(out)
            config, ranges = write_exclusions(out)
            binary = build(design, out, options.jobs, config)
            period = design["clocks"][0]["period_ns"]
            runs = (options.runs or design["bench"]["plusargs"]) + options.more_runs
            more = {run_name(plusargs): None for plusargs in options.more_runs}
            inputs = []
            with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
                for name, problem, data, seconds in pool.map(lambda p: run_bench(binary, p, period, out), runs):
                    print("run %-10s %5.1f s  %s" % (name, seconds, problem or "pass"))
                    if name in more:
                        more[name] = problem
                    elif problem:
                        failed.append(name)
                    if os.path.exists(data) and os.path.getsize(data) > 0:
                        inputs.append(data)
            if len(inputs) < len(runs):
                raise CoverageError("%d of %d runs left no coverage file" % (len(runs) - len(inputs), len(runs)))

        for name in inputs:
            read_points(name)
        merged = os.path.join(out, "merged.dat")
        if run(["verilator_coverage", "--write", merged] + inputs, os.path.join(out, "merge.log")) != 0:
            raise CoverageError("verilator_coverage could not merge the coverage files")
        run(["verilator_coverage", "--annotate", os.path.join(out, "annotated"), merged],
            os.path.join(out, "annotate.log"))
        points = read_points(merged)
        check_excluded(points, ranges)
        lines_hit, lines, arms_hit, arms = report(summarize(points), out, options.worst)
    except CoverageError as error:
        print("COVERAGE FAIL %s" % error)
        return 1

    line_share = percent(lines_hit, lines)
    arm_share = percent(arms_hit, arms)
    print("lines    %5d of %5d  %5.1f%%  (limit %g%%)" % (lines_hit, lines, line_share, options.line_limit))
    print("branches %5d of %5d  %5.1f%%  (limit %g%%)" % (arms_hit, arms, arm_share, options.branch_limit))
    print("not reached: %s" % os.path.relpath(os.path.join(out, "uncovered.txt"), ROOT))
    below = []
    if failed:
        below.append("%d runs failed: %s" % (len(failed), ", ".join(failed)))
    if more:
        below += verdict("bench-more", more)
    if line_share < options.line_limit:
        below.append("lines %.1f%% below %g%%" % (line_share, options.line_limit))
    if arm_share < options.branch_limit:
        below.append("branches %.1f%% below %g%%" % (arm_share, options.branch_limit))
    if below:
        print("COVERAGE FAIL %s" % ", ".join(below))
        return 1
    opened = sum(1 for problem in more.values() if problem)
    print("COVERAGE PASS" + (", with %d further runs failing as listed in the open items" % opened if opened else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
