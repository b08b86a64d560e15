#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

import clock_pin_skew
import grade

ROOT = Path(__file__).resolve().parent.parent
RUN = "sign-off run of commit COMMIT"
EDGES = ("west", "north", "east", "south")


class InputError(Exception):
    pass


def shown(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)


def existing(path, what):
    if not path.is_file():
        raise InputError(f"{what} not found: {shown(path)}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# DEF

def def_statements(handle, path, end):
    """Statements of one DEF section up to its END line, each joined up to its semicolon."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped == f"END {end}":
            if text:
                raise InputError(f"{shown(path)}: statement without ';' before END {end}")
            return
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise InputError(f"{shown(path)}: no END {end}")


STD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$")
UNPLACED = re.compile(r"^- (\S+) (\S+)( \+ SOURCE \w+)? ;$")
PIN_HEAD = re.compile(r"^- (\S+) \+ NET (\S+)(.*?)(?= \+ PORT| \+ LAYER|;)")
PORT_LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PORT_PLACE = re.compile(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")


def read_def(path):
    existing(path, "DEF")
    layout = {"rows": [], "macros": [], "pins": [], "regions": {}}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", stripped)
                if len(points) != 2:
                    raise InputError(f"{shown(path)}: die area is not a rectangle: {stripped}")
                layout["die"] = [int(value) for point in points for value in point]
            elif stripped.startswith("ROW "):
                match = ROW.match(stripped)
                if not match:
                    raise InputError(f"{shown(path)}: unparsed row: {stripped}")
                x, y, count_x, count_y, step_x = (int(match.group(i)) for i in (3, 4, 6, 7, 8))
                if count_y != 1 or step_x <= 0:
                    raise InputError(f"{shown(path)}: row not along x: {stripped}")
                layout["rows"].append((x, y, x + count_x * step_x))
            elif stripped.startswith("REGIONS "):
                for statement in def_statements(handle, path, "REGIONS"):
                    match = re.match(r"^- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( .*)? ;$", statement)
                    if not match:
                        raise InputError(f"{shown(path)}: unparsed region: {statement}")
                    layout["regions"][match.group(1)] = [int(match.group(i)) for i in range(2, 6)]
            elif stripped.startswith("COMPONENTS "):
                for statement in def_statements(handle, path, "COMPONENTS"):
                    match = COMPONENT.match(statement) or UNPLACED.match(statement)
                    if not match:
                        raise InputError(f"{shown(path)}: unparsed component: {statement}")
                    if not STD_CELL.search(match.group(2)):
                        if match.re is UNPLACED:
                            raise InputError(f"{shown(path)}: macro {match.group(1)} is not placed")
                        layout["macros"].append((match.group(1), match.group(2)))
            elif stripped.startswith("PINS "):
                for statement in def_statements(handle, path, "PINS"):
                    layout["pins"].append(parse_pin(statement, path))
                break

        # The nets are not needed, but a DEF still being written must not pass as whole.
        handle.seek(0, 2)
        handle.seek(max(0, handle.tell() - 4096))
        if handle.read().split()[-2:] != ["END", "DESIGN"]:
            raise InputError(f"{shown(path)}: does not end with END DESIGN (still being written?)")

    for key, what in (("units", "UNITS"), ("die", "DIEAREA"), ("rows", "ROW")):
        if not layout.get(key):
            raise InputError(f"{shown(path)}: no {what}")
    if not layout["pins"]:
        raise InputError(f"{shown(path)}: no PINS section")
    return layout


def parse_pin(statement, path):
    head = PIN_HEAD.match(statement)
    if not head:
        raise InputError(f"{shown(path)}: unparsed pin: {statement}")
    attributes = head.group(3)
    direction = re.search(r"\+ DIRECTION (\w+)", attributes)
    use = re.search(r"\+ USE (\w+)", attributes)
    if not direction:
        raise InputError(f"{shown(path)}: pin {head.group(1)} has no direction")
    ports = []
    for part in re.split(r" \+ PORT", statement[head.end():]):
        if not part.strip(" ;"):
            continue
        layers = PORT_LAYER.findall(part)
        place = PORT_PLACE.search(part)
        if not layers or not place:
            raise InputError(f"{shown(path)}: pin {head.group(1)} has a port without layer or placement: {part}")
        ports.append({"layers": sorted({layer[0] for layer in layers}),
                      "x": int(place.group(2)), "y": int(place.group(3))})
    return {"name": head.group(1), "net": head.group(2), "special": "+ SPECIAL" in attributes,
            "direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "ports": ports}


def outline(layout):
    rows = layout["rows"]
    heights = sorted({y for _, y, _ in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        raise InputError("the DEF has a single row, so the row height is unknown")
    core = [min(x for x, _, _ in rows), heights[0], max(x1 for _, _, x1 in rows), heights[-1] + min(steps)]
    return layout["die"], core


# PINS

def pin_edge(x, y, die, units):
    tolerance = units
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > tolerance:
        raise InputError(f"pin at ({x / units:.3f}, {y / units:.3f}) lies on no die edge")
    return edge


def bus_ranges(indices):
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def signal_buses(layout):
    units = layout["units"]
    groups = defaultdict(lambda: {"indices": [], "layers": set(), "positions": []})
    for pin in layout["pins"]:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1:
            raise InputError(f"signal pin {pin['name']} has {len(pin['ports'])} ports")
        port = pin["ports"][0]
        edge = pin_edge(port["x"], port["y"], layout["die"], units)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        group = groups[(edge, base, pin["direction"].lower())]
        group["indices"].append(index)
        group["layers"].update(port["layers"])
        along = port["y"] if edge in ("west", "east") else port["x"]
        group["positions"].append(along / units)

    buses = []
    for (edge, base, direction), group in groups.items():
        indices = group["indices"]
        if None in indices:
            if len(indices) > 1:
                raise InputError(f"pin {base} appears both as a scalar and as a bus bit")
            name = base
        else:
            name = f"{base}[{bus_ranges(indices)}]"
        buses.append({"edge": edge, "name": name, "base": base, "direction": direction, "width": len(indices),
                      "layers": sorted(group["layers"]), "low": min(group["positions"]),
                      "high": max(group["positions"])})
    buses.sort(key=lambda bus: (EDGES.index(bus["edge"]), bus["low"], bus["name"]))
    return buses


def port_names(layout):
    return {pin["name"]: pin["direction"].lower() for pin in layout["pins"] if not pin["special"]}


def name_patterns(patterns, names):
    """Ports that Tcl glob patterns match, written as buses."""
    matched = defaultdict(list)
    for pattern in patterns:
        hits = [name for name in names if fnmatch.fnmatchcase(name, pattern)]
        if not hits:
            raise InputError(f"the constraints' port pattern {pattern} matches no pin of the DEF")
        for name in hits:
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if match:
                matched[match.group(1)].append(int(match.group(2)))
            else:
                matched[name] = []
    return ", ".join(f"{base}[{bus_ranges(indices)}]" if indices else base for base, indices in matched.items())


# BUMPS

def read_bumps(path, layout):
    existing(path, "bump file")
    units = layout["units"]
    bumps = []
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["x", "y", "net", "pad"]:
        raise InputError(f"{shown(path)}: header is not x,y,net,pad")
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != 4 or not re.fullmatch(r"\w+", row[2]):
                raise ValueError
            x, y, pad = float(row[0]), float(row[1]), float(row[3])
        except ValueError:
            raise InputError(f"{shown(path)} line {number}: unparsed bump row: {','.join(row)}") from None
        if pad <= 0:
            raise InputError(f"{shown(path)} line {number}: pad size {pad}")
        bumps.append({"x": x, "y": y, "net": row[2], "pad": pad})
    if not bumps:
        raise InputError(f"{shown(path)}: no bumps")

    # Each bump must sit over a supply pin of its own net, so that bump file and DEF come from one layout.
    supply = defaultdict(list)
    for pin in layout["pins"]:
        if pin["special"]:
            supply[pin["net"]] += [(port["x"] / units, port["y"] / units) for port in pin["ports"]]
    for bump in bumps:
        half = bump["pad"] / 2
        if not any(abs(x - bump["x"]) <= half and abs(y - bump["y"]) <= half for x, y in supply[bump["net"]]):
            raise InputError(f"{shown(path)}: the bump at ({bump['x']:.3f}, {bump['y']:.3f}) carries "
                             f"{bump['net']}, but the DEF has no {bump['net']} pin under its pad")
    return bumps


# SCAN CHAINS

SCAN_HEADER = ["chain", "scan_in", "scan_out", "supply", "clock", "unit", "flops", "inverting"]


def read_scan_chains(path, names):
    existing(path, "scan chain file")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != SCAN_HEADER:
        raise InputError(f"{shown(path)}: header is not {','.join(SCAN_HEADER)}")
    chains = []
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != len(SCAN_HEADER) or row[7] not in ("0", "1"):
                raise ValueError
            chain = dict(zip(SCAN_HEADER, row))
            chain["chain"] = int(chain["chain"])
            chain["flops"] = int(chain["flops"])
        except ValueError:
            raise InputError(f"{shown(path)} line {number}: unparsed chain row: {','.join(row)}") from None
        if names.get(chain["scan_in"]) != "input" or names.get(chain["scan_out"]) != "output":
            raise InputError(f"{shown(path)} line {number}: {chain['scan_in']} or {chain['scan_out']} "
                             "is not a port of the DEF in that direction")
        chains.append(chain)
    if not chains:
        raise InputError(f"{shown(path)}: no chains")
    if len({chain["chain"] for chain in chains}) != len(chains):
        raise InputError(f"{shown(path)}: a chain number appears twice")
    return sorted(chains, key=lambda chain: chain["chain"])


# SIGN-OFF REPORT

def read_report(folder):
    path = existing(folder / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{shown(path)}: {error}") from None
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise InputError(f"{shown(path)}: no '{key}'")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"the sign-off report has no figure {name}")
    return float(value)


def read_sinks(folder, modes, corners):
    """Clock latencies of the registers, by mode, corner and clock, in ns."""
    sinks = {}
    for mode in modes:
        for corner in corners:
            path = existing(folder / "timing" / mode / corner / "sta.tsv", "timing table")
            found = defaultdict(list)
            clocks = []
            for number, line in enumerate(path.read_text().splitlines(), 1):
                fields = line.split("\t")
                try:
                    if fields[0] == "sink":
                        if len(fields) != 4:
                            raise ValueError
                        found[fields[1]].append(float(fields[3]))
                    elif fields[0] == "clock":
                        clocks.append(fields[1])
                except ValueError:
                    raise InputError(f"{shown(path)} line {number}: unparsed sink line: {line}") from None
            if not clocks:
                raise InputError(f"{shown(path)}: no clock lines")
            for clock in clocks:
                if not found.get(clock):
                    raise InputError(f"{shown(path)}: no sink lines of {clock}")
            sinks[(mode, corner)] = dict(found)
    return sinks


DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")


def read_drops(report, scale, limit):
    check = report["checks"].get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise InputError("the sign-off report has no ir check with items")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise InputError(f"unparsed ir item {name}: {item.get('text')}")
        allowed = float(match.group(2))
        if abs(allowed * scale - limit) > 1e-6:
            raise InputError(f"sign-off holds {name} to {allowed}% at 1x, which is not {limit}% at {scale}x")
        drops[name[5:]] = {"pct": float(match.group(1)), "mv": float(match.group(3)), "at": match.group(4),
                           "x": float(match.group(5)), "y": float(match.group(6))}
    feeds = {}
    for note in check.get("notes", []):
        for net, count in re.findall(r"(\w+) at the (\d+) points", note):
            feeds[net] = int(count)
    return drops, feeds


def read_rail_power(folder, nets):
    """Power that the drop analysis put on each rail, in W, and the supply voltage of each, from its log."""
    power, supply = {}, {}
    for net in nets:
        path = existing(folder / "ir" / f"{net}.log", "drop analysis log")
        text = path.read_text()
        total = re.search(r"^Total power\s*: ([-+.\deE]+) W$", text, re.M)
        volts = re.search(r"^Supply voltage\s*: ([-+.\deE]+) V$", text, re.M)
        if not total or not volts:
            raise InputError(f"{shown(path)}: no 'Total power' or 'Supply voltage' line")
        power[net], supply[net] = float(total.group(1)), float(volts.group(1))
    return power, max(supply.values())


# CONSTRAINTS

def tcl_statements(path):
    """Commands of a Tcl file with brackets and braces closed, with their first line number."""
    text, start, depth = [], 0, 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not text and (not stripped or stripped.startswith("#")):
            continue
        if not text:
            start = number
        text.append(stripped)
        depth += stripped.count("[") + stripped.count("{") - stripped.count("]") - stripped.count("}")
        if depth == 0:
            yield start, " ".join(text)
            text = []
    if text:
        raise InputError(f"{shown(path)} line {start}: unclosed bracket or brace")


PORTS_SET = re.compile(r"^set (\w+) \[get_ports (\{[^}]*\}|\S+)\]$")
ARRIVAL_SET = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\$\w+|[\d.]+) "
                   r"(\$\w+|\[get_ports (?:\{[^}]*\}|\S+)\])$")


def ports_of(text):
    return text.strip("{}[]").removeprefix("get_ports ").strip("{}").split()


def read_port_delays(path):
    """Port delays of one ports_*.tcl as (direction, clock, side, value or variable, port patterns)."""
    existing(path, "constraints file")
    variables, clocks, delays = {}, {}, []
    for number, statement in tcl_statements(path):
        if statement.startswith("source ") and statement.endswith("/sdc.tcl"):
            continue
        match = PORTS_SET.match(statement)
        if match:
            variables[match.group(1)] = ports_of(match.group(2))
            continue
        match = ARRIVAL_SET.match(statement)
        if match:
            clocks[match.group(1)] = match.group(2)
            continue
        match = DELAY.match(statement)
        if not match:
            raise InputError(f"{shown(path)} line {number}: unparsed line: {statement}")
        direction, reference, side, value, target = match.groups()
        if reference not in clocks:
            raise InputError(f"{shown(path)} line {number}: ${reference} is not set by at_mean_arrival")
        if target.startswith("$"):
            if target[1:] not in variables:
                raise InputError(f"{shown(path)} line {number}: {target} is not set")
            patterns = variables[target[1:]]
        else:
            patterns = ports_of(target)
        delays.append((direction, clocks[reference], side, value, tuple(patterns)))
    return delays


def read_mode(path):
    """Numeric variables and the ports files that a mode's SDC sources."""
    existing(path, "mode SDC")
    numbers, sources = {}, []
    for _, statement in tcl_statements(path):
        match = re.match(r"^set (\w+) (\d+(?:\.\d+)?)$", statement)
        if match:
            numbers[match.group(1)] = float(match.group(2))
        match = re.match(r"^source \$constraints_dir/(\S+)$", statement)
        if match:
            sources.append(match.group(1))
    return numbers, sources


def budgets(constraints, modes, grade_name):
    """Rows of (direction, clock, ports) with the max and min delay in ps for each mode."""
    rows, periods = {}, {}
    files = [constraints / f"{mode}.sdc" for mode in modes]
    for mode in modes:
        mode_path = constraints / f"{mode}.sdc"
        numbers, sources = read_mode(mode_path)
        # A mode that sources the grade script takes the grade's periods.
        if "grade.tcl" in sources:
            try:
                numbers.update({f"{clock[:-4]}_period": value for clock, value in grade.periods(grade_name).items()})
            except grade.GradeError as error:
                raise InputError(str(error)) from None
            if constraints / "grade.tcl" not in files:
                files.append(constraints / "grade.tcl")
        for clock in ("core", "ctl"):
            if f"{clock}_period" not in numbers:
                raise InputError(f"{shown(mode_path)}: no {clock}_period")
            periods[(f"{clock}_clk", mode)] = numbers[f"{clock}_period"]
        ports_files = [name for name in sources if name.startswith("ports_")]
        if not ports_files:
            raise InputError(f"{shown(mode_path)}: sources no ports_*.tcl")
        for name in ports_files:
            path = constraints / name
            if path not in files:
                files.append(path)
            for direction, clock, side, value, patterns in read_port_delays(path):
                if value.startswith("$"):
                    if value[1:] not in numbers:
                        raise InputError(f"{shown(mode_path)}: {value} is not set, but {name} uses it")
                    value = numbers[value[1:]]
                row = rows.setdefault((direction, clock, patterns), {})
                if (side, mode) in row:
                    raise InputError(f"{name}: two -{side} delays on {' '.join(patterns)}")
                row[(side, mode)] = float(value)
    for key, row in rows.items():
        for mode in modes:
            for side in ("max", "min"):
                if (side, mode) not in row:
                    raise InputError(f"mode {mode} sets no -{side} delay on {' '.join(key[2])}")
    return rows, periods, files


# RST

def list_table(target, title, header, rows):
    lines = [f".. _{target}:", "", f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(cell)).rstrip())
    return lines + [""]


def ps(value):
    return f"{value * 1000:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Write the tables of the integration notes.")
    parser.add_argument("--commit", required=True, help="commit of the sign-off run")
    parser.add_argument("--grade", required=True, choices=grade.GRADES, help="speed grade of the run")
    parser.add_argument("--def", dest="def_file", required=True, help="the run's routed DEF")
    parser.add_argument("--bumps", required=True, help="bumps.csv beside it")
    parser.add_argument("--scan-chains", required=True, help="scan_chains.csv beside it")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--eco-timing", required=True, help="folder of the ECO timing view of the same layout")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "func_sw_off", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--ir-limit", type=float, default=3.0, help="the specification's drop limit in percent")
    parser.add_argument("--ir-scale", type=float, default=1.25, help="workload at which that limit applies")
    parser.add_argument("--allow-changed", action="store_true",
                        help="accept a DEF or mode SDC that differs from what the sign-off run read, and say so")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    args = parser.parse_args()

    try:
        text = generate(args)
    except (InputError, clock_pin_skew.InputError, OSError) as error:
        sys.exit(f"integration_tables: {error}")
    out = ROOT / args.out
    out.write_text(text)
    print(f"integration_tables: wrote {shown(out)}")


def generate(args):
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        raise InputError(f"--commit {args.commit} is not a commit hash")
    run = RUN.replace("COMMIT", args.commit[:7])
    path = {name: ROOT / getattr(args, name)
            for name in ("def_file", "bumps", "scan_chains", "signoff", "constraints", "eco_timing")}
    if not path["signoff"].is_dir():
        raise InputError(f"sign-off folder not found: {shown(path['signoff'])}")

    report = read_report(path["signoff"])
    layout = read_def(path["def_file"])
    names = port_names(layout)
    bumps = read_bumps(path["bumps"], layout)
    chains = read_scan_chains(path["scan_chains"], names)
    sinks = read_sinks(path["signoff"], args.modes, args.corners)
    drops, feeds = read_drops(report, args.ir_scale, args.ir_limit)
    port_rows, periods, constraint_files = budgets(path["constraints"], args.modes, args.grade)
    view_corners = {"SS": "slow", "FF": "fast"}
    unknown = [corner for corner in args.corners if corner not in view_corners]
    if unknown:
        raise InputError(f"the ECO timing view has no corner for {', '.join(unknown)}")
    view = clock_pin_skew.read_view(path["eco_timing"], args.modes, [view_corners[corner] for corner in args.corners])
    digest_file = existing(path["eco_timing"] / "database.sha256", "digest of the layout the ECO view timed")
    view_digest = (digest_file.read_text().split() or [""])[0]

    # INPUTS AGAINST THE RUN
    # A layout rebuilt after the run, or constraints edited since, would put figures of one layout beside
    # pins of another, so such inputs stop the generator unless --allow-changed is given.
    read_by_run = {}
    for key, digest in report["inputs"].items():
        read_by_run[(ROOT / key).resolve()] = digest
    # An ECO's run reads its start DEF too, so the DEF is the one whose path ends as the given one does.
    def_inputs = {key: digest for key, digest in report["inputs"].items() if key.endswith(".def")}
    def_digests = [digest for key, digest in def_inputs.items() if str(path["def_file"]).endswith(key)]
    if len(def_inputs) == 1:
        def_digests = list(def_inputs.values())
    if len(def_digests) != 1:
        raise InputError(f"the sign-off report lists DEF inputs {sorted(def_inputs)}, and not one of them is "
                         f"{shown(path['def_file'])}")
    status = {}
    changed = []
    for item in [path["def_file"]] + constraint_files:
        digest = sha256(item)
        expected = def_digests[0] if item == path["def_file"] else read_by_run.get(item.resolve())
        if expected is None:
            status[item] = "not among the run's inputs"
        elif expected == digest:
            status[item] = "as read by the run"
        else:
            status[item] = "changed since the run read it"
            changed.append(shown(item))
    if view_digest == def_digests[0]:
        status["eco_timing"] = "layout as read by the run"
    else:
        status["eco_timing"] = "another layout than the run read"
        changed.append(f"{shown(path['eco_timing'])} (timed layout)")
    if changed and not args.allow_changed:
        raise InputError(f"changed since the sign-off run read them: {', '.join(changed)} "
                         "(run sign-off again, or pass --allow-changed to tabulate them as they are)")

    units = layout["units"]
    die, core = outline(layout)
    if status[path["def_file"]] == "as read by the run":
        layout_run = f"layout of the {run}"
    else:
        layout_run = f"layout rebuilt after the {run}"
    verdict = str(report["verdict"]).upper()
    failed = sorted(name for name, check in report["checks"].items()
                    if isinstance(check, dict) and check.get("status") == "fail")

    command = " ".join(["python3 scripts/integration_tables.py"] + [shlex.quote(word) for word in sys.argv[1:]])
    out = [
        ".. Generated by scripts/integration_tables.py. Do not edit; run it again instead:",
        f"   {command}",
        "   Inputs:",
        f"   {shown(path['signoff'])}/report.json and timing/MODE/CORNER/sta.tsv ({run}, "
        f"verdict {verdict}{', failed: ' + ', '.join(failed) if failed else ''})",
        f"   {shown(path['def_file'])} (sha256 {sha256(path['def_file'])[:12]}, {status[path['def_file']]})",
        f"   {shown(path['bumps'])}",
        f"   {shown(path['scan_chains'])}",
        f"   {shown(path['eco_timing'])}/MODE.CORNER.csv (sha256 {view_digest[:12]}, {status['eco_timing']})",
    ]
    out += [f"   {shown(item)} ({status[item]})" for item in constraint_files]
    out.append("")

    if verdict != "PASS":
        out += [f"The figures below come from a {run} whose verdict is {verdict} "
                f"(failed checks: {', '.join(failed) or 'none listed'}), so they are not signed off.", ""]
    if changed:
        out += [f"These inputs changed after the {run} read them, and the tables show them as they are now: "
                f"{', '.join(changed)}.", ""]

    # OUTLINE
    def um(value):
        return f"{value / units:.3f}"

    rows = [["Die", f"{um(die[0])}, {um(die[1])}", f"{um(die[2])}, {um(die[3])}",
             f"{um(die[2] - die[0])} x {um(die[3] - die[1])}",
             f"{(die[2] - die[0]) * (die[3] - die[1]) / units ** 2:,.1f}"],
            ["Core (rows)", f"{um(core[0])}, {um(core[1])}", f"{um(core[2])}, {um(core[3])}",
             f"{um(core[2] - core[0])} x {um(core[3] - core[1])}",
             f"{(core[2] - core[0]) * (core[3] - core[1]) / units ** 2:,.1f}"]]
    for name, box in sorted(layout["regions"].items()):
        rows.append([f"Region {name}", f"{um(box[0])}, {um(box[1])}", f"{um(box[2])}, {um(box[3])}",
                     f"{um(box[2] - box[0])} x {um(box[3] - box[1])}",
                     f"{(box[2] - box[0]) * (box[3] - box[1]) / units ** 2:,.1f}"])
    masters = defaultdict(int)
    for _, master in layout["macros"]:
        masters[master] += 1
    out += list_table("outline", f"Outline in um ({layout_run})",
                      ["Item", "Lower left", "Upper right", "Size", "Area (um2)"], rows)
    out += [f"The DEF places {len(layout['macros'])} macros: "
            + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ".", ""]

    # PINS
    rows = [[bus["edge"], f"``{bus['name']}``", bus["direction"], bus["width"], ", ".join(bus["layers"]),
             f"{bus['low']:.3f}", f"{bus['high']:.3f}"] for bus in signal_buses(layout)]
    out += list_table("signal pins", "Signal pins by edge, positions along the edge in um (y on west and east, "
                      f"x on north and south) ({layout_run})",
                      ["Edge", "Pin", "Direction", "Bits", "Layers", "From", "To"], rows)

    # BUMPS
    columns = sorted({bump["x"] for bump in bumps})
    lines = sorted({bump["y"] for bump in bumps}, reverse=True)
    where = {(bump["x"], bump["y"]): bump["net"] for bump in bumps}
    rows = []
    for y in lines:
        cells = [where.get((x, y), "") for x in columns]
        rows.append([f"{y:.3f}"] + [f"**{net}**" if net == "VDD_SW" else net for net in cells])
    counts = defaultdict(int)
    for bump in bumps:
        counts[bump["net"]] += 1
    pads = sorted({bump["pad"] for bump in bumps})
    out += list_table("bump array", f"Bump array, pad centres in um ({layout_run})",
                      ["y / x"] + [f"{x:.3f}" for x in columns], rows)
    out += [f"{len(bumps)} bumps with pads of {', '.join(f'{pad:g}' for pad in pads)} um: "
            + ", ".join(f"{counts[net]} {net}" for net in sorted(counts))
            + ". VDD_SW bumps are set in bold.", ""]

    # SCAN CHAINS
    rows = [[chain["chain"], f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", chain["supply"], chain["clock"],
             chain["unit"], chain["flops"], "yes" if chain["inverting"] == "1" else "no"] for chain in chains]
    out += list_table("scan chains", f"Scan chains ({layout_run})",
                      ["Chain", "Scan in", "Scan out", "Supply", "Clock", "Unit", "Flops", "Inverting"], rows)
    totals = defaultdict(lambda: [0, 0])
    for chain in chains:
        totals[chain["supply"]][0] += 1
        totals[chain["supply"]][1] += chain["flops"]
    lengths = [chain["flops"] for chain in chains]
    out += [f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
            + ", ".join(f"{count} on {supply} with {flops:,} flops"
                        for supply, (count, flops) in sorted(totals.items())) + ".", ""]

    # CLOCK INSERTION
    rows = []
    clocks = sorted({clock for found in sinks.values() for clock in found})
    for clock in clocks:
        for corner in args.corners:
            grouped = defaultdict(list)
            for mode in args.modes:
                latencies = sinks[(mode, corner)].get(clock)
                if not latencies:
                    raise InputError(f"no sinks of {clock} in mode {mode} at {corner}")
                summary = (len(latencies), ps(min(latencies)), ps(sum(latencies) / len(latencies)),
                           ps(max(latencies)))
                grouped[summary].append(mode)
            for (count, low, mean, high), modes in grouped.items():
                rows.append([clock, corner, ", ".join(modes), f"{count:,}", low, mean, high,
                             f"{float(high) - float(low):.1f}"])
    out += list_table("clock insertion", f"Clock insertion delay over the registers in ps ({run})",
                      ["Clock", "Corner", "Modes", "Registers", "Min", "Mean", "Max", "Max - min"], rows)

    rows = []
    for clock in clocks:
        for corner in args.corners:
            rows.append([clock, corner] + [ps(figure(report, f"clock_arrival_{clock}_{mode}_{corner}_ns"))
                                           for mode in args.modes])
    out += list_table("mean clock arrival", f"Mean clock arrival at the registers in ps, figures "
                      f"clock_arrival_CLOCK_MODE_CORNER_ns ({run})", ["Clock", "Corner"] + list(args.modes), rows)

    # IR DROP
    bump_nets = sorted(counts)
    power, nominal = read_rail_power(path["signoff"], bump_nets)
    if nominal <= 0:
        raise InputError("no drop analysis log gives a supply voltage above 0 V")
    rows = []
    for net in bump_nets:
        if net not in drops:
            raise InputError(f"the sign-off ir check has no drop of {net}")
        if net not in feeds:
            raise InputError(f"the sign-off ir check does not say where {net} is fed")
        drop = drops[net]
        scaled = drop["pct"] * args.ir_scale
        rows.append([net, counts[net], feeds[net], f"{power[net] * 1000:.1f}",
                     f"{power[net] / nominal * 1000:.1f}", f"{drop['pct']:.2f}", f"{drop['mv']:.2f}",
                     f"``{drop['at']}`` ({drop['x']:g}, {drop['y']:g})", f"{scaled:.2f}",
                     f"{args.ir_limit - scaled:.2f}"])
    extra = sorted(set(drops) - set(bump_nets))
    if extra:
        raise InputError(f"the sign-off ir check reports {', '.join(extra)}, which no bump carries")
    out += list_table("drop per rail", f"Static IR drop per rail at the 1x workload, fed ideally at the bump pads, "
                      f"current at {nominal:g} V ({run})",
                      ["Rail", "Bumps", "Feed points", "Power (mW)", "Current (mA)", "Worst at 1x (%)",
                       "Worst at 1x (mV)", "Worst point (um)", f"At {args.ir_scale:g}x (%)",
                       f"Left to the chip of {args.ir_limit:g}% (%)"], rows)

    # PORT BUDGETS
    rows = []
    for (direction, clock, patterns), values in port_rows.items():
        minimum = {values[("min", mode)] for mode in args.modes}
        rows.append([", ".join(f"``{part}``" for part in name_patterns(patterns, names).split(", ")),
                     "in" if direction == "input" else "out", clock]
                    + [f"{values[('max', mode)]:g}" for mode in args.modes]
                    + [f"{minimum.pop():g}" if len(minimum) == 1 else " / ".join(
                        f"{values[('min', mode)]:g}" for mode in args.modes)])
    out += list_table("port budgets", "Port budgets in ps against the mean clock arrival, maximum by mode "
                      f"and minimum ({shown(path['constraints'])}/ of the working tree)",
                      ["Ports", "Direction", "Clock"] + list(args.modes) + ["Minimum"], rows)

    rows = [[clock] + [f"{periods[(clock, mode)]:g}" for mode in args.modes]
            for clock in sorted({clock for clock, _ in periods})]
    out += list_table("clock periods",
                      f"Clock periods in ps by mode ({shown(path['constraints'])}/ of the working tree)",
                      ["Clock"] + list(args.modes), rows)

    # SLACK
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            rows.append([mode, corner, ps(figure(report, f"setup_slack_{mode}_{corner}_ns")),
                         ps(figure(report, f"hold_slack_{mode}_{corner}_ns"))])
    out += list_table("block slack", f"Worst slack inside the block and at its ports in ps ({run})",
                      ["Mode", "Corner", "Setup", "Hold"], rows)

    # PATHS BETWEEN THE CLOCKS
    if status["eco_timing"] == "layout as read by the run":
        view_run = f"ECO timing view of the layout of the {run}"
    else:
        view_run = f"ECO timing view of another layout than the {run}"
    forward, backward = clock_pin_skew.FORWARD, clock_pin_skew.BACKWARD
    skew_view = {}
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            reports = view[(mode, view_corners[corner])]
            skew_view[(mode, corner)] = reports
            rows.append([mode, corner] + [f"{reports[(check, clocks)]['slack_ps']:.1f}"
                                          for clocks in (forward, backward) for check in ("setup", "hold")])
    arrow = {forward: "core_clk to ctl_clk", backward: "ctl_clk to core_clk"}
    out += list_table("clock pin slack", f"Worst slack of the paths between the clocks in ps ({view_run})",
                      ["Mode", "Corner"] + [f"{check.capitalize()} {arrow[clocks]}"
                                            for clocks in (forward, backward) for check in ("setup", "hold")], rows)

    # The integration notes quote both limits in their text through these substitutions.
    rows = []
    for direction, (slack, mode, corner, row) in clock_pin_skew.allowance(skew_view).items():
        rows.append([f"``ctl_clk`` {direction} than ``core_clk``", f"{slack:.1f}",
                     f"{row['check']} from {arrow[row['clocks']]}", mode, corner,
                     f"``{row['startpoint']}`` to ``{row['endpoint']}``"])
        if slack < 0:
            raise InputError(f"the paths between the clocks fail in {mode} at {corner} with both pins together")
        out += [f".. |ctl_clk {direction}| replace:: {slack:.1f} ps"]
    out += [f".. |clock pin skew run| replace:: {view_run}", ""]
    out += list_table("clock pin skew", f"Skew allowed between the clock pins in ps, worst over the modes and "
                      f"corners of the table above ({view_run})",
                      ["Pin", "At most", "Limited by", "Mode", "Corner", "Path"], rows)

    rows = []
    for mode in args.modes:
        for corner in args.corners:
            reports = view[(mode, view_corners[corner])]
            rows.append([mode, corner, f"{reports[('hold', 'all')]['slack_ps']:.1f}"]
                        + [f"{reports[('hold', 'all')]['below'][bin]:,}" for bin in clock_pin_skew.BINS])
    out += list_table("hold endpoints", f"Hold endpoints with slack below each bin ({view_run})",
                      ["Mode", "Corner", "Worst (ps)"] + [f"Below {bin} ps" for bin in clock_pin_skew.BINS], rows)

    return "\n".join(out).rstrip() + "\n"


if __name__ == "__main__":
    main()
