#!/usr/bin/env python3
import argparse
import os
import statistics
import sys

from layout_db import CORNERS, PLATFORM_DIR, ROOT, liberty_files, newest_stage, run_layout_script, spef_file

CLOCKS = ("core_clk", "ctl_clk")

parser = argparse.ArgumentParser(description="Clock insertion delay and skew per clock and corner, SRAM clock pins "
                                             "included, and the balance between the core_clk and ctl_clk trees.")
parser.add_argument("--results", required=True, help="flow results folder with the databases")
parser.add_argument("--views", required=True, help="folder of the run-time SRAM views")
parser.add_argument("--work", required=True)
args = parser.parse_args()

work = os.path.join(ROOT, args.work)
os.makedirs(work, exist_ok=True)
stage, odb = newest_stage(args.results)
if stage == "3_place":
    sys.exit("clock_report: the newest database is %s, which has no clock tree" % os.path.relpath(odb, ROOT))
spef = spef_file(args.results, stage, odb)

# SINKS
# One session a corner. Each line holds a sink, the buffers above it and its late and early rising arrival in ps.
sinks = {}
for corner in CORNERS:
    sink_file = os.path.join(work, "sinks_%s.txt" % corner)
    run_layout_script(os.path.join(ROOT, "scripts/clock_tree.tcl"), os.path.join(work, "clock_%s.log" % corner),
                      LIBERTY_FILES=" ".join(liberty_files(corner, args.views)), ODB_FILE=odb, SPEF_FILE=spef,
                      PLATFORM_DIR=PLATFORM_DIR, SINK_FILE=sink_file)
    with open(sink_file) as handle:
        rows = [line.split() for line in handle.readlines()[1:]]
    for row in rows:
        if len(row) != 6:
            sys.exit("clock_report: unreadable line in %s: %s" % (sink_file, " ".join(row)))
    sinks[corner] = rows

problems = []
lines = ["Clock insertion delay and skew, functional mode, rising edges, without derates",
         "Database: %s" % os.path.relpath(odb, ROOT),
         "Parasitics: %s" % (os.path.relpath(spef, ROOT) if spef else "estimated from placement"),
         "Insertion is the late arrival at a sink from the clock port's edge, in ps. Skew is the largest minus the",
         "smallest insertion over all sinks of the clock, whether joined by a path or not.",
         ""]
header = "%-8s %-9s %6s %5s %7s %8s %8s %8s %7s %8s %8s %9s" % (
    "corner", "clock", "flops", "srams", "levels", "min", "mean", "max", "skew", "sram min", "sram max",
    "skew all")
lines += [header, "-" * len(header)]
extremes = []
balance = []
for corner, rows in sinks.items():
    means = {}
    for clock in CLOCKS:
        mine = [row for row in rows if row[0] == clock]
        if not mine:
            problems.append("%s has no sinks at the %s corner" % (clock, corner))
            continue
        untimed = [row[2] for row in mine if row[4] == "none"]
        if untimed:
            problems.append("%s: %d sinks without an arrival at the %s corner, first %s" % (clock, len(untimed),
                                                                                          corner, untimed[0]))
            continue
        bare = [row[2] for row in mine if int(row[3]) == 0]
        if bare:
            problems.append("%s: %d sinks with no buffer above them at the %s corner, first %s" % (
                clock, len(bare), corner, bare[0]))
        flops = [(float(row[4]), row[2]) for row in mine if row[1] == "flop"]
        srams = [(float(row[4]), row[2]) for row in mine if row[1] == "macro"]
        if not flops:
            problems.append("%s has no flops at the %s corner" % (clock, corner))
            continue
        levels = [int(row[3]) for row in mine]
        everything = flops + srams
        means[clock] = statistics.fmean(value for value, _ in flops)
        lines.append("%-8s %-9s %6d %5d %3d-%-3d %8.1f %8.1f %8.1f %7.1f %8s %8s %9.1f" % (
            corner, clock, len(flops), len(srams), min(levels), max(levels), min(flops)[0], means[clock],
            max(flops)[0], max(flops)[0] - min(flops)[0],
            "%.1f" % min(srams)[0] if srams else "-", "%.1f" % max(srams)[0] if srams else "-",
            max(everything)[0] - min(everything)[0]))
        extremes.append("%-8s %-9s earliest %6.1f %s" % (corner, clock, *min(everything)))
        extremes.append("%-8s %-9s latest   %6.1f %s" % (corner, clock, *max(everything)))
        spread = max(float(row[4]) - float(row[5]) for row in mine)
        extremes.append("%-8s %-9s early arrivals at most %.1f ps below late ones" % (corner, clock, spread))
    if len(means) == len(CLOCKS):
        balance.append("%-8s ctl_clk mean %.1f ps, core_clk mean %.1f ps, difference %+.1f ps" % (
            corner, means["ctl_clk"], means["core_clk"], means["ctl_clk"] - means["core_clk"]))

lines += ["", "Balance of the two trees (mean insertion at the flops):"] + balance
lines += ["", "Earliest and latest sinks:"] + extremes
with open(os.path.join(work, "clock_report.rpt"), "w") as handle:
    handle.write("\n".join(lines + [""] + problems) + "\n")
print("\n".join(lines))
for problem in problems:
    print("ERROR " + problem)
print("CLOCK REPORT %s (%s)" % ("FAIL" if problems else "PASS", stage))
sys.exit(1 if problems else 0)
