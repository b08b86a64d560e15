#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys

VIEW_FIELDS = ["mode", "corner", "database", "constraints", "parasitics", "clocks", "endpoints", "slack_max_ps", "paths"]
HISTOGRAM_FIELDS = ["mode", "bin_low_ps", "bin_high_ps", "endpoints"]
PATH_FIELDS = ["mode", "endpoint", "startpoint", "launch_clock", "capture_clock", "check", "slack_ps", "logic_cells",
               "buffers", "inverters", "start_delay_ps", "cell_delay_ps", "wire_delay_ps", "path_delay_ps",
               "launch_latency_ps", "capture_latency_ps", "edge_ps", "uncertainty_ps", "crpr_ps", "setup_ps"]
COUNTS = ("logic_cells", "buffers", "inverters")
BIN_WIDTH = 25
NEAR = ((0.0, 25.0), (25.0, 50.0))

# The report prints three decimals, so a sum of its terms may be off by a few thousandths.
TOLERANCE = 0.02

# CLASSES
# Instance paths of the register or macro at each end, without the pin. A unit class needs both ends inside
# the block, so a path from or to a port falls to the ports class, or to cross_clock before it.
ENGINE = r"g_engine\[\d+\]\.u_engine\."
BACKEND = ENGINE + r"u_backend\."
RANGE_LOOP = re.compile(r"^" + BACKEND + r"(u_ctx_store|u_coder)\.")
LOW_REGISTER = re.compile(r"^" + BACKEND + r"u_low_reg\.")
BIT_WRITER = re.compile(r"^" + BACKEND + r"(u_item_fifo|u_bit_writer|u_byte_packer|u_out_fifo|u_out_buffer)\.")
BINARIZER = re.compile(r"^" + ENGINE + r"(u_binarizer|u_se_fifo|u_skid)\.")
RATE_CONTROL = re.compile(r"^u_rate_ctrl\.")
ROW_COUNTS = re.compile(r"^" + BACKEND + r"(row_count|refresh_count|refresh_column|report_row_\w+)\b")
CONTROL = re.compile(r"^(u_axi_regs|u_core_access|u_power_ctrl|u_init_table|u_init_gate|u_rate_ctrl_gate)\.|"
                     r"^" + BACKEND + r"u_ctx_init\.|^(switched_bcast_\w+|\w+_reset_n_q)\b")


def sram_range(start, end):
    return bool(start and end and RANGE_LOOP.match(start) and RANGE_LOOP.match(end))


def either(pattern):
    return lambda start, end: bool(start and end and (pattern.match(start) or pattern.match(end)))


def rate_ctrl(start, end):
    return bool(start and end and (RATE_CONTROL.match(start) or RATE_CONTROL.match(end) or ROW_COUNTS.match(end)))


CLASSES = [
    ("sram_range", "context SRAM or forwarding registers and the coder's range and state loop", sram_range),
    ("low_carry", "carry into, through or out of the low register", either(LOW_REGISTER)),
    ("bit_writer", "item FIFO, bit writer, byte packer, output FIFO and buffer", either(BIT_WRITER)),
    ("binarizer", "skid buffer, syntax element FIFO and binarizer", either(BINARIZER)),
    ("rate_ctrl", "rate controller and its log2 units, and the engines' row bit counts", rate_ctrl),
    ("axi_control", "AXI registers, core access, power control, context and table initialization", either(CONTROL)),
]
ALL_CLASSES = [name for name, _, _ in CLASSES] + ["cross_clock", "ports", "other"]


def fail(message):
    sys.exit("path_classes: " + message)


def instance_of(pin):
    """The instance path of a pin, or None for a port."""
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(row):
    start, end = instance_of(row["startpoint"]), instance_of(row["endpoint"])
    for name, _, rule in CLASSES:
        if rule(start, end):
            return name
    if row["launch_clock"] != row["capture_clock"]:
        return "cross_clock"
    if start is None or end is None:
        return "ports"
    return "other"


# READING
def read_csv(path, fields):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    with open(path, newline="") as handle:
        text = handle.read()
    if not text.endswith("\n"):
        fail("%s does not end in a newline (cut short?)" % path)
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] != fields:
        fail("%s does not start with the header %s" % (path, ",".join(fields)))
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(fields):
            fail("%s line %d has %d fields, not %d: %s" % (path, number, len(row), len(fields), ",".join(row)))
    return [dict(zip(fields, row)) for row in rows[1:]]


def number(path, row, field, kind=float):
    try:
        value = kind(row[field])
    except ValueError:
        fail("%s: %s of %s is not a number: %r" % (path, field, row.get("endpoint", row["mode"]), row[field]))
    if isinstance(value, float) and not math.isfinite(value):
        fail("%s: %s of %s is %r" % (path, field, row.get("endpoint", row["mode"]), row[field]))
    return value


def read_mode(directory, mode):
    path = os.path.join(directory, mode + ".view.csv")
    views = read_csv(path, VIEW_FIELDS)
    if len(views) != 1 or views[0]["mode"] != mode:
        fail("%s must hold one row for mode %s" % (path, mode))
    view = views[0]
    for field in ("endpoints", "paths"):
        view[field] = number(path, view, field, int)
    view["slack_max_ps"] = number(path, view, "slack_max_ps")

    path = os.path.join(directory, mode + ".histogram.csv")
    histogram = []
    for row in read_csv(path, HISTOGRAM_FIELDS):
        low, high, count = (number(path, row, field, int) for field in HISTOGRAM_FIELDS[1:])
        if row["mode"] != mode or low % BIN_WIDTH or high != low + BIN_WIDTH or count <= 0:
            fail("%s: bad bin %s" % (path, ",".join(row.values())))
        histogram.append((low, high, count))
    if sum(count for _, _, count in histogram) != view["endpoints"]:
        fail("%s counts %d endpoints, the session %d" % (path, sum(count for _, _, count in histogram),
                                                        view["endpoints"]))

    path = os.path.join(directory, mode + ".paths.csv")
    rows = read_csv(path, PATH_FIELDS)
    if not rows:
        fail("%s holds no path below %g ps" % (path, view["slack_max_ps"]))
    seen = set()
    for row in rows:
        if row["mode"] != mode or not row["endpoint"] or not row["startpoint"] or not row["check"]:
            fail("%s: incomplete row %s" % (path, ",".join(row.values())))
        if row["endpoint"] in seen:
            fail("%s: endpoint %s twice" % (path, row["endpoint"]))
        seen.add(row["endpoint"])
        for field in PATH_FIELDS[6:]:
            row[field] = number(path, row, field, int if field in COUNTS else float)
        if row["slack_ps"] >= view["slack_max_ps"]:
            fail("%s: %s has slack %.3f, above the limit" % (path, row["endpoint"], row["slack_ps"]))
        parts = row["start_delay_ps"] + row["cell_delay_ps"] + row["wire_delay_ps"]
        if abs(parts - row["path_delay_ps"]) > TOLERANCE:
            fail("%s: the delays of %s add up to %.3f, not its path delay %.3f" % (
                path, row["endpoint"], parts, row["path_delay_ps"]))
        slack = (row["edge_ps"] + row["capture_latency_ps"] - row["launch_latency_ps"] - row["path_delay_ps"]
                 - row["uncertainty_ps"] + row["crpr_ps"] - row["setup_ps"])
        if abs(slack - row["slack_ps"]) > TOLERANCE:
            fail("%s: the terms of %s give slack %.3f, not %.3f" % (path, row["endpoint"], slack, row["slack_ps"]))
    if len(rows) != view["paths"]:
        fail("%s holds %d paths, the session wrote %d" % (path, len(rows), view["paths"]))
    if view["slack_max_ps"] % BIN_WIDTH == 0:
        below = sum(count for low, high, count in histogram if high <= view["slack_max_ps"])
        if below != len(rows):
            fail("%s holds %d paths, the histogram %d endpoints below %g ps" % (
                path, len(rows), below, view["slack_max_ps"]))
    return view, histogram, rows


# REPORT
def depth(row):
    return "%d cells: logic %d, buffers %d, inverters %d" % (
        sum(row[field] for field in COUNTS), row["logic_cells"], row["buffers"], row["inverters"])


def histogram_lines(histogram):
    widest = max(count for _, _, count in histogram)
    lines = ["%10s %10s %9s" % ("from ps", "below ps", "endpoints")]
    for low, high, count in histogram:
        lines.append("%10d %10d %9d  %s" % (low, high, count, "#" * max(1, round(40 * count / widest))))
    return lines


def slack_counts(rows):
    counts = [sum(1 for row in rows if row["slack_ps"] < 0)]
    return counts + [sum(1 for row in rows if low <= row["slack_ps"] < high) for low, high in NEAR] + [len(rows)]


def class_table(view, by_class):
    header = "%-12s %8s %8s %8s %8s %10s" % ("class", "< 0", "0-25", "25-50", "< %g" % view["slack_max_ps"],
                                             "worst ps")
    table = [header, "-" * len(header)]
    for name in ALL_CLASSES:
        members = by_class.get(name, [])
        worst = "%.1f" % min(row["slack_ps"] for row in members) if members else "-"
        table.append("%-12s %8d %8d %8d %8d %10s" % (name, *slack_counts(members), worst))
    everything = [row for members in by_class.values() for row in members]
    table.append("%-12s %8d %8d %8d %8d" % ("total", *slack_counts(everything)))
    return table


def mode_report(mode, view, histogram, by_class):
    rows = [row for members in by_class.values() for row in members]
    lines = ["MODE %s" % mode.upper(),
             "%d setup endpoints, %d of them below %g ps." % (view["endpoints"], len(rows), view["slack_max_ps"]),
             "", "Slack of every setup endpoint, %d ps bins" % BIN_WIDTH]
    lines += histogram_lines(histogram)
    lines += ["", "Endpoints by class (slack in ps)"] + class_table(view, by_class)

    lines += ["", "Worst path of each class"]
    for name in ALL_CLASSES:
        members = by_class.get(name, [])
        if not members:
            continue
        row = min(members, key=lambda member: member["slack_ps"])
        skew = row["capture_latency_ps"] - row["launch_latency_ps"]
        lines += ["%s: %.1f ps, %s -> %s (%s to %s, %s check)" % (
                      name, row["slack_ps"], row["startpoint"], row["endpoint"], row["launch_clock"] or "-",
                      row["capture_clock"] or "-", row["check"]),
                  "    depth %s" % depth(row),
                  "    path %.1f ps = start %.1f + cells %.1f + wires %.1f" % (
                      row["path_delay_ps"], row["start_delay_ps"], row["cell_delay_ps"], row["wire_delay_ps"]),
                  "    skew %+.1f ps (launch latency %.1f, capture latency %.1f), edges %.1f ps apart, "
                  "uncertainty %.1f, pessimism removed %.1f, setup %.1f" % (
                      skew, row["launch_latency_ps"], row["capture_latency_ps"], row["edge_ps"],
                      row["uncertainty_ps"], row["crpr_ps"], row["setup_ps"])]

    others = sorted(by_class.get("other", []), key=lambda member: member["slack_ps"])
    if others:
        lines += ["", "Endpoints in no class"]
        lines += ["%8.1f  %s -> %s" % (row["slack_ps"], row["startpoint"], row["endpoint"]) for row in others]
    return lines


parser = argparse.ArgumentParser(description="Setup endpoints near or past their limit, by the class of their "
                                             "worst path.")
parser.add_argument("--dir", required=True, help="folder of the timing sessions' MODE.*.csv files")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--report", help="text report (default DIR/path_classes.txt)")
parser.add_argument("--table", help="endpoints with their class (default DIR/path_classes.csv)")
args = parser.parse_args()
report = args.report or os.path.join(args.dir, "path_classes.txt")
table = args.table or os.path.join(args.dir, "path_classes.csv")

modes = {mode: read_mode(args.dir, mode) for mode in args.modes}
views = [view for view, _, _ in modes.values()]
for field in ("corner", "database", "constraints", "parasitics", "clocks", "slack_max_ps"):
    if len({view[field] for view in views}) != 1:
        fail("the modes differ in %s: %s" % (field, ", ".join("%s %s" % (view["mode"], view[field])
                                                                for view in views)))
classes = {}
for mode, (_, _, rows) in modes.items():
    classes[mode] = collections.defaultdict(list)
    for row in rows:
        row["class"] = classify(row)
        classes[mode][row["class"]].append(row)

view = views[0]
lines = ["Setup paths by class",
         "Database: %s" % view["database"],
         "Constraints: %s, corner %s, parasitics %s, clocks %s" % (view["constraints"], view["corner"],
                                                                  view["parasitics"], view["clocks"]),
         "Each endpoint's worst setup path is taken. Start is the clock-to-output delay of the launching register or",
         "macro (the input delay at a port). Skew is the capture latency less the launch latency, with the launch",
         "late and the capture early under the derates, before the pessimism removed.",
         "",
         "Classes, first match wins. A unit class needs both ends inside the block, at a register or macro pin:"]
lines += ["  %-12s %s" % (name, text) for name, text, _ in CLASSES]
lines += ["  %-12s %s" % ("cross_clock", "launch clock differs from capture clock"),
          "  %-12s %s" % ("ports", "from an input port or to an output port"),
          "  %-12s %s" % ("other", "none of the above, each listed")]
for mode, (view, histogram, _) in modes.items():
    lines += [""] + mode_report(mode, view, histogram, classes[mode])

os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(table, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["class", "skew_ps"] + PATH_FIELDS)
    for _, _, rows in modes.values():
        for row in sorted(rows, key=lambda member: member["slack_ps"]):
            writer.writerow([row["class"], "%.3f" % (row["capture_latency_ps"] - row["launch_latency_ps"])]
                            + [("%.3f" % row[field]) if isinstance(row[field], float) else row[field]
                               for field in PATH_FIELDS])

for mode, (view, _, rows) in modes.items():
    print("%s: %d setup endpoints, %d below %g ps" % (mode, view["endpoints"], len(rows), view["slack_max_ps"]))
    print("\n".join(class_table(view, classes[mode])))
print("Report in %s, table in %s" % (report, table))
