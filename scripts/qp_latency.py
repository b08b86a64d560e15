#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOUND = 12
TOP = "cabac_enc_tb"
CHECKED = re.compile(r"^NOTE controller QP latencies checked: (\d+), largest (\d+) cycles, bound (\d+)$", re.M)
ROW_ENDS = re.compile(r"^NOTE controller row ends: (\d+), not timed: (\d+) without a later QP, (\d+) before the next "
                      r"complexity, (\d+) other$", re.M)

parser = argparse.ArgumentParser(description="Latency from a row's bit count at the rate controller to the next QP "
                                             "on qp_*, measured by the testbench's controller probes on the RTL.")
parser.add_argument("--design", required=True, help="design file with the RTL, the runs and the clock")
parser.add_argument("--work", required=True)
parser.add_argument("--tests", help="comma-separated runs of the testbench (default: every run of the design file)")
parser.add_argument("--bound", type=int, help="judge against a lower bound in the testbench, to see the check fail")
args = parser.parse_args()

with open(os.path.join(ROOT, args.design)) as handle:
    design = json.load(handle)
# A run's entry may carry more plusargs than +test= (a patched copy's +cases=), which go with it.
run_words = {}
for entry in design["bench"]["plusargs"]:
    words = entry.split()
    tests = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
    if len(tests) == 1:
        run_words[tests[0]] = [word for word in words if not word.startswith("+test=")]
all_tests = list(run_words)
period_ns = float(design["clocks"][0]["period_ns"])

work = os.path.join(ROOT, args.work)
os.makedirs(work, exist_ok=True)

# FILE LIST
# The RTL instantiates a few kit cells, so their models are written beside the list.
sources = [os.path.join(ROOT, path) for path in design["files"]]
missing = [path for path in sources if not os.path.exists(path)]
if missing:
    sys.exit("qp_latency: RTL files missing: %s" % " ".join(missing))
cells = os.path.join(work, "cells.v")
if subprocess.run([sys.executable, "scripts/cell_models.py", *sources, "--out", cells], cwd=ROOT).returncode:
    sys.exit("qp_latency: no cell models for the RTL")
file_list = os.path.join(work, "qp_latency.f")
with open(file_list, "w") as handle:
    handle.write("\n".join(["+define+CABAC_CONTROLLER_PROBES",
                            *["+define+%s=%s" % item for item in (design.get("defines") or {}).items()], *sources,
                            *sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv"))), cells,
                            *[os.path.join(ROOT, path) for path in design["bench"]["files"]]]) + "\n")

# RUNS
plusargs = ["+period_ns=%g" % period_ns] + ([] if args.bound is None else ["+qp_controller_bound=%d" % args.bound])
rows = []
failed = False
for test in (args.tests or ",".join(all_tests)).split(","):
    log = os.path.join(work, test + ".log")
    status = subprocess.run(["tools/simulate.sh", file_list, TOP, log, "+test=" + test, *run_words.get(test, []),
                             *plusargs], cwd=ROOT).returncode
    with open(log) as handle:
        text = handle.read()
    errors = re.findall(r"^ERROR.*$", text, re.M)
    checked = CHECKED.findall(text)
    ends = ROW_ENDS.findall(text)
    problems = []
    if status != 0 or errors or not re.search(r"^BENCH PASS$", text, re.M):
        problems.append("run failed (exit %d, %d error lines)" % (status, len(errors)))
    if not checked or not ends:
        problems.append("no controller summary")
        count = largest = row_ends = None
    else:
        count, largest, _ = (int(value) for value in checked[-1])
        row_ends = int(ends[-1][0])
        if row_ends == 0:
            problems.append("no row end reached the controller")
        if count == 0:
            problems.append("no latency checked")
        if largest > BOUND:
            problems.append("%d cycles is above the specification's %d" % (largest, BOUND))
    failed = failed or bool(problems)
    rows.append((test, row_ends, count, largest, "; ".join(problems) or "pass", os.path.relpath(log, ROOT)))
    for line in errors[:5]:
        print("    %s: %s" % (test, line))

# REPORT
def shown(value):
    return "-" if value is None else str(value)


print("%-13s %9s %7s %8s  %s" % ("run", "row ends", "timed", "largest", "result"))
for test, row_ends, count, largest, result, log in rows:
    print("%-13s %9s %7s %8s  %s (%s)" % (test, shown(row_ends), shown(count), shown(largest), result, log))
overall = max((largest for _, _, _, largest, _, _ in rows if largest is not None), default=None)
print("QP LATENCY %s (largest %s cycles at the rate controller, bound %d)" % ("FAIL" if failed else "PASS",
                                                                              shown(overall), BOUND))
sys.exit(1 if failed else 0)
