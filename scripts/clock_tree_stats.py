#!/usr/bin/env python3
import argparse
import collections
import os
import re
import statistics
import sys

from layout_db import PLATFORM_DIR, ROOT, bench_period, liberty_files, logged_period, run_layout_script, spef_file

CLOCKS = ("core_clk", "ctl_clk")
TIMING_CORNERS = ("slow", "fast")
SCOPE = "power_activity_tb/bench/dut"
LEAF_BINS = (1, 5, 9, 13, 17, 25, 33)
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def fail(message):
    sys.exit("clock_tree_stats: " + message)


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail("cannot read %s %s" % (what, path))
    return path


parser = argparse.ArgumentParser(description="Clock tree statistics of the routed database: skew and insertion per "
                                             "clock and corner, flops per leaf net, clock gates and power per level.")
parser.add_argument("--results", required=True, help="flow results folder with 6_final.odb")
parser.add_argument("--power-results", help="results folder of the database that the activity was simulated on "
                                            "(default: --results)")
parser.add_argument("--activity", help="folder of a finished power-ratio run, with workload.vcd and workload.log")
parser.add_argument("--views", required=True, help="folder of the run-time SRAM views")
parser.add_argument("--design", required=True, help="design file whose first clock period the activity must have")
parser.add_argument("--work", required=True)
args = parser.parse_args()
period_ns = bench_period(args.design)

work = os.path.join(ROOT, args.work)
os.makedirs(work, exist_ok=True)
odb = readable(os.path.join(ROOT, args.results, "6_final.odb"), "routed database")
spef = spef_file(args.results, "6_final", odb)
if not spef:
    fail("no extracted parasitics 6_final.spef as new as %s" % odb)
power_results = args.power_results or args.results
power_odb = readable(os.path.join(ROOT, power_results, "6_final.odb"), "database of the activity run")
power_spef = spef_file(power_results, "6_final", power_odb)
if not power_spef:
    fail("no extracted parasitics 6_final.spef as new as %s" % power_odb)
if not args.activity:
    fail("no activity folder given (--activity)")
vcd = readable(os.path.join(ROOT, args.activity, "workload.vcd"), "workload activity")
bench_log = readable(os.path.join(ROOT, args.activity, "workload.log"), "workload run log")


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def read_table(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != header:
        fail("%s does not start with the header '%s'" % (path, " ".join(header)))
    rows = []
    for line in lines[1:]:
        fields = line.split(" ")
        if len(fields) != len(header):
            fail("unreadable line in %s: %s" % (path, line))
        rows.append(dict(zip(header, fields)))
    if not rows:
        fail("%s holds no rows" % path)
    return rows


TREE_HEADER = ["clock", "name", "master", "level", "gate", "parent"]
SINK_HEADER = ["clock", "kind", "pin", "driver", "gate", "late", "early"]

# TIMING
trees = {}
sinks = {}
for corner in TIMING_CORNERS:
    tree_file = os.path.join(work, "tree_%s.txt" % corner)
    sink_file = os.path.join(work, "sinks_%s.txt" % corner)
    for path in (tree_file, sink_file):
        if os.path.exists(path):
            os.remove(path)
    run_layout_script(os.path.join(ROOT, "scripts/clock_tree_stats.tcl"), os.path.join(work, "tree_%s.log" % corner),
                      LIBERTY_FILES=" ".join(liberty_files(corner, args.views)), ODB_FILE=odb, SPEF_FILE=spef,
                      PLATFORM_DIR=PLATFORM_DIR, TREE_FILE=tree_file, SINK_FILE=sink_file, VCD_FILE="")
    trees[corner] = read_table(tree_file, TREE_HEADER)
    sinks[corner] = read_table(sink_file, SINK_HEADER)
    for row in sinks[corner]:
        if row["late"] == "none" and row["kind"] != "unclocked":
            fail("%s has no arrival at the %s corner" % (row["pin"], corner))
tree = trees["slow"]
sink_rows = sinks["slow"]


# ACTIVITY WINDOW
def vcd_scale_and_end(path):
    with open(path, "rb") as handle:
        head = handle.read(1 << 16).decode(errors="replace")
        handle.seek(max(0, os.path.getsize(path) - (1 << 20)))
        tail = handle.read().decode(errors="replace")
    scale = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end", head)
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not scale or not stamps:
        fail("no timescale or time stamp in %s" % path)
    return int(scale.group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[scale.group(2)], int(stamps[-1])


with open(bench_log) as handle:
    text = handle.read()
figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
if not re.search(r"^BENCH PASS$", text, re.M) or "workload_start_ns" not in figures or "workload_end_ns" not in figures:
    fail("%s is no passing workload run with its window" % bench_log)
if logged_period(text) != round(period_ns, 3):
    fail("%s ran core_clk at %s ns, not at the %g ns of %s" % (bench_log, logged_period(text), period_ns, args.design))
start_ns, end_ns = float(figures["workload_start_ns"]), float(figures["workload_end_ns"])
step_ps, dump_end = vcd_scale_and_end(vcd)
begin, end = round(start_ns * 1000 / step_ps), round(end_ns * 1000 / step_ps)
if not 0 <= begin < end <= dump_end:
    fail("window %d to %d outside the dump of %s, which ends at %d" % (begin, end, vcd, dump_end))

# POWER
power_tree_file = os.path.join(work, "tree_typical.txt")
power_file = os.path.join(work, "power_typical.txt")
for path in (power_tree_file, power_file):
    if os.path.exists(path):
        os.remove(path)
run_layout_script(os.path.join(ROOT, "scripts/clock_tree_stats.tcl"), os.path.join(work, "power_typical.log"),
                  LIBERTY_FILES=" ".join(liberty_files("typical", args.views)), ODB_FILE=power_odb, SPEF_FILE=power_spef,
                  PLATFORM_DIR=PLATFORM_DIR, TREE_FILE=power_tree_file,
                  SINK_FILE=os.path.join(work, "sinks_typical.txt"), VCD_FILE=vcd, VCD_SCOPE=SCOPE,
                  WINDOW_BEGIN=begin, WINDOW_END=end, POWER_FILE=power_file)
power_tree = read_table(power_tree_file, TREE_HEADER)
if sorted((row["name"], row["master"], row["level"]) for row in power_tree) != \
        sorted((row["name"], row["master"], row["level"]) for row in tree):
    fail("the clock tree of %s differs from that of %s, so the activity does not fit" % (power_odb, odb))

groups = {}
instance_power = {}
with open(power_file) as handle:
    lines = handle.read().splitlines()
section = "head"
for line in lines:
    fields = line.split()
    if section == "head":
        if fields[:1] == ["instances"]:
            section = "instances"
        elif fields[:1] in (["annotated"], ["unannotated"]) and len(fields) == 2:
            groups[fields[0]] = float(fields[1])
        elif fields[:1] == ["group"] and len(fields) == 6:
            groups[fields[1]] = [float(value) for value in fields[2:]]
        else:
            fail("unreadable line in %s: %s" % (power_file, line))
        continue
    match = re.match(r"^\s*(%s)\s+(%s)\s+(%s)\s+(%s)\s+(\S+)\s*$" % ((NUMBER,) * 4), line)
    if match:
        instance_power[match.group(5).replace("\\", "")] = [float(match.group(index)) for index in range(1, 5)]
if groups.get("annotated", 0) == 0 or groups.get("unannotated", 1) > 0.05 * groups["annotated"]:
    fail("activity annotated on %s pins, %s without" % (groups.get("annotated"), groups.get("unannotated")))
missing = [row["name"] for row in tree if row["name"].replace("\\", "") not in instance_power]
if missing:
    fail("%d tree cells without a row in the instance power report, first %s" % (len(missing), missing[0]))

# REPORT
lines = ["Clock trees, functional mode, rising edges, without derates",
         "Database: %s, parasitics %s" % (shown(odb), shown(spef)),
         "Power: %s with the activity of %s, window %.3f to %.3f ns, typical corner (TT, 0.7 V, 25 C)" % (
             shown(power_odb), shown(vcd), start_ns, end_ns),
         "Insertion is the late arrival at a flop's clock pin from the clock port's edge, in ps. Skew is the largest",
         "minus the smallest insertion over the clock's flops (all sinks, SRAM pins included, in the last column).",
         ""]
header = "%-6s %-9s %6s %5s %8s %8s %8s %7s %9s" % ("corner", "clock", "flops", "srams", "min", "mean", "max",
                                                     "skew", "skew all")
lines += [header, "-" * len(header)]
for corner in TIMING_CORNERS:
    for clock in CLOCKS:
        flops = [float(row["late"]) for row in sinks[corner] if row["clock"] == clock and row["kind"] == "flop"]
        every = [float(row["late"]) for row in sinks[corner] if row["clock"] == clock]
        if not flops:
            fail("%s has no flops at the %s corner" % (clock, corner))
        lines.append("%-6s %-9s %6d %5d %8.1f %8.1f %8.1f %7.1f %9.1f" % (
            corner, clock, len(flops), len(every) - len(flops), min(flops), statistics.fmean(flops), max(flops),
            max(flops) - min(flops), max(every) - min(every)))

kinds = {row["name"]: ("gate" if row["master"].startswith("ICG") else
                       "inverter" if row["master"].startswith("INV") else "buffer") for row in tree}
flop_rows = [row for row in sink_rows if row["kind"] == "flop"]
children = collections.defaultdict(list)
for row in tree:
    children[row["parent"]].append(row)
flops_under = collections.Counter(row["driver"] for row in flop_rows)

unclocked = [row for row in sink_rows if row["kind"] == "unclocked"]
if unclocked:
    nets = sorted({row["driver"] for row in unclocked})
    lines.append("registers that no clock tree reaches: %d, clock pins on %d nets (%s)" % (
        len(unclocked), len(nets), ", ".join(nets[:3] + ["..."] if len(nets) > 3 else nets)))

lines += ["", "Tree cells by level (level 1 is driven by the clock port)"]
header = "%-9s %5s %7s %8s %6s %6s  %s" % ("clock", "level", "buffers", "inverters", "gates", "flops", "cells")
lines += [header, "-" * len(header)]
for clock in CLOCKS:
    levels = sorted({int(row["level"]) for row in tree if row["clock"] == clock})
    for level in levels:
        rows = [row for row in tree if row["clock"] == clock and int(row["level"]) == level]
        count = collections.Counter(kinds[row["name"]] for row in rows)
        masters = collections.Counter(re.sub(r"_ASAP7_75t_", "_", row["master"]) for row in rows)
        flops = sum(flops_under[row["name"]] for row in rows)
        lines.append("%-9s %5d %7d %8d %6d %6d  %s" % (clock, level, count["buffer"], count["inverter"],
                                                       count["gate"], flops,
                                                       ", ".join("%s %d" % item for item in masters.most_common())))

lines += ["", "Flops on each leaf net (nets that drive flop clock pins), by the cell that drives the net"]
leaf_sizes = list(flops_under.values())
edges = LEAF_BINS + (10 ** 9,)
labels = ["%d-%d" % (low, high - 1) if high - 1 > low else "%d" % low for low, high in zip(edges, edges[1:])]
labels[-1] = ">= %d" % LEAF_BINS[-1]
counts = [sum(1 for size in leaf_sizes if low <= size < high) for low, high in zip(edges, edges[1:])]
lines.append("flops  " + "".join("%10s" % label for label in labels))
lines.append("nets   " + "".join("%10d" % count for count in counts))
lines.append("leaf nets %d, flops per net mean %.1f, median %g, max %d" % (
    len(leaf_sizes), statistics.fmean(leaf_sizes), statistics.median(leaf_sizes), max(leaf_sizes)))
for kind in ("gate", "buffer", "inverter"):
    sizes = [size for driver, size in flops_under.items() if kinds.get(driver) == kind]
    if sizes:
        lines.append("  driven by a %s: %d nets, %d flops, mean %.1f" % (kind, len(sizes), sum(sizes),
                                                                      statistics.fmean(sizes)))

gates = [row for row in tree if kinds[row["name"]] == "gate"]
gated = [row for row in flop_rows if row["gate"] != "-"]
lines += ["", "Clock gates"]
lines.append("flops behind a gate: %d of %d (%.1f%%)" % (len(gated), len(flop_rows),
                                                         100.0 * len(gated) / len(flop_rows)))
lines.append("gates: %s" % ", ".join("%s %d" % item for item in collections.Counter(
    re.sub(r"_ASAP7_75t_", "_", row["master"]) for row in gates).most_common()))
under_gate = collections.Counter(row["gate"] for row in gated)
shape = collections.Counter()
single_roots = []
for row in gates:
    below = children.get(row["name"], [])
    direct = flops_under[row["name"]]
    shape["%d tree cells, %s flops on the gate's own net" % (len(below), "some" if direct else "no")] += 1
    if len(below) == 1 and not direct and kinds[below[0]["name"]] == "buffer":
        single_roots.append((re.sub(r"_ASAP7_75t_", "_", below[0]["master"]), under_gate[row["name"]],
                             flops_under[below[0]["name"]], not children.get(below[0]["name"])))
for text, count in shape.most_common():
    lines.append("  %d gates with %s" % (count, text))
if single_roots:
    lines.append("gates driving exactly one buffer and no flop: %d, buffers %s, flops under that buffer mean %.1f, "
                 "range %d to %d" % (len(single_roots), ", ".join("%s %d" % item for item in collections.Counter(
                     root for root, _, _, _ in single_roots).most_common()),
                     statistics.fmean(flops for _, _, flops, _ in single_roots),
                     min(flops for _, _, flops, _ in single_roots), max(flops for _, _, flops, _ in single_roots)))
    flat = [root for root in single_roots if root[3]]
    roots = collections.Counter(root for root, _, _, _ in flat)
    lines.append("  of which %d buffers drive flops only (%s), %.1f flops each on average" % (
        len(flat), ", ".join("%s %d" % item for item in roots.most_common()),
        statistics.fmean(flops for _, _, flops, _ in flat)))
sizes = list(under_gate.values())
lines.append("flops per gate: mean %.1f, median %g, min %d, max %d" % (
    statistics.fmean(sizes), statistics.median(sizes), min(sizes), max(sizes)))
above = [row for row in tree if kinds[row["name"]] != "gate" and row["gate"] == "-"]
below = [row for row in tree if kinds[row["name"]] != "gate" and row["gate"] != "-"]
lines.append("buffers and inverters above the gates (or on ungated branches): %d, below the gates: %d" % (
    len(above), len(below)))

lines += ["", "Clock tree power by level, typical corner, workload window (uW; switching includes the cell's load, "
              "flop clock pins too)"]
header = "%-9s %5s %6s %10s %10s %10s %10s %7s" % ("clock", "level", "cells", "internal", "switching", "leakage",
                                                   "total", "share")
lines += [header, "-" * len(header)]
tree_total = sum(instance_power[row["name"].replace("\\", "")][3] for row in tree)
for clock in CLOCKS:
    for level in sorted({int(row["level"]) for row in tree if row["clock"] == clock}):
        rows = [row for row in tree if row["clock"] == clock and int(row["level"]) == level]
        parts = [sum(instance_power[row["name"].replace("\\", "")][index] for row in rows) for index in range(4)]
        lines.append("%-9s %5d %6d %10.1f %10.1f %10.3f %10.1f %6.1f%%" % (
            clock, level, len(rows), *[1e6 * part for part in parts], 100.0 * parts[3] / tree_total))
for label, rows in (("gates", gates), ("above gates", above), ("below gates", below)):
    total = sum(instance_power[row["name"].replace("\\", "")][3] for row in rows)
    lines.append("%-22s %6d cells %10.1f uW %6.1f%%" % (label, len(rows), 1e6 * total, 100.0 * total / tree_total))
lines.append("tree cells in all: %.1f uW; the power report's clock group %.1f uW, sequential group %.1f uW, "
             "total %.1f uW" % (1e6 * tree_total, 1e6 * groups["clock"][3], 1e6 * groups["sequential"][3],
                                1e6 * groups["total"][3]))

with open(os.path.join(work, "clock_tree_stats.rpt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("CLOCK TREE STATS DONE")
