#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

from layout_db import (PLATFORM_DIR, ROOT, bench_files, bench_period, liberty_files, logged_period, newest_stage,
                       run_layout_script, spef_file, write_netlist)

LIMIT_PCT = 15.0

# Release 1.3's recovery targets at 850 MHz, each at least 5% under release 1.1's figures (14.53%, 12.25 mW,
# 1.78 mW), and the 1.0 GHz grade's ratio target. They are printed beside the specification's limit and do not
# decide the exit status.
TARGETS = {1.176: (("idle-to-full ratio", "%", 12.0), ("workload standard-cell power", "mW", 11.64),
                   ("idle standard-cell power", "mW", 1.40)),
           1.0: (("idle-to-full ratio", "%", 12.0),)}
WINDOWS = (("workload", "workload_start_ns", "workload_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))
SCOPE = "power_activity_tb/bench/dut"

parser = argparse.ArgumentParser(description="Idle-to-full standard-cell power ratio from netlist activity of the "
                                             "testbench's workload and idle runs, at the typical corner.")
parser.add_argument("--results", required=True, help="flow results folder with the databases")
parser.add_argument("--views", required=True, help="folder of the run-time SRAM views")
parser.add_argument("--design", required=True, help="design file whose first clock period the testbench runs at")
parser.add_argument("--work", required=True)
args = parser.parse_args()
period_ns = bench_period(args.design)
if period_ns not in TARGETS:
    sys.exit("power_ratio: no targets for a %g ns clock" % period_ns)

work = os.path.join(ROOT, args.work)
os.makedirs(work, exist_ok=True)

# NETLIST
# Until the clock tree is built, the placed netlist stands in. Its figures lack the power of the tree's buffers,
# so such a run never passes.
stage, odb = newest_stage(args.results)
clock_tree = stage != "3_place"
spef = spef_file(args.results, stage, odb)
liberty = liberty_files("typical", args.views)
netlist = write_netlist(odb, os.path.join(work, stage + ".v"))
cells = os.path.join(work, "cells.v")
if subprocess.run([sys.executable, "scripts/cell_models.py", netlist, "--out", cells], cwd=ROOT).returncode:
    sys.exit("power_ratio: no cell models for %s" % netlist)
file_list = os.path.join(work, "power_activity.f")
with open(file_list, "w") as handle:
    handle.write("\n".join([netlist, *sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv"))), cells,
                            *bench_files(args.design),
                            os.path.join(ROOT, "tests/power_activity_tb.sv")]) + "\n")


def last_time(vcd):
    """Timescale in ps and the last time stamp of a VCD file."""
    with open(vcd, "rb") as handle:
        head = handle.read(1 << 16).decode(errors="replace")
        handle.seek(max(0, os.path.getsize(vcd) - (1 << 20)))
        tail = handle.read().decode(errors="replace")
    scale = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end", head)
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not scale or not stamps:
        sys.exit("power_ratio: no timescale or time stamp in %s" % vcd)
    unit = {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[scale.group(2)]
    return int(scale.group(1)) * unit, int(stamps[-1])


# WINDOWS
results = {}
for test, start_name, end_name in WINDOWS:
    vcd = os.path.join(work, test + ".vcd")
    log = os.path.join(work, test + ".log")
    report = os.path.join(work, test + "_power.txt")
    for old in (vcd, report):
        if os.path.exists(old):
            os.remove(old)
    status = subprocess.run(["tools/simulate.sh", file_list, "power_activity_tb", log, "+test=" + test,
                             "+vcd=" + vcd, "+period_ns=%g" % period_ns], cwd=ROOT).returncode
    with open(log) as handle:
        text = handle.read()
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    if status != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit("power_ratio: the %s run failed on %s (exit %d), see %s" % (test, netlist, status, log))
    if logged_period(text) != round(period_ns, 3):
        sys.exit("power_ratio: the %s run printed a core_clk period of %s ns, not %g, see %s"
                 % (test, logged_period(text), period_ns, log))
    if start_name not in figures or end_name not in figures:
        sys.exit("power_ratio: the %s run printed no %s and %s" % (test, start_name, end_name))
    start_ns, end_ns = float(figures[start_name]), float(figures[end_name])
    step_ps, dump_end = last_time(vcd)
    begin, end = round(start_ns * 1000 / step_ps), round(end_ns * 1000 / step_ps)
    if not 0 <= begin < end <= dump_end:
        sys.exit("power_ratio: window %d to %d outside the dump of %s, which ends at %d" % (begin, end, vcd, dump_end))

    run_layout_script(os.path.join(ROOT, "scripts/power_window.tcl"), os.path.join(work, test + "_power.log"),
                      LIBERTY_FILES=" ".join(liberty), ODB_FILE=odb, CLOCK_TREE=int(clock_tree), SPEF_FILE=spef,
                      PLATFORM_DIR=PLATFORM_DIR, VCD_FILE=vcd, VCD_SCOPE=SCOPE, WINDOW_BEGIN=begin, WINDOW_END=end,
                      POWER_REPORT=report)
    rows = {}
    with open(report) as handle:
        for line in handle:
            name, *values = line.split()
            rows[name] = [float(value) for value in values]
    annotated, unannotated = rows["annotated"][0], rows["unannotated"][0]
    if annotated == 0 or unannotated > 0.05 * (annotated + unannotated):
        sys.exit("power_ratio: %d of %d pins without activity in the %s window" % (unannotated,
                                                                                 annotated + unannotated, test))
    cell_power = rows["total"][3] - rows["macro"][3] - rows["pad"][3]
    results[test] = (start_ns, end_ns, cell_power, rows)

# REPORT
ratio = 100.0 * results["idle"][2] / results["workload"][2]
lines = ["Idle-to-full standard-cell power at the typical corner (TT, 0.7 V, 25 C)",
         "Netlist: %s, written from %s" % (os.path.relpath(netlist, ROOT), os.path.relpath(odb, ROOT)),
         "Activity: %s of the testbench runs test=workload and test=idle on that netlist, four-state, top-level nets"
         % " and ".join(os.path.relpath(os.path.join(work, test + ".vcd"), ROOT) for test, _, _ in WINDOWS),
         "Parasitics: %s" % (os.path.relpath(spef, ROOT) if spef else "estimated from placement"),
         "Clock: core_clk at %g ns, from %s" % (period_ns, args.design),
         "",
         "%-9s %12s %12s %10s %10s %10s %10s %10s" % ("window", "from ns", "to ns", "seq mW", "comb mW", "clock mW",
                                                       "cells mW", "macros mW")]
for test, (start_ns, end_ns, cell_power, rows) in results.items():
    lines.append("%-9s %12.3f %12.3f %10.4f %10.4f %10.4f %10.4f %10.4f" % (
        test, start_ns, end_ns, rows["sequential"][3] * 1e3, rows["combinational"][3] * 1e3,
        rows["clock"][3] * 1e3, cell_power * 1e3, rows["macro"][3] * 1e3))
lines.append("")
lines.append("Idle-to-full ratio: %.2f%% (limit %.0f%%)" % (ratio, LIMIT_PCT))
lines.append("")
lines.append("Targets at %g ns:" % period_ns)
for (name, unit, bound), value in zip(TARGETS[period_ns], (ratio, results["workload"][2] * 1e3,
                                                          results["idle"][2] * 1e3)):
    lines.append("  %-30s %8.2f %-2s at most %6.2f %-2s %s" % (name, value, unit, bound, unit,
                                                               "met" if value <= bound else "missed"))
if not clock_tree:
    lines.append("The placed netlist has no clock tree, so the power of its buffers is missing from both windows.")
with open(os.path.join(work, "power_ratio.rpt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
passed = ratio <= LIMIT_PCT and clock_tree
print("POWER RATIO %s (%.2f%%, %s%s)" % ("PASS" if passed else "FAIL", ratio, stage,
                                        "" if clock_tree else ", no clock tree"))
sys.exit(0 if passed else 1)
