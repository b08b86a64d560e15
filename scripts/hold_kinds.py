#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import statistics
import subprocess
import sys

from layout_db import PLATFORM_DIR, ROOT, SRAM_VIEWS, liberty_files

MODES = ("func", "func_sw_off", "shift")
CORNERS = ("slow", "fast")
STATES = ("extracted", "zeroed", "estimated", "unbuffered")
HOLD_MARGIN = 15.0
BINS = (-50.0, -25.0, 0.0, 10.0, 15.0, 25.0)
KINDS = ("scan shift", "flop to flop", "into SRAM", "between clocks", "input to register", "register to output",
         "not timed")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef"]
ADDITIONAL_LEFS = ["lef/%s.lef" % macro for macro in SRAM_VIEWS] + ["lef/asap7sc7p5t_28_SL_1x_220121a.lef",
                                                                    "lef/asap7sc7p5t_28_R_1x_220121a.lef"]


def fail(message):
    sys.exit("hold_kinds: " + message)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail("cannot read %s %s" % (what, path))
    return path


parser = argparse.ArgumentParser(description="Hold buffers of the routed database by the kind of path that needed "
                                             "them, with the hold slack their endpoints have without them.")
parser.add_argument("--results", required=True, help="flow results folder with 6_final.def and 6_final.v")
parser.add_argument("--views", required=True, help="folder of the run-time SRAM and clock gate views")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, one thread each")
parser.add_argument("--reuse", action="store_true", help="keep session results newer than the database")
args = parser.parse_args()

work = os.path.join(ROOT, args.work)
os.makedirs(work, exist_ok=True)
results = os.path.join(ROOT, args.results)
database = readable(os.path.join(results, "6_final.def"), "routed DEF")
netlist = readable(os.path.join(results, "6_final.v"), "routed netlist")
view_dir = os.path.join(ROOT, args.views)
readable(os.path.join(view_dir, "icg_views.txt"), "clock gate view list (make %s/icg_views.txt)" % args.views)
for name in LEFS + ADDITIONAL_LEFS + ["setRC.tcl", "rcx_patterns.rules"]:
    readable(os.path.join(PLATFORM_DIR, name), "platform file")


# NETLIST
def plain(name):
    return name.strip().lstrip("\\").strip()


directions = {}
blocks = set()
for name in LEFS[1:] + ADDITIONAL_LEFS:
    with open(os.path.join(PLATFORM_DIR, name)) as handle:
        macro = pin = None
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif macro and len(fields) >= 2 and fields[0] == "PIN":
                pin = fields[1]
            elif macro and pin and len(fields) >= 2 and fields[0] == "DIRECTION":
                directions[macro][pin] = fields[1].upper()
            elif macro and len(fields) >= 2 and fields[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
if not directions:
    fail("no cells in the platform's LEF files")

with open(netlist) as handle:
    text = handle.read()
ports = {}
for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;",
                                              text, re.M):
    if high:
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports["%s[%d]" % (plain(name), bit)] = direction
    else:
        ports[plain(name)] = direction
instances = {}
drivers = {}
loads = collections.defaultdict(list)
for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if cell in ("module", "input", "output", "inout", "wire"):
        continue
    if cell not in directions:
        fail("cell %s of %s has no LEF view" % (cell, plain(name)))
    name = plain(name)
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\s*\((\{[^}]*\}|[^()]*)\)", body):
        if value.startswith("{"):
            bits = [plain(net) for net in value[1:-1].split(",")]
            for index, net in enumerate(bits):
                pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net
        else:
            pins[pin] = plain(value)
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if not net:
            continue
        direction = directions[cell].get(pin)
        if direction is None:
            fail("pin %s of cell %s is not in its LEF view" % (pin, cell))
        if direction == "OUTPUT":
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
hold_buffers = sorted(name for name in instances if HOLD_BUFFER.match(name))
if not hold_buffers:
    fail("no hold buffers (hold<N>) in %s" % netlist)


# SESSIONS
# One session a mode and corner, each on one thread. The timer is OpenROAD's on the routed DEF, as in the ECO
# timing view, because the layout tool's own timer read the same database up to 41 ps apart from sign-off.
def session(mode, corner):
    prefix = os.path.join(work, "%s.%s" % (mode, corner))
    outputs = ["%s.%s.txt" % (prefix, state) for state in STATES + ("removed",)]
    scripts = [os.path.join(ROOT, name) for name in ("scripts/hold_kinds.tcl", "flow/eco_view.tcl")]
    newest_input = max(os.path.getmtime(path) for path in [database] + scripts)
    if args.reuse and all(os.path.exists(path) and os.path.getmtime(path) > newest_input for path in outputs):
        return mode, corner, None
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, PROJECT_DIR=ROOT, PLATFORM_DIR=PLATFORM_DIR, CORNERS=corner,
                       VIEW_DIR=view_dir, ECO_VIEW_DB=database, ECO_VIEW_MODE=mode,
                       ECO_VIEW_SPEF=prefix + ".spef", HOLD_PREFIX=prefix,
                       TECH_LEF=os.path.join(PLATFORM_DIR, LEFS[0]),
                       SC_LEF=os.path.join(PLATFORM_DIR, LEFS[1]),
                       ADDITIONAL_LEFS=" ".join(os.path.join(PLATFORM_DIR, name) for name in ADDITIONAL_LEFS),
                       RCX_RULES=os.path.join(PLATFORM_DIR, "rcx_patterns.rules"))
    environment[corner.upper() + "_LIB_FILES"] = " ".join(liberty_files(corner, args.views))
    with open(prefix + ".log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", scripts[0]],
                                cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if os.path.exists(prefix + ".spef"):
        os.remove(prefix + ".spef")
    missing = [path for path in outputs if not os.path.exists(path)]
    if status != 0 or missing:
        with open(prefix + ".log") as handle:
            tail = "".join(handle.readlines()[-10:])
        return mode, corner, "session %s %s failed (exit %d), see %s:\n%s" % (mode, corner, status,
                                                                           prefix + ".log", tail)
    return mode, corner, None


sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    errors = [error for _, _, error in pool.map(lambda pair: session(*pair), sessions) if error]
if errors:
    fail("\n".join(errors))


def read_paths(path):
    paths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["endpoint", "slack_ps", "startpoint", "start_clock", "end_clock"]:
        fail("no header in %s" % path)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            fail("unreadable line in %s: %s" % (path, line))
        endpoint, slack, start, start_clock, end_clock = fields
        try:
            value = float(slack)
        except ValueError:
            fail("unreadable slack in %s: %s" % (path, line))
        if endpoint not in paths or value < paths[endpoint][0]:
            paths[endpoint] = (value, start, start_clock, end_clock)
    if not paths:
        fail("no hold paths in %s" % path)
    return paths


timing = {}
removal = {}
for mode, corner in sessions:
    prefix = os.path.join(work, "%s.%s" % (mode, corner))
    for state in STATES:
        timing[mode, corner, state] = read_paths("%s.%s.txt" % (prefix, state))
    removal[mode, corner] = {}
    with open(prefix + ".removed.txt") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                fail("unreadable line in %s.removed.txt: %s" % (prefix, line.strip()))
            removal[mode, corner][fields[0]] = int(fields[1])

# The placement estimate's error on the design as built is taken off the slack without the buffers, endpoint by
# endpoint. That error is taken to lie mostly in the clock and launch wires, which the removal leaves as they are.
for key in sessions:
    extracted, estimated = timing[key + ("extracted",)], timing[key + ("estimated",)]
    timing[key + ("corrected",)] = {
        endpoint: (path[0] + extracted[endpoint][0] - estimated[endpoint][0],) + path[1:]
        for endpoint, path in timing[key + ("unbuffered",)].items()
        if endpoint in extracted and endpoint in estimated}


for mode, corner in sessions:
    counts = removal[mode, corner]
    if counts.get("hold_buffers") != len(hold_buffers) or counts.get("left") != 0:
        fail("the %s %s session removed %s of %d hold buffers, %s left" % (
            mode, corner, counts.get("removed"), len(hold_buffers), counts.get("left")))


# CONES
# The endpoints behind each hold buffer, through further hold buffers and combinational cells, up to register
# and macro pins and output ports.
def is_stop(cell):
    return cell in blocks or SEQUENTIAL.match(cell)


cones = {}


def cone(net):
    if net in cones:
        return cones[net]
    cones[net] = frozenset()
    found = set()
    if ports.get(net) == "output":
        found.add(net)
    for name, pin in loads[net]:
        cell, pins = instances[name]
        if is_stop(cell):
            found.add("%s/%s" % (name, pin))
            continue
        for out_pin, out_net in pins.items():
            if directions[cell].get(out_pin) == "OUTPUT" and out_net:
                found |= cone(out_net)
    cones[net] = frozenset(found)
    return cones[net]


sys.setrecursionlimit(100000)
buffer_cones = {name: cone(instances[name][1]["Y"]) for name in hold_buffers}
buffered = set().union(*buffer_cones.values())


# KINDS
# An endpoint takes the kind of its worst hold path without the hold buffers over every mode and corner.
def worst_path(endpoint):
    worst = None
    for mode, corner in sessions:
        path = timing[mode, corner, "corrected"].get(endpoint)
        if path and (worst is None or path[0] < worst[0]):
            worst = path
    return worst


def kind_of(endpoint):
    worst = worst_path(endpoint)
    if worst is None:
        return "not timed"
    slack, start, start_clock, end_clock = worst
    if "/" not in endpoint:
        return "register to output"
    if "/" not in start:
        return "input to register"
    if instances[endpoint.rsplit("/", 1)[0]][0] in blocks:
        return "into SRAM"
    if start_clock != end_clock:
        return "between clocks"
    if endpoint.endswith("/SI"):
        return "scan shift"
    return "flop to flop"


def worst_unbuffered(endpoint):
    values = [timing[key + ("corrected",)][endpoint][0] for key in sessions
              if endpoint in timing[key + ("corrected",)]]
    return min(values) if values else None


endpoint_kind = {endpoint: kind_of(endpoint) for endpoint in buffered}
endpoint_worst = {endpoint: worst_unbuffered(endpoint) for endpoint in buffered}


def buffer_kind(name):
    timed = [endpoint for endpoint in buffer_cones[name] if endpoint_worst[endpoint] is not None]
    if not timed:
        return "not timed"
    return endpoint_kind[min(timed, key=lambda endpoint: endpoint_worst[endpoint])]


buffer_kinds = {name: buffer_kind(name) for name in hold_buffers}


# CHAIN ENDS
# A cross-check on structure alone: the pin that each chain of hold buffers ends on, and what drives its start.
def chain_end(name):
    ends = collections.Counter()
    for load, pin in loads[instances[name][1]["Y"]]:
        cell = instances[load][0]
        if HOLD_BUFFER.match(load):
            continue
        if cell in blocks:
            ends["SRAM pin"] += 1
        elif SEQUENTIAL.match(cell):
            ends["register " + pin] += 1
        else:
            ends["logic"] += 1
    if ports.get(instances[name][1]["Y"]) == "output":
        ends["output port"] += 1
    return ends


def chain_start(name):
    net = instances[name][1]["A"]
    while net in drivers and HOLD_BUFFER.match(drivers[net][0]):
        net = instances[drivers[net][0]][1]["A"]
    if net not in drivers:
        return "input port" if ports.get(net) == "input" else "undriven"
    driver, pin = drivers[net]
    if driver.startswith("input"):
        return "input buffer"
    if SEQUENTIAL.match(instances[driver][0]):
        return "register " + pin
    return "logic"


end_counts = collections.Counter()
for name in hold_buffers:
    end_counts.update(chain_end(name))
heads = [name for name in hold_buffers if not HOLD_BUFFER.match(drivers.get(instances[name][1]["A"], ("", ""))[0])]
start_counts = collections.Counter(chain_start(name) for name in heads)


# REPORT
def cell_name(name):
    return re.sub(r"_ASAP7_75t_", "_", instances[name][0])


def bin_label(index):
    if index == 0:
        return "< %g" % BINS[0]
    if index == len(BINS):
        return ">= %g" % BINS[-1]
    return "%g to %g" % (BINS[index - 1], BINS[index])


def bin_index(value):
    return sum(1 for edge in BINS if value >= edge)


problems = []
lines = ["Hold buffers by the kind of path that needed them",
         "Database: %s (%s)" % (shown(database), shown(netlist)),
         "Timing: OpenROAD on the routed DEF in each sign-off mode, clocks propagated, slack in ps of each",
         "endpoint's worst hold path, 8 ps uncertainty included. As built, the parasitics are extracted. Without",
         "the hold buffers (remove_buffers on the hold<N> instances) the joined nets have no routed wires, so",
         "every net is estimated from placement (estimate_parasitics -placement). The figures below are that",
         "slack less the estimate's error on the same endpoint as built (placement estimate minus extraction).",
         "An endpoint is buffered when a hold buffer lies in its fan-in. It takes the kind of its worst path",
         "without the buffers over every mode and corner, and a buffer takes the kind of its worst endpoint.",
         ""]

by_kind = collections.defaultdict(list)
for endpoint, kind in endpoint_kind.items():
    by_kind[kind].append(endpoint)
header = "%-19s %7s %9s %7s  %s" % ("kind", "buffers", "endpoints", "< %g ps" % HOLD_MARGIN, "cells")
lines += ["Buffers and endpoints by kind (endpoints below the repair margin of %g ps without the buffers)"
          % HOLD_MARGIN, header, "-" * len(header)]
for kind in KINDS:
    buffers = [name for name in hold_buffers if buffer_kinds[name] == kind]
    endpoints = by_kind.get(kind, [])
    if not buffers and not endpoints:
        continue
    short = sum(1 for endpoint in endpoints if endpoint_worst[endpoint] is not None
                and endpoint_worst[endpoint] < HOLD_MARGIN)
    cells = collections.Counter(cell_name(name) for name in buffers)
    lines.append("%-19s %7d %9d %7d  %s" % (kind, len(buffers), len(endpoints), short,
                                            ", ".join("%s %d" % item for item in sorted(cells.items()))))
lines.append("%-19s %7d %9d" % ("total", len(hold_buffers), len(buffered)))
for endpoint in sorted(by_kind.get("not timed", [])):
    lines.append("not timed in any sign-off mode: %s" % endpoint)


def worst_table(title, state):
    header = "%-19s" % "kind" + "".join("%13s" % ("%s %s" % (mode.replace("func_sw_off", "sw_off"), corner))
                                        for mode, corner in sessions)
    table = ["", title, header, "-" * len(header)]
    for kind in KINDS:
        endpoints = by_kind.get(kind, [])
        if not endpoints or kind == "not timed":
            continue
        row = "%-19s" % kind
        for key in sessions:
            values = [timing[key + (state,)][endpoint][0] for endpoint in endpoints
                      if endpoint in timing[key + (state,)]]
            row += "%13s" % ("%.1f" % min(values) if values else "-")
        table.append(row)
    return table


lines += worst_table("Worst hold slack without the hold buffers, per mode and corner", "corrected")
lines += worst_table("The same, placement estimate alone", "unbuffered")
lines += worst_table("Hold buffers kept with their routed wires but annotated with no delay", "zeroed")

lines += ["", "Mode and corner that bind each buffered endpoint without the buffers (within 0.5 ps of its worst)"]
for kind in KINDS:
    endpoints = by_kind.get(kind, [])
    if not endpoints or kind == "not timed":
        continue
    binding = collections.Counter()
    for endpoint in endpoints:
        worst = endpoint_worst[endpoint]
        near = [(mode, corner) for mode, corner in sessions if endpoint in timing[mode, corner, "corrected"]
                and timing[mode, corner, "corrected"][endpoint][0] <= worst + 0.5]
        corners = sorted({corner for _, corner in near})
        modes = sorted({mode for mode, _ in near}, key=MODES.index)
        binding["%s, %s" % ("+".join(corners), "+".join(modes))] += 1
    lines.append("%-19s %s" % (kind, "; ".join("%s: %d" % item for item in binding.most_common())))

directions = collections.Counter("%s>%s" % worst_path(endpoint)[2:] for endpoint in by_kind.get("between clocks", []))
lines.append("between clocks by direction: " + ", ".join("%s %d" % item for item in directions.most_common()))

lines += ["", "Histogram of each buffered endpoint's worst slack without the buffers, over every mode and corner"]
header = "%-19s" % "kind" + "".join("%12s" % bin_label(index) for index in range(len(BINS) + 1))
lines += [header, "-" * len(header)]
for kind in KINDS:
    endpoints = [endpoint for endpoint in by_kind.get(kind, []) if endpoint_worst[endpoint] is not None]
    if not endpoints:
        continue
    counts = collections.Counter(bin_index(endpoint_worst[endpoint]) for endpoint in endpoints)
    lines.append("%-19s" % kind + "".join("%12d" % counts[index] for index in range(len(BINS) + 1)))

lines += ["", "Placement estimate against extraction on the design as built (estimate minus extracted hold slack, ps)"]
header = "%-12s %-6s %-9s %8s %7s %7s %8s %8s" % ("mode", "corner", "endpoints", "count", "mean", "stdev",
                                                  "min", "max")
lines += [header, "-" * len(header)]
for mode, corner in sessions:
    extracted = timing[mode, corner, "extracted"]
    estimated = timing[mode, corner, "estimated"]
    for label, group in (("buffered", buffered), ("all", extracted.keys())):
        errors = [estimated[endpoint][0] - extracted[endpoint][0] for endpoint in group
                  if endpoint in extracted and endpoint in estimated]
        if len(errors) < 2:
            problems.append("no %s endpoints timed in both views in %s %s" % (label, mode, corner))
            continue
        lines.append("%-12s %-6s %-9s %8d %7.2f %7.2f %8.1f %8.1f" % (
            mode, corner, label, len(errors), statistics.fmean(errors), statistics.stdev(errors), min(errors),
            max(errors)))

lines += ["", "Without the buffers: the corrected estimate minus the view with buffers of no delay "
              "(buffered endpoints, ps)"]
lines += [header, "-" * len(header)]
for mode, corner in sessions:
    corrected = timing[mode, corner, "corrected"]
    zeroed = timing[mode, corner, "zeroed"]
    errors = [corrected[endpoint][0] - zeroed[endpoint][0] for endpoint in buffered
              if endpoint in corrected and endpoint in zeroed]
    if len(errors) < 2:
        problems.append("no buffered endpoints timed in both views in %s %s" % (mode, corner))
        continue
    lines.append("%-12s %-6s %-9s %8d %7.2f %7.2f %8.1f %8.1f" % (
        mode, corner, "buffered", len(errors), statistics.fmean(errors), statistics.stdev(errors), min(errors),
        max(errors)))

lines += ["", "Scan inputs timed for hold as built (SI endpoints with a hold path, extracted)"]
scan_inputs = sum(1 for name, (cell, pins) in instances.items() if SEQUENTIAL.match(cell) and "SI" in pins)
for mode, corner in sessions:
    timed = [endpoint for endpoint in timing[mode, corner, "extracted"] if endpoint.endswith("/SI")]
    worst = min(timing[mode, corner, "extracted"][endpoint][0] for endpoint in timed) if timed else None
    lines.append("%-12s %-6s %5d of %d, worst %s" % (mode, corner, len(timed), scan_inputs,
                                                     "%.1f ps" % worst if worst is not None else "-"))

lines += ["", "Chains of hold buffers by what they end on (loads) and what drives their first buffer (chains)"]
lines.append("ends:   " + ", ".join("%s %d" % item for item in end_counts.most_common()))
lines.append("starts: " + ", ".join("%s %d" % item for item in start_counts.most_common()))

with open(os.path.join(work, "hold_kinds.rpt"), "w") as handle:
    handle.write("\n".join(lines + [""] + problems) + "\n")
with open(os.path.join(work, "hold_endpoints.csv"), "w") as handle:
    handle.write("endpoint,kind,%s\n" % ",".join("%s_%s_%s" % (mode, corner, state) for mode, corner in sessions
                                                  for state in STATES))
    for endpoint in sorted(buffered):
        values = []
        for key in sessions:
            for state in STATES:
                path = timing[key + (state,)].get(endpoint)
                values.append("%.2f" % path[0] if path else "")
        handle.write("%s,%s,%s\n" % (endpoint, endpoint_kind[endpoint], ",".join(values)))
print("\n".join(lines))
for problem in problems:
    print("ERROR " + problem)
print("HOLD KINDS %s" % ("FAIL" if problems else "DONE"))
sys.exit(1 if problems else 0)
