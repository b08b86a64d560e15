#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

from layout_db import (PLATFORM_DIR, ROOT, bench_files, bench_period, liberty_files, logged_period, newest_stage,
                       run_layout_script, spef_file, write_netlist)

WINDOWS = (("idle", "idle_start_ns", "idle_end_ns"), ("workload", "workload_start_ns", "workload_end_ns"))
SCOPE = "power_activity_tb/bench/dut"
SUPPLY_VOLTS = 0.7
TOP_NETS = 30

UNITS = ("engine 0", "engine 1", "engine 2", "engine 3", "rate controller", "init table", "AXI and control",
         "power control and clamps", "clock trees above root gates", "scan ports", "spare cells",
         "unassigned")
UNIT_PREFIXES = (
    (r"g_engine\[(\d)\]\.u_engine\.", None),
    (r"g_engine\[\d\]\.u_iso\.", "power control and clamps"),
    (r"u_power_ctrl\.", "power control and clamps"),
    (r"u_rate_ctrl(_gate)?\.", "rate controller"),
    (r"u_init_(table|gate)\.", "init table"),
    (r"switched_bcast_", "init table"),
    (r"u_axi_regs\.", "AXI and control"),
    (r"u_core_access\.", "AXI and control"),
    (r"(engine|rate|shared)_reset_n_q", "AXI and control"),
    (r"spare\d+_", "spare cells"),
    (r"scan_(in_buf|out_buf|clamp)_", "scan ports"),
)
CLASSES = ("clock buffers", "clock gates", "flops", "hold buffers", "setup/DRV buffers", "port buffers",
           "other logic", "spare cells")
REPAIR_NAMES = re.compile(r"(rebuffer|split|wire|load_slew|remap)\d+$")
PORT_BUFFER_NAMES = re.compile(r"(input|output|clamp_output)\d+$|scan_(in|out)_buf_\d+$")

parser = argparse.ArgumentParser(description="Standard-cell power of the testbench's idle and workload windows at "
                                             "the typical corner, by unit, clock, supply and cell class, and the "
                                             "nets that toggle in the idle window ranked by what they cost.")
parser.add_argument("--results", required=True, help="flow results folder with the databases")
parser.add_argument("--views", required=True, help="folder of the run-time SRAM views")
parser.add_argument("--design", required=True, help="design file whose first clock period the testbench runs at")
parser.add_argument("--work", required=True)
parser.add_argument("--activity", help="a power ratio work folder whose dumps and logs are taken where they are "
                                       "newer than the database and of the same clock, instead of simulating again")
parser.add_argument("--upf", default="power/cabac_enc.upf")
args = parser.parse_args()
period_ns = bench_period(args.design)


def fail(message):
    sys.exit("power_breakdown: " + message)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def plain(name):
    return name.replace("\\", "")


work = os.path.join(ROOT, args.work)
os.makedirs(work, exist_ok=True)

# DATABASE
stage, odb = newest_stage(args.results)
if stage != "6_final":
    fail("the newest database is %s; the breakdown needs the routed 6_final with its parasitics" % odb)
spef = spef_file(args.results, stage, odb)
def_file = os.path.join(ROOT, args.results, "6_final.def")
if not spef:
    fail("no extraction of %s that is at least as new as it" % odb)
if not os.path.exists(def_file) or os.path.getmtime(def_file) < os.path.getmtime(odb) - 60:
    fail("no DEF beside %s that was written with it" % odb)
liberty = liberty_files("typical", args.views)
upf_text = read(os.path.join(ROOT, args.upf))


def last_time(vcd):
    """Timescale in ps and the last time stamp of a VCD file."""
    try:
        with open(vcd, "rb") as handle:
            head = handle.read(1 << 16).decode(errors="replace")
            handle.seek(max(0, os.path.getsize(vcd) - (1 << 20)))
            tail = handle.read().decode(errors="replace")
    except OSError as error:
        fail("cannot read %s (%s)" % (vcd, error.strerror))
    scale = re.search(r"\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end", head)
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not scale or not stamps:
        fail("no timescale or time stamp in %s" % vcd)
    unit = {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[scale.group(2)]
    return int(scale.group(1)) * unit, int(stamps[-1])


def window_of(log, start_name, end_name):
    text = read(log)
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail("%s shows no passing bench run" % log)
    if logged_period(text) != round(period_ns, 3):
        fail("%s ran core_clk at %s ns, not at %g" % (log, logged_period(text), period_ns))
    if start_name not in figures or end_name not in figures:
        fail("%s prints no %s and %s" % (log, start_name, end_name))
    return float(figures[start_name]), float(figures[end_name])


# ACTIVITY
# Dumps of an earlier power ratio run serve where both they and its netlist are newer than the database.
activity_dir = None
if args.activity:
    reused = [os.path.join(args.activity, name) for name in ("6_final.v", "idle.vcd", "idle.log", "workload.vcd",
                                                             "workload.log")]
    logs = [path for path in reused if path.endswith(".log")]
    if (all(os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(odb) for path in reused)
            and all(logged_period(read(path)) == round(period_ns, 3) for path in logs)):
        activity_dir = os.path.abspath(args.activity)
        print("power_breakdown: activity from %s" % activity_dir)
    else:
        print("power_breakdown: the dumps in %s are missing, older than %s or of another clock, so the windows are "
              "simulated again" % (args.activity, odb))
if activity_dir is None:
    activity_dir = work
    netlist = write_netlist(odb, os.path.join(work, stage + ".v"))
    cells = os.path.join(work, "cells.v")
    if subprocess.run([sys.executable, "scripts/cell_models.py", netlist, "--out", cells], cwd=ROOT).returncode:
        fail("no cell models for %s" % netlist)
    file_list = os.path.join(work, "power_activity.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([netlist, *sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv"))), cells,
                                *bench_files(args.design),
                                os.path.join(ROOT, "tests/power_activity_tb.sv")]) + "\n")
    for test, _, _ in WINDOWS:
        log = os.path.join(work, test + ".log")
        status = subprocess.run(["tools/simulate.sh", file_list, "power_activity_tb", log, "+test=" + test,
                                 "+vcd=" + os.path.join(work, test + ".vcd"), "+period_ns=%g" % period_ns],
                                cwd=ROOT).returncode
        if status:
            fail("the %s run failed on %s (exit %d), see %s" % (test, netlist, status, log))

# POWER PER WINDOW
windows = {}
for test, start_name, end_name in WINDOWS:
    vcd = os.path.join(activity_dir, test + ".vcd")
    start_ns, end_ns = window_of(os.path.join(activity_dir, test + ".log"), start_name, end_name)
    step_ps, dump_end = last_time(vcd)
    begin, end = round(start_ns * 1000 / step_ps), round(end_ns * 1000 / step_ps)
    if not 0 <= begin < end <= dump_end:
        fail("window %d to %d outside the dump of %s, which ends at %d" % (begin, end, vcd, dump_end))
    files = {name: os.path.join(work, "%s_%s" % (test, suffix)) for name, suffix in (
        ("POWER_REPORT", "groups.txt"), ("INSTANCE_POWER", "instances.json"), ("INSTANCE_FILE", "cells.tsv"),
        ("PIN_FILE", "pins.tsv"), ("NET_FILE", "nets.tsv"))}
    for path in files.values():
        if os.path.exists(path):
            os.remove(path)
    run_layout_script(os.path.join(ROOT, "scripts/power_breakdown.tcl"), os.path.join(work, test + "_power.log"),
                      LIBERTY_FILES=" ".join(liberty), ODB_FILE=odb, CLOCK_TREE=1, SPEF_FILE=spef,
                      PLATFORM_DIR=PLATFORM_DIR, VCD_FILE=vcd, VCD_SCOPE=SCOPE, WINDOW_BEGIN=begin, WINDOW_END=end,
                      **files)
    windows[test] = dict(start_ns=start_ns, end_ns=end_ns, vcd=vcd, **files)

# GROUP TOTALS
for test, window in windows.items():
    groups = {}
    for line in read(window["POWER_REPORT"]).splitlines():
        name, *values = line.split()
        groups[name] = [float(value) for value in values]
    for name in ("annotated", "unannotated", "total", "macro", "pad"):
        if name not in groups:
            fail("no %s line in %s" % (name, window["POWER_REPORT"]))
    annotated, unannotated = groups["annotated"][0], groups["unannotated"][0]
    if annotated == 0 or unannotated > 0.05 * (annotated + unannotated):
        fail("%d of %d pins without activity in the %s window" % (unannotated, annotated + unannotated, test))
    window["groups"] = groups

# INSTANCES
kinds = {}
for line in read(windows["idle"]["INSTANCE_FILE"]).splitlines():
    fields = line.split("\t")
    if len(fields) != 8:
        fail("unreadable line in %s: %s" % (windows["idle"]["INSTANCE_FILE"], line))
    sequential, clock_gate, buffer, inverter, macro, memory = (field == "1" for field in fields[2:])
    kinds[plain(fields[0])] = dict(cell=fields[1], sequential=sequential, clock_gate=clock_gate,
                                   buffer=buffer or inverter, macro=macro or memory)

for test, window in windows.items():
    try:
        rows = json.loads(read(window["INSTANCE_POWER"]))
    except json.JSONDecodeError as error:
        fail("%s is not JSON (%s)" % (window["INSTANCE_POWER"], error))
    power = {}
    for row in rows:
        try:
            power[plain(row["name"])] = (row["internal"], row["switching"], row["leakage"], row["total"])
        except (KeyError, TypeError):
            fail("unexpected entry in %s: %s" % (window["INSTANCE_POWER"], row))
    missing = set(kinds) - set(power)
    if missing:
        fail("%d cells without power in the %s window, first %s" % (len(missing), test, sorted(missing)[0]))
    window["power"] = power

# PINS AND NETS
# A pin line holds the pin, its direction, net, toggle rate per second, duty, origin of the activity, the clocks
# that reach it as a clock and the clocks of its data.
Pin = collections.namedtuple("Pin", "instance pin direction net toggles origin clocks domains")


def read_pins(path):
    pins = []
    ports = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if len(fields) == 3 and fields[1].startswith("port_"):
            ports[plain(fields[0])] = fields[1][5:]
            continue
        if len(fields) != 8 or "/" not in fields[0]:
            fail("unreadable line in %s: %s" % (path, line))
        instance, pin = plain(fields[0]).rsplit("/", 1)
        try:
            toggles = float(fields[3])
        except ValueError:
            fail("no toggle rate on %s in %s" % (fields[0], path))
        pins.append(Pin(instance, pin, fields[1], plain(fields[2]), toggles, fields[5],
                        [] if fields[6] == "-" else fields[6].split(","),
                        [] if fields[7] == "-" else fields[7].split(",")))
    if not pins or not ports:
        fail("no pins or no ports in %s" % path)
    return pins, ports


capacitance_ff = {}
for line in read(windows["idle"]["NET_FILE"]).splitlines():
    fields = line.split("\t")
    try:
        capacitance_ff[plain(fields[0])] = float(fields[1])
    except (IndexError, ValueError):
        fail("unreadable line in %s: %s" % (windows["idle"]["NET_FILE"], line))

for window in windows.values():
    window["pins"], ports = read_pins(window["PIN_FILE"])

# CONNECTIVITY
pins = windows["idle"]["pins"]
unknown = {pin.instance for pin in pins} - set(kinds)
if unknown:
    fail("pins of cells that the cell list lacks, first %s" % sorted(unknown)[0])
logic = sorted({pin.instance for pin in pins})
outputs = collections.defaultdict(list)
inputs = collections.defaultdict(list)
driver = {}
loads = collections.defaultdict(list)
for pin in pins:
    if pin.direction == "output":
        outputs[pin.instance].append(pin)
        driver[pin.net] = pin.instance
    else:
        inputs[pin.instance].append(pin)
        loads[pin.net].append(pin.instance)
clock_ports = sorted(port for port in ports if any(pin.net == port and pin.clocks and pin.origin == "clock"
                                                   for pin in pins))
if not clock_ports:
    fail("no clock port found among the ports")

# CLOCK TREES ABOVE THE ROOT GATES
# From each clock port through buffers and inverters to the first clock gate, register or macro.
upper_tree = {}
for port in clock_ports:
    frontier = [port]
    while frontier:
        net = frontier.pop()
        for instance in loads[net]:
            kind = kinds[instance]
            if kind["buffer"] and instance not in upper_tree:
                upper_tree[instance] = port
                frontier += [pin.net for pin in outputs[instance]]


# UNIT
def named_unit(instance):
    for pattern, unit in UNIT_PREFIXES:
        match = re.match(pattern, instance)
        if match:
            return unit or "engine %s" % match.group(1)
    return None


# A cell without a unit in its name (tree, repair, hold and port buffers, remapped gates, top-level gates) takes
# the unit that most of the named cells behind its fan-out have, else that of its fan-in.
def walk(start, forward):
    seen = {start}
    frontier = [start]
    found = collections.Counter()
    while frontier and len(seen) < 2000:
        instance = frontier.pop()
        nets = [pin.net for pin in (outputs if forward else inputs)[instance]]
        for net in nets:
            neighbours = loads[net] if forward else [driver[net]] if net in driver else []
            for other in neighbours:
                if other in seen:
                    continue
                seen.add(other)
                unit = named_unit(other)
                if unit:
                    found[unit] += 1
                elif other not in upper_tree:
                    frontier.append(other)
    return found


units = {}
for instance in logic:
    if instance in upper_tree:
        units[instance] = "clock trees above root gates"
        continue
    unit = named_unit(instance)
    if unit is None:
        found = walk(instance, True) or walk(instance, False)
        unit = found.most_common(1)[0][0] if found else "unassigned"
    units[instance] = unit


# CLASS
def cell_class(instance):
    kind = kinds[instance]
    if instance.startswith("spare"):
        return "spare cells"
    if kind["clock_gate"]:
        return "clock gates"
    if kind["sequential"]:
        return "flops"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    if PORT_BUFFER_NAMES.match(instance):
        return "port buffers"
    if kind["buffer"] and any(pin.clocks for pin in inputs[instance]):
        return "clock buffers"
    if REPAIR_NAMES.match(instance):
        return "setup/DRV buffers"
    return "other logic"


classes = {instance: cell_class(instance) for instance in logic}


# CLOCK DOMAIN
# Registers, clock gates, macros and tree cells take the clock at their clock pins, other cells the clocks of
# the data that arrives at their outputs, that is, of their fan-in registers and of the input ports timed
# against them.
def clock_domain(instance):
    clocks = set()
    for pin in inputs[instance]:
        clocks.update(pin.clocks)
    if not clocks:
        for pin in outputs[instance]:
            clocks.update(pin.domains)
    if not clocks:
        return "none"
    return " and ".join(sorted(clocks))


domains = {instance: clock_domain(instance) for instance in logic}

# SUPPLY
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from power_domain import layout_switched  # noqa: E402
switched = layout_switched(def_file, upf_text, [(kinds[name]["cell"], name, {}) for name in logic])
supplies = {instance: "VDD_SW" if instance in switched else "VDD" for instance in logic}


# TABLES
def table(title, key_of, order, test_names):
    lines = [title, "%-30s %7s" % ("", "cells") + "".join(
        " %9s %9s %9s %9s" % ("%s int" % test[:4], "switch", "leak", "total") for test in test_names)]
    sums = {test: collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0]) for test in test_names}
    counts = collections.Counter()
    for instance in logic:
        if kinds[instance]["macro"]:
            continue
        key = key_of(instance)
        counts[key] += 1
        for test in test_names:
            for index, value in enumerate(windows[test]["power"][instance]):
                sums[test][key][index] += value * 1e3
    keys = [key for key in order if key in counts] + sorted(set(counts) - set(order))
    for key in keys + ["total"]:
        line = "%-30s %7d" % (key, counts[key] if key != "total" else sum(counts.values()))
        for test in test_names:
            values = sums[test][key] if key != "total" else [sum(row[index] for row in sums[test].values())
                                                               for index in range(4)]
            line += " %9.4f %9.4f %9.4f %9.4f" % tuple(values)
        lines.append(line)
    return lines, sums


tests = [test for test, _, _ in WINDOWS]
report = ["Standard-cell power at the typical corner (TT, 0.7 V, 25 C), in mW",
          "Database: %s" % os.path.relpath(odb, ROOT),
          "Parasitics: %s" % os.path.relpath(spef, ROOT),
          "Activity: %s" % ", ".join("%s %s from %.3f to %.3f ns" % (test, os.path.relpath(window["vcd"], ROOT),
                                                                      window["start_ns"], window["end_ns"])
                                     for test, window in windows.items()),
          "Clock: core_clk at %g ns, from %s" % (period_ns, args.design),
          "Columns: internal, switching, leakage and total power of each window; macros are left out.", ""]

# RECONCILIATION
report.append("Totals")
for test, window in windows.items():
    groups = window["groups"]
    group_cells = (groups["total"][3] - groups["macro"][3] - groups["pad"][3]) * 1e3
    summed = sum(window["power"][name][3] for name in logic if not kinds[name]["macro"]) * 1e3
    report.append("  %-8s sum of cells %.4f mW, group report without macros %.4f mW, difference %.2e mW"
                  % (test, summed, group_cells, summed - group_cells))
    if abs(summed - group_cells) > 1e-3 * group_cells:
        fail("the cells of the %s window add up to %.4f mW, the group report to %.4f mW"
             % (test, summed, group_cells))
    window["cells_mw"] = group_cells
ratio_report = os.path.join(activity_dir, "power_ratio.rpt")
if os.path.exists(ratio_report):
    text = read(ratio_report)
    for test, window in windows.items():
        match = re.search(r"^%s\s+\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)" % test, text, re.M)
        if not match:
            fail("no %s line in %s" % (test, ratio_report))
        report.append("  %-8s power ratio report beside the dumps: %s mW, difference %+.4f mW"
                      % (test, match.group(1), window["cells_mw"] - float(match.group(1))))
report.append("  idle-to-full ratio %.2f%%" % (100 * windows["idle"]["cells_mw"] / windows["workload"]["cells_mw"]))
report.append("")

sections = {}
for title, key_of, order in (
        ("By unit (cells without a unit in their name take the unit of the named cells they drive)", units.get,
         UNITS),
        ("By clock (clock at the clock pin for registers, gates and tree cells, else the clocks of the data at "
         "the output)", domains.get, [*clock_ports, " and ".join(clock_ports), "none"]),
        ("By supply (power pins in the DEF)", supplies.get, ("VDD", "VDD_SW")),
        ("By cell class", classes.get, CLASSES)):
    lines, sums = table(title, key_of, order, tests)
    sections[title.split(" (")[0]] = sums
    report += lines + [""]

# IDLE NETS
# A net costs its own switching, 1/2 C V^2 at its toggle rate, and the internal power of the cells it drives,
# shared among each cell's toggling inputs by toggle rate. A driver's own internal power is charged to its
# input nets. Nets from ports have no driver cell whose switching the report counts.
idle = windows["idle"]
idle_pins = collections.defaultdict(list)
toggles = {}
for pin in idle["pins"]:
    idle_pins[pin.instance].append(pin)
    if pin.direction == "output":
        toggles[pin.net] = pin.toggles
    else:
        toggles.setdefault(pin.net, pin.toggles)
cost = collections.defaultdict(float)
switching = {}
for net, rate in toggles.items():
    if rate > 0 and net in driver:
        if net not in capacitance_ff:
            fail("no capacitance of net %s" % net)
        switching[net] = 0.5 * capacitance_ff[net] * 1e-15 * SUPPLY_VOLTS ** 2 * rate
        cost[net] += switching[net]
unshared = 0.0
for instance in logic:
    internal = idle["power"][instance][0]
    active = [pin for pin in idle_pins[instance] if pin.direction != "output" and pin.toggles > 0]
    rate_sum = sum(pin.toggles for pin in active)
    if not active:
        unshared += internal
        continue
    for pin in active:
        cost[pin.net] += internal * pin.toggles / rate_sum
dynamic = sum(idle["power"][name][0] + idle["power"][name][1] for name in logic)
cell_switching = sum(idle["power"][name][1] for name in logic)


def source_kind(instance):
    kind = kinds[instance]
    if kind["clock_gate"]:
        return "clock gate"
    if kind["sequential"]:
        gated = any(pin.clocks and pin.origin != "clock" for pin in inputs[instance])
        return "register, %s clock" % ("gated" if gated else "ungated")
    if kind["macro"]:
        return "SRAM"
    return None


# Why a net toggles: a clock net, a port, a register (on an ungated clock or behind an open gate), or logic,
# traced back through toggling inputs to the ports and registers that move it.
def reason(net):
    if net in clock_ports:
        return "clock port"
    if net in ports:
        return "input port %s" % re.sub(r"\[\d+\]$", "", net)
    instance = driver[net]
    if instance in upper_tree:
        return "clock net above the root gates (%s)" % upper_tree[instance]
    if kinds[instance]["clock_gate"]:
        return "gated clock, gate open"
    if classes[instance] == "clock buffers":
        return "gated clock below an open gate"
    own = source_kind(instance)
    if own:
        return own
    sources = collections.Counter()
    seen = {instance}
    frontier = [instance]
    while frontier and len(seen) < 500:
        current = frontier.pop()
        for pin in idle_pins[current]:
            if pin.direction == "output" or pin.toggles == 0:
                continue
            if pin.net in ports:
                sources["input port %s" % re.sub(r"\[\d+\]$", "", pin.net)] += 1
                continue
            upstream = driver.get(pin.net)
            if upstream is None or upstream in seen:
                continue
            seen.add(upstream)
            kind = source_kind(upstream)
            if kind:
                sources[kind] += 1
            else:
                frontier.append(upstream)
    if not sources:
        return "logic, no toggling source found"
    return "logic from " + ", ".join(name for name, _ in sources.most_common(2))


ranked = sorted((net for net in cost if toggles.get(net, 0) > 0), key=lambda net: -cost[net])
report.append("Nets that toggle in the idle window (%d of %d), top %d by cost" % (len(ranked), len(toggles),
                                                                              TOP_NETS))
report.append("  cost = switching of the net (1/2 C V^2 f, from its extracted capacitance) + internal power of the "
              "cells it drives, each cell's shared among its toggling inputs by toggle rate")
report.append("  the ranked costs add up to %.4f mW of the window's %.4f mW dynamic power; %.4f mW of internal "
              "power sits in cells with no toggling input" % (sum(cost.values()) * 1e3, dynamic * 1e3,
                                                               unshared * 1e3))
report.append("  switching from capacitance %.4f mW against %.4f mW from the cells" % (
    sum(switching.values()) * 1e3, cell_switching * 1e3))
report.append("%4s %-58s %9s %8s %8s %5s %-28s %-16s %s" % ("rank", "net", "MHz", "uW", "switch", "loads", "driver",
                                                              "unit", "why"))
for rank, net in enumerate(ranked[:TOP_NETS], 1):
    instance = driver.get(net, "port")
    report.append("%4d %-58s %9.2f %8.3f %8.3f %5d %-28s %-16s %s" % (
        rank, net, toggles[net] / 2e6, cost[net] * 1e6, switching.get(net, 0.0) * 1e6, len(loads[net]),
        "%s (%s)" % (instance, kinds[instance]["cell"].split("_ASAP7")[0]) if instance != "port" else "port",
        units.get(instance, "port"), reason(net)))
report.append("  MHz is the toggle rate over two, uW the cost and switch its switching part.")
report.append("")

# IDLE COST BY CAUSE
causes = collections.defaultdict(lambda: [0, 0.0])
for net in ranked:
    instance = driver.get(net)
    key = "%-40s %s" % (reason(net)[:40], units.get(instance, "port"))
    causes[key][0] += 1
    causes[key][1] += cost[net]
report.append("Idle cost of the toggling nets by why they toggle and the unit of their driver, top %d" % TOP_NETS)
report.append("%-40s %-30s %6s %9s" % ("why", "unit", "nets", "uW"))
for key, (count, total) in sorted(causes.items(), key=lambda item: -item[1][1])[:TOP_NETS]:
    report.append("%-71s %6d %9.3f" % (key, count, total * 1e6))

with open(os.path.join(work, "power_breakdown.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
with open(os.path.join(work, "idle_nets.tsv"), "w") as handle:
    handle.write("net\ttoggles_per_s\tcost_w\tswitching_w\tdriver\tunit\n")
    for net in ranked:
        handle.write("%s\t%.5e\t%.5e\t%.5e\t%s\t%s\n" % (net, toggles[net], cost[net], switching.get(net, 0.0),
                                                         driver.get(net, "port"), units.get(driver.get(net), "port")))
with open(os.path.join(work, "cells.tsv"), "w") as handle:
    handle.write("cell\tmaster\tunit\tclass\tclock\tsupply\t%s\n" % "\t".join("%s_total_w" % test for test in tests))
    for instance in logic:
        handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (instance, kinds[instance]["cell"], units[instance],
                                                       classes[instance], domains[instance], supplies[instance],
                                                       "\t".join("%.5e" % windows[test]["power"][instance][3]
                                                                 for test in tests)))
print("\n".join(report))
print("POWER BREAKDOWN DONE (%s)" % os.path.relpath(os.path.join(work, "power_breakdown.rpt"), ROOT))
