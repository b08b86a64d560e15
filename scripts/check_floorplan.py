#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the block's floorplan targets."""
import argparse
import os
import re
import sys
from pathlib import Path

from spare_query import find_clusters, pin_directions, read_nets

UTILIZATION_BAND = (50.0, 57.0)
REGION_SHARE_BAND = (0.33, 0.43)
REGION_END = 0.7
PIN_CHANNEL = 5.0
FACING_CHANNEL = 15.0
BOUNDARY_CLEARANCE = 5.0
SKETCH_WIDTH = 161.0
POSITION_TOLERANCE = 0.05
ORIENT = {"R0": "N", "MY": "FN"}

# Fill of the routed layout. The flow places decaps only at the fill step, in whatever gaps are left, so
# they are fill and not cells here.
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")
OUTLINE = re.compile(r"Outline: cells (\d+\.\d+) um2, macros (\d+\.\d+) um2, core (\d+\.\d+) x (\d+\.\d+) um "
                     r"\((\d+) rows\), utilization (\d+\.\d+)%")
MAKEFILE_FOLDER = "$(dir $(lastword $(MAKEFILE_LIST)))"

# Spare clusters: the least number in each domain, the gates each must hold and the farthest that a
# standard cell may stand from a cluster of its own domain (Manhattan, to the cluster's centre).
SPARE_CLUSTERS = {"VDD_SW": 16, "VDD": 32}
SPARE_KINDS = ("INV", "NAND2", "NOR2", "AOI21", "OAI21", "AOI22", "AO22", "XOR2", "SDFH", "BUF", "TIELO")
SPARE_REACH = 24.0

# Rows of macros from west to east. A group is one macro or a back-to-back pair, at its west edge in a
# core 161 um wide.
PLAN = {
    "north": [(15.0, [("fifo0", "R0"), ("fifo1", "MY")]), (40.0, [("row", "MY")]),
              (75.0, [("ctx0", "R0"), ("ctx1", "MY")]), (110.0, [("init", "R0")])],
    "south": [(15.0, [("fifo3", "R0"), ("fifo2", "MY")]), (75.0, [("ctx3", "R0"), ("ctx2", "MY")])],
}


class Floorplan:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"the DEF has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_units(text):
    return float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def read_rows(text, units):
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units, int(step_y) / units))
    return rows


def read_components(text, units):
    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
        else:
            components[name] = (master, None, None, None)
    return components


def read_def(path):
    text = Path(path).read_text()
    units = read_units(text)
    die = [int(value) / units for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    rows = read_rows(text, units)
    components = read_components(text, units)

    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = (use.group(1) if use else "SIGNAL", layer.group(1) if layer else None,
                      (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)

    regions = {}
    for statement in section(text, "REGIONS"):
        match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?TYPE (\S+)", statement, re.S)
        name, x0, y0, x1, y1, kind = match.groups()
        regions[name] = ([int(value) / units for value in (x0, y0, x1, y1)], kind)

    groups = {}
    for statement in section(text, "GROUPS"):
        words = statement.split()
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(word)
        groups[words[1]] = members

    blockages = []
    for statement in section(text, "BLOCKAGES"):
        if not statement.startswith("- PLACEMENT"):
            continue
        match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        box = [int(value) / units for value in match.groups()]
        blockages.append((box, "+ SOFT" in statement))

    return units, die, rows, components, pins, regions, groups, blockages


def read_config(path, settings=None, parents=()):
    path = Path(path).resolve()
    if path in parents:
        raise ValueError(f"{path} includes itself")
    settings = {} if settings is None else settings
    for line in path.read_text().splitlines():
        include = re.match(r"^include\s+(.*)$", line)
        if include:
            for name in include.group(1).replace(MAKEFILE_FOLDER, f"{path.parent}/").split():
                if "$" in name:
                    raise ValueError(f"{path}: cannot resolve the include {name}")
                if not (path.parent / name).is_file():
                    raise ValueError(f"{path}: the include {path.parent / name} does not exist")
                read_config(path.parent / name, settings, parents + (path,))
            continue
        match = re.match(r"^export (\w+)\s*(\??=)\s*(.*)$", line)
        if match and not (match.group(2) == "?=" and match.group(1) in settings):
            settings[match.group(1)] = match.group(3).strip()
    return settings


def numbers(settings, name, count, default):
    if not settings.get(name):
        return default
    try:
        values = tuple(float(word) for word in settings[name].split())
    except ValueError:
        values = ()
    if len(values) != count:
        raise ValueError(f"{name} = {settings[name]} is not {count} numbers")
    return values


def spare_minimums(settings):
    words = settings.get("SPARE_CLUSTERS", "").split()
    if len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        raise ValueError(f"SPARE_CLUSTERS = {settings['SPARE_CLUSTERS']} is not pairs of a domain and a count")
    minimums = dict(SPARE_CLUSTERS)
    minimums.update((domain, int(count)) for domain, count in zip(words[0::2], words[1::2]))
    return minimums


def read_outline(path):
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.startswith("Outline: cells")]
    if not lines:
        raise ValueError(f"{path} has no line 'Outline: cells ...'")
    for line in lines:
        if not OUTLINE.fullmatch(line):
            raise ValueError(f"cannot parse '{line}' in {path}")
    return float(OUTLINE.fullmatch(lines[-1]).group(6))


def core_of(rows):
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 0.27]


def routed_utilization(path, sizes):
    text = Path(path).read_text()
    try:
        units = read_units(text)
        rows = read_rows(text, units)
        components = read_components(text, units)
    except (ValueError, AttributeError) as error:
        raise ValueError(f"{path} is not a complete DEF ({error})")
    if not rows:
        raise ValueError(f"{path} has no rows")
    masters = [master for master, *_ in components.values() if not FILL_MASTERS.match(master)]
    missing = sorted(set(masters) - set(sizes))
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing[:5])} in {path}")
    core = core_of(rows)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters)
    return 100.0 * cell_area / ((core[2] - core[0]) * (core[3] - core[1]))


def plain(name):
    return name.replace("\\", "")


def role_of(name, master, fifo_master):
    """A macro's place in the plan, by instance path; the derivative's FIFO and context RAMs share a master."""
    path = plain(name)
    engine = re.match(r"g_engine\[(\d+)\]\.u_engine\.", path)
    if engine and ".u_engine.u_se_fifo." in path:
        return f"fifo{engine.group(1)}" if master == fifo_master else None
    if engine and ".u_engine.u_backend.u_ctx_store." in path:
        return f"ctx{engine.group(1)}" if master == "fakeregfile_128x64" else None
    if master == "fakeram_256x64" and path.startswith("u_rate_ctrl."):
        return "row"
    if master == "fakeram_256x64" and path.startswith("u_init_table."):
        return "init"
    return None


def inside(box, outer, slack=0.0):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--floorplan-log")
    parser.add_argument("--routed")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        units, die, rows, components, pins, regions, groups, blockages = read_def(args.def_file)
        settings = read_config(args.config)
        die_max = numbers(settings, "DIE_MAX", 2, None)
        band = numbers(settings, "UTILIZATION_BAND", 2, UTILIZATION_BAND)
        if band[0] > band[1]:
            raise ValueError(f"UTILIZATION_BAND = {settings['UTILIZATION_BAND']} is not low then high")
        spare_least = spare_minimums(settings)
        fifo_master = settings.get("FIFO_MACRO", "fakeregfile_64x64")
        starting = read_outline(args.floorplan_log) if args.floorplan_log else None
        lefs = sorted(Path(args.lef_dir).glob("asap7sc7p5t_28_*_1x_*.lef")) + [
            Path(args.lef_dir) / f"{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64")]
        sizes = read_lef_sizes(lefs)
        nets = read_nets(Path(args.def_file).read_text())
        directions = pin_directions(lefs)
        routed = routed_utilization(args.routed, sizes) if args.routed else None
    except (OSError, ValueError, AttributeError) as error:
        sys.exit(f"check_floorplan: cannot read the inputs: {error}")
    if not rows:
        sys.exit("check_floorplan: the DEF has no rows")
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"check_floorplan: no LEF size for {', '.join(missing[:5])}")

    result = Floorplan()
    site_width = 0.054
    row_height = rows[0][3] if rows[0][3] else 0.27
    core = core_of(rows)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    def box_of(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [x, y, x + width, y + height]

    # DIE
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if die_max:
        result.check(die_width <= die_max[0] + 0.0005 and die_height <= die_max[1] + 0.0005,
                     f"die {die_width:.3f} x {die_height:.3f} um exceeds {die_max[0]:.3f} x {die_max[1]:.3f} um")

    # SETTINGS
    # Signals may use M1 to M7; the flow starts at M2, because M1 wires broke corner spacing at cell pins.
    result.check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2") and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"routing layers {settings.get('MIN_ROUTING_LAYER')}..{settings.get('MAX_ROUTING_LAYER')}, "
                 "not within M1..M7 up to M7")

    # PLACEMENT AND SCAN
    unplaced = [name for name, value in components.items() if value[1] is None]
    result.check(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")
    plain_flops = [name for name, value in components.items() if re.match(r"DFF[HL]QN", value[0])]
    scan_flops = sum(1 for value in components.values() if re.match(r"SDF[HL]x", value[0]))
    result.check(not plain_flops, f"{len(plain_flops)} flops without scan, such as {plain_flops[:3]}")
    result.check(scan_flops > 0, "no scan flop found")

    # UTILIZATION
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values())
    utilization = 100.0 * cell_area / (core_width * core_height)
    result.check(band[0] <= utilization <= band[1],
                 f"placed utilization {utilization:.1f}% outside {band[0]}..{band[1]}%")

    # REGION
    region_box = None
    if "VDD_SW" not in regions:
        result.check(False, "no VDD_SW region")
    else:
        region_box, kind = regions["VDD_SW"]
        result.check(kind == "FENCE", f"VDD_SW region is {kind}, not exclusive")
        result.check(abs(region_box[0] - core[0]) < 0.01 and abs(region_box[2] - core[2]) < 0.01,
                     "VDD_SW region does not span the core's width")
        result.check(abs(region_box[1] - (core[1] - REGION_END)) < 0.01,
                     "VDD_SW region does not start 0.7 um below the core's south edge")
        rows_inside = (region_box[3] - region_box[1] - 2 * REGION_END) / row_height
        result.check(abs(rows_inside - round(rows_inside)) < 0.01,
                     f"VDD_SW region height is not whole rows plus 0.7 um at each end ({rows_inside:.3f} rows)")
        share = (region_box[3] - core[1]) / core_height
        result.check(REGION_SHARE_BAND[0] <= share <= REGION_SHARE_BAND[1],
                     f"VDD_SW region takes {share:.2f} of the core height")
        members = set(groups.get("VDD_SW", []))
        result.check(bool(members), "the VDD_SW group has no members")
        strays = []
        for name, (master, x, y, orient) in components.items():
            if x is None or master.startswith("TAPCELL") or master.startswith("FILL"):
                continue
            path = plain(name)
            engine = re.match(r"g_engine\[(\d+)\]\.u_engine\.", path)
            switched = name in members or (engine is not None and int(engine.group(1)) >= 2)
            if engine is not None and int(engine.group(1)) >= 2 and name not in members:
                strays.append(f"{path} not in the VDD_SW group")
            elif switched and not inside(box_of(name), region_box, 0.001):
                strays.append(f"{path} outside the region")
            elif not switched and overlaps(box_of(name), region_box) and sizes[master][1] <= 0.27:
                strays.append(f"{path} inside the region but not in VDD_SW")
        result.check(not strays, f"{len(strays)} cells in the wrong domain, such as {strays[:3]}")

    # MACROS
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fake"):
            if x is None:
                result.check(False, f"macro {plain(name)} is not placed")
                continue
            role = role_of(name, master, fifo_master)
            result.check(role is not None and role not in macros, f"macro {plain(name)} has no place in the plan")
            if role:
                macros[role] = name
    scale = core_width / SKETCH_WIDTH
    keepout = float(settings.get("MACRO_KEEPOUT", "1.0"))
    hard = [box for box, soft in blockages if not soft]
    soft = [box for box, is_soft in blockages if is_soft]
    macro_east = core[0]
    for edge, groups_in_row in PLAN.items():
        previous = None
        for sketch_x, members in groups_in_row:
            for index, (role, orient) in enumerate(members):
                if role not in macros:
                    result.check(False, f"no macro for {role}")
                    continue
                name = macros[role]
                box = box_of(name)
                macro_east = max(macro_east, box[2])
                result.check(components[name][3] == ORIENT[orient],
                             f"{role} is {components[name][3]}, not {ORIENT[orient]}")
                # The second macro of a pair stands a few nm off the site grid, so no M5 track runs along its pins.
                if index == 0:
                    result.check(abs(round((box[0] - core[0]) / site_width) * site_width - (box[0] - core[0])) < 0.0005,
                                 f"{role} at x {box[0]:.3f} um is off the site grid")
                if edge == "north":
                    result.check(box[3] <= core[3] + 0.0005 and core[3] - box[3] < 0.1,
                                 f"{role} is not flush with the north core edge")
                    if region_box:
                        result.check(box[1] >= region_box[3] + BOUNDARY_CLEARANCE,
                                     f"{role} is within 5 um of the domain boundary")
                else:
                    result.check(abs(box[1] - core[1]) < 0.0005, f"{role} is not flush with the south core edge")
                    if region_box:
                        result.check(box[3] <= region_box[3] - BOUNDARY_CLEARANCE,
                                     f"{role} is within 5 um of the domain boundary")
                if index == 0:
                    target = core[0] + sketch_x * scale
                    result.check(abs(box[0] - target) <= POSITION_TOLERANCE * core_width,
                                 f"{role} at x {box[0]:.2f} um, planned near {target:.2f} um")
                if previous is not None:
                    previous_box, previous_orient = previous
                    gap = box[0] - previous_box[2]
                    if index > 0:
                        result.check(-0.0005 < gap < site_width, f"{role} does not stand back to back with its pair")
                        result.check(abs(box[1] - previous_box[1]) < 0.0005 and abs(box[3] - previous_box[3]) < 0.0005,
                                     f"{role} at y {box[1]:.3f} to {box[3]:.3f} um is not level with its pair")
                    else:
                        needed = FACING_CHANNEL if previous_orient == "MY" and orient == "R0" else PIN_CHANNEL
                        result.check(gap >= needed - 0.0005, f"channel west of {role} is {gap:.2f} um, under {needed}")
                elif box[0] - core[0] < PIN_CHANNEL:
                    result.check(False, f"{role} leaves under 5 um to the west core edge")
                previous = (box, orient)

                # Keep-out ring and the pin-access strip in front of the pin edge.
                ring = [box[0] - keepout, box[1] - keepout, box[2] + keepout, box[3] + keepout]
                result.check(any(inside(ring, blockage, 0.001) for blockage in hard),
                             f"{role} has no {keepout} um keep-out")
                strip = ([box[2], box[1], box[2] + PIN_CHANNEL, box[3]] if orient == "MY"
                         else [box[0] - PIN_CHANNEL, box[1], box[0], box[3]])
                result.check(any(inside(strip, blockage, 0.001) for blockage in soft),
                             f"{role} has no pin-access channel in front of its pins")
        if previous and core[2] - previous[0][2] < PIN_CHANNEL:
            result.check(False, f"the {edge} macros leave under 5 um to the east core edge")

    # LEVEL ROWS
    # Where the FIFO RAMs have the context RAMs' master, each FIFO stands level with its engine's context RAM.
    level_pairs = 0
    if fifo_master == "fakeregfile_128x64":
        for engine in range(4):
            fifo, ctx = f"fifo{engine}", f"ctx{engine}"
            if fifo in macros and ctx in macros:
                fifo_box, ctx_box = box_of(macros[fifo]), box_of(macros[ctx])
                level_pairs += 1
                result.check(abs(fifo_box[1] - ctx_box[1]) < 0.0005 and abs(fifo_box[3] - ctx_box[3]) < 0.0005,
                             f"{fifo} at y {fifo_box[1] - core[1]:.3f} to {fifo_box[3] - core[1]:.3f} um is not level "
                             f"with {ctx} at y {ctx_box[1] - core[1]:.3f} to {ctx_box[3] - core[1]:.3f} um")
    for role in sorted(macros):
        box = box_of(macros[role])
        print(f"check_floorplan: {role:6s} {components[macros[role]][0]:20s} x {box[0] - core[0]:8.3f} to "
              f"{box[2] - core[0]:8.3f} um, y {box[1] - core[1]:8.3f} to {box[3] - core[1]:8.3f} um in the core")

    intruders = []
    for name, (master, x, y, orient) in components.items():
        if x is None or master.startswith("fake"):
            continue
        for role, macro in macros.items():
            box = box_of(macro)
            ring = [box[0] - keepout + 0.001, box[1] - keepout + 0.001, box[2] + keepout - 0.001, box[3] + keepout - 0.001]
            if overlaps(box_of(name), ring):
                intruders.append(f"{plain(name)} in the keep-out of {role}")
                break
    result.check(not intruders, f"{len(intruders)} cells in macro keep-outs, such as {intruders[:3]}")

    # SPARE GRID
    masters = {plain(name): value[0] for name, value in components.items()}
    clusters = find_clusters(masters, nets, directions)
    centres = {}
    for tie, members in clusters.items():
        boxes = [box_of(name) for name in [tie] + members]
        centre = (sum(b[0] + b[2] for b in boxes) / 2 / len(boxes), sum(b[1] + b[3] for b in boxes) / 2 / len(boxes))
        domain = "VDD_SW" if region_box and inside([centre[0], centre[1]] * 2, region_box) else "VDD"
        centres.setdefault(domain, []).append(centre)
        kinds = {re.sub(r"x[0-9p]+(f|DC)?_ASAP7.*$", "", masters[name]) for name in [tie] + members}
        missing = [kind for kind in SPARE_KINDS if kind not in kinds]
        result.check(not missing, f"spare cluster of {tie} lacks {', '.join(missing)}")
    spare_cells = sum(len(members) + 1 for members in clusters.values())
    for domain, least in spare_least.items():
        result.check(len(centres.get(domain, [])) >= least,
                     f"{len(centres.get(domain, []))} spare clusters in {domain}, {least} needed")
    spare_names = {name for tie, members in clusters.items() for name in [tie] + members}
    reach = 0.0
    farthest = None
    for name, (master, x, y, orient) in components.items():
        if x is None or master.startswith(("fake", "TAPCELL", "FILL", "DECAP")) or plain(name) in spare_names:
            continue
        box = box_of(name)
        point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        domain = "VDD_SW" if region_box and inside([point[0], point[1]] * 2, region_box) else "VDD"
        if not centres.get(domain):
            continue
        distance = min(abs(point[0] - cx) + abs(point[1] - cy) for cx, cy in centres[domain])
        if distance > reach:
            reach, farthest = distance, plain(name)
    result.check(reach <= SPARE_REACH, f"{farthest} lies {reach:.1f} um from the nearest spare cluster of its domain, "
                                       f"over {SPARE_REACH} um")

    # PINS
    region_top = region_box[3] if region_box else core[1]
    wrong = []
    for name, (use, layer, place) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        west, east = x <= die[0] + 0.1, x >= die[2] - 0.1
        north = y >= die[3] - 0.1
        if re.match(r"(se|cx|qp)_", name):
            good = west and layer in ("M4", "M6") and y > region_top
        elif name.startswith("bs_"):
            good = east and layer in ("M4", "M6") and y > region_top
        else:
            good = north and layer in ("M5", "M7") and x >= macro_east
        if (west or east) and y <= region_top:
            good = False
        if not good:
            wrong.append(f"{name} on {layer} at ({x:.2f}, {y:.2f})")
    result.check(not wrong, f"{len(wrong)} pins off their edge, such as {wrong[:3]}")

    spare_area = sum(sizes[masters[name]][0] * sizes[masters[name]][1] for name in spare_names)
    print(f"check_floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"{scan_flops} scan flops, {len(macros)} macros, {len(pins)} pins, FIFO master {fifo_master}, "
          f"{level_pairs} FIFO and context pairs held level")
    figures = [f"starting {starting:.1f}%" if starting is not None else "starting not read (no --floorplan-log)",
               f"placed {utilization:.1f}% (band {band[0]}..{band[1]}%)",
               f"routed {routed:.1f}% without fillers and decaps" if routed is not None else "routed not read (no --routed)"]
    print(f"check_floorplan: utilization {', '.join(figures)}")
    print(f"check_floorplan: {len(clusters)} spare clusters ({len(centres.get('VDD_SW', []))} in VDD_SW, "
          f"{len(centres.get('VDD', []))} in VDD), {spare_cells} spare and tie cells of {len(components)}, "
          f"{spare_area:.1f} um2 ({100.0 * spare_area / (core_width * core_height):.2f}% of the core), "
          f"farthest cell {reach:.1f} um from a cluster")
    for failure in result.failures:
        print(f"FAIL {failure}")
    print(f"{result.passes} passed, {len(result.failures)} failed")
    sys.exit(1 if result.failures else 0)


if __name__ == "__main__":
    main()
