#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TRANSFORMS = {
    "N": lambda x, y, width, height: (x, y),
    "FS": lambda x, y, width, height: (x, height - y),
    "S": lambda x, y, width, height: (width - x, height - y),
    "FN": lambda x, y, width, height: (width - x, y),
}


class CheckError(Exception):
    pass


def statements(text):
    """LEF statements without comments, as lists of words."""
    text = re.sub(r"#[^\n]*", "", text)
    return [line.split() for line in text.split("\n") if line.strip()]


# TECHNOLOGY
def read_tech(path, units):
    layers = {}
    order = []
    vias = {}
    lines = statements(open(path).read())
    index = 0
    while index < len(lines):
        words = lines[index]
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layer = {"type": None, "width": None}
            index += 1
            while lines[index][:2] != ["END", name]:
                line = lines[index]
                if line[0] == "TYPE":
                    layer["type"] = line[1]
                elif line[0] == "WIDTH" and len(line) == 3 and line[2] == ";" and layer["width"] is None:
                    layer["width"] = round(float(line[1]) * units)
                index += 1
            layers[name] = layer
            order.append(name)
        elif words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            shapes = []
            layer = None
            index += 1
            while lines[index][:2] != ["END", name]:
                line = lines[index]
                if line[0] == "LAYER":
                    layer = line[1]
                elif line[0] == "RECT":
                    shapes.append((layer, box(line[1:5], units)))
                index += 1
            vias[name] = shapes
        index += 1
    if not vias or not any(layer["type"] == "ROUTING" for layer in layers.values()):
        raise CheckError("%s: no routing layers or vias" % path)
    return layers, order, vias


def box(values, scale=1):
    x0, y0, x1, y1 = (round(float(value) * scale) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# ABSTRACT
def read_abstract(path, units):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise CheckError("%s: no macro" % path)
    body = macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        raise CheckError("%s: no SIZE" % path)
    width, height = (round(float(value) * units) for value in size.groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) not in ("SIGNAL", "CLOCK"):
            continue
        pins[name] = shapes_of(pin, units, path, name)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obstruction:
        raise CheckError("%s: no OBS section" % path)
    obstructions = shapes_of(obstruction.group(1), units, path, "OBS")
    if not pins:
        raise CheckError("%s: no signal pins" % path)
    return {"name": macro.group(1), "width": width, "height": height, "pins": pins, "obstructions": obstructions}


def shapes_of(text, units, path, owner):
    shapes = []
    layer = None
    for words in statements(text):
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, box(words[1:5], units)))
        elif words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        else:
            raise CheckError("%s: %s: cannot read '%s'" % (path, owner, " ".join(words)))
    return shapes


# OPEN ITEMS
def read_pending(path, key):
    """The count of markers and the reason of the row for key, or None if there is no such row."""
    found = None
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or words[0] != key:
            continue
        reason = words[1].strip() if len(words) > 1 else ""
        count = re.search(r"(\d+) markers", reason)
        if not count:
            raise CheckError("%s:%d: the row for %s gives no count of markers" % (path, number, key))
        if found is not None:
            raise CheckError("%s:%d: a second row for %s" % (path, number, key))
        found = (int(count.group(1)), reason)
    return found


# FLOORPLAN FILE AND BUMPS
def microns_of(design):
    return design["units"]


def read_floorplan(path, units):
    """The trial's bump grid (pitch, a line in x and in y, offset allowed) and its slots, in DEF units."""
    grid, slots = None, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "bump_grid" and len(words) == 5:
            grid = [round(float(value) * units) for value in words[1:]]
        elif words[0] == "slot" and len(words) == 6:
            slots[words[1]] = box(words[2:6], units)
        else:
            raise CheckError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    if grid is None:
        raise CheckError("%s: no bump_grid line" % path)
    return {"grid": grid, "slots": slots}


def read_bumps(path, units):
    """Bump pad centres of the block, in its own coordinates."""
    lines = open(path).read().split()
    if not lines or lines[0] != "x,y,net,pad":
        raise CheckError("%s: not a bump table" % path)
    bumps = []
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 4:
            raise CheckError("%s: cannot read '%s'" % (path, line))
        bumps.append((round(float(fields[0]) * units), round(float(fields[1]) * units), fields[2]))
    if not bumps:
        raise CheckError("%s: no bumps" % path)
    return bumps


def check_floorplan(floorplan, bumps, instances, outlines, macro, design, slot_size):
    failures = []
    units = design["units"]
    pitch, grid_x, grid_y, allowed = floorplan["grid"]
    worst = (0, None)
    for name, component in sorted(instances.items()):
        for x, y, net in bumps:
            (_, (bx, by, _, _)), = placed_shapes([(None, (x, y, x, y))], component, macro)
            off_x = (bx - grid_x + pitch // 2) % pitch - pitch // 2
            off_y = (by - grid_y + pitch // 2) % pitch - pitch // 2
            off = max(abs(off_x), abs(off_y))
            if off > worst[0]:
                worst = (off, "%s %s at %.3f, %.3f um" % (name, net, bx / units, by / units))
    bump_count = len(bumps) * len(instances)
    print("TOP bumps: %d centres, largest offset from the %.0f um grid %.3f um%s (allowed %.3f)" % (
        bump_count, pitch / units, worst[0] / units, " (%s)" % worst[1] if worst[1] else "", allowed / units))
    if worst[0] > allowed:
        failures.append("bump %s is %.3f um off the chip's grid" % (worst[1], worst[0] / units))

    slots = floorplan["slots"]
    if not slots:
        print("TOP slots: none given")
        return failures
    if not slot_size:
        failures.append("slots are given but no slot size to hold them to")
        return failures
    size = tuple(round(value * units) for value in slot_size)
    if set(slots) != set(instances):
        failures.append("slots for %s, instances %s" % (" ".join(sorted(slots)), " ".join(sorted(instances))))
        return failures
    die = design["die"]
    names = sorted(slots)
    outside = 0
    for index, name in enumerate(names):
        slot = slots[name]
        if (slot[2] - slot[0], slot[3] - slot[1]) != size:
            failures.append("slot of %s is %.3f x %.3f um" % (name, (slot[2] - slot[0]) / units,
                                                              (slot[3] - slot[1]) / units))
        outline = outlines[name]
        if not (slot[0] <= outline[0] and slot[1] <= outline[1] and outline[2] <= slot[2] and outline[3] <= slot[3]):
            failures.append("die of %s lies outside its slot" % name)
            outside += 1
        if not (die[0] <= slot[0] and die[1] <= slot[1] and slot[2] <= die[2] and slot[3] <= die[3]):
            failures.append("slot of %s lies outside the top's die" % name)
        for other in names[index + 1:]:
            if overlaps(slot, slots[other]):
                failures.append("slots of %s and %s overlap" % (name, other))
    gaps = set()
    for a in outlines.values():
        for b in outlines.values():
            if a[1] < b[3] and b[1] < a[3] and a[2] <= b[0]:
                gaps.add(b[0] - a[2])
            elif a[0] < b[2] and b[0] < a[2] and a[3] <= b[1]:
                gaps.add(b[1] - a[3])
    print("TOP slots: %d of %.3f x %.3f um, %d dies inside their own; gaps between dies %s um" % (
        len(slots), size[0] / units, size[1] / units, len(slots) - outside, ", ".join("%.3f" % (gap / units) for gap in sorted(gaps))))
    return failures


# ROUTED DEF
def sections(text, name):
    found = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not found:
        return 0, ""
    return int(found.group(1)), found.group(2)


def def_statements(body):
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def(path, layers, vias):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("%s: no UNITS or DIEAREA" % path)
    design = {"units": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}

    count, body = sections(text, "VIAS")
    local_vias = dict(vias)
    for words in def_statements(body):
        if words[0] != "-" or "VIARULE" in words:
            raise CheckError("%s: via '%s' is not a list of rectangles" % (path, " ".join(words[:4])))
        shapes = []
        for start in [index for index, word in enumerate(words) if word == "RECT"]:
            layer = words[start + 1]
            shapes.append((layer, box([words[start + 3], words[start + 4], words[start + 7], words[start + 8]])))
        local_vias[words[1]] = shapes

    count, body = sections(text, "SPECIALNETS")
    if count:
        raise CheckError("%s: %d special nets, which this check does not read" % (path, count))

    components = {}
    count, body = sections(text, "COMPONENTS")
    for words in def_statements(body):
        placed = [index for index, word in enumerate(words) if word in ("FIXED", "PLACED")]
        if words[0] != "-" or not placed:
            raise CheckError("%s: unplaced or unreadable component '%s'" % (path, " ".join(words)))
        at = placed[0]
        components[words[1]] = {"master": words[2], "x": int(words[at + 2]), "y": int(words[at + 3]),
                                "orient": words[at + 5]}
    if len(components) != count:
        raise CheckError("%s: %d components declared, %d read" % (path, count, len(components)))

    pins = {}
    count, body = sections(text, "PINS")
    for words in def_statements(body):
        if words[0] != "-":
            raise CheckError("%s: cannot read pin '%s'" % (path, " ".join(words)))
        layer = [index for index, word in enumerate(words) if word == "LAYER"]
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if len(layer) != 1 or len(placed) != 1 or words[placed[0] + 5] != "N":
            raise CheckError("%s: pin %s is not one placed shape in orientation N" % (path, words[1]))
        at = layer[0]
        x, y = int(words[placed[0] + 2]), int(words[placed[0] + 3])
        x0, y0, x1, y1 = (int(words[at + offset]) for offset in (3, 4, 7, 8))
        pins[words[1]] = [(words[at + 1], (x + x0, y + y0, x + x1, y + y1))]
    if len(pins) != count:
        raise CheckError("%s: %d pins declared, %d read" % (path, count, len(pins)))

    nets = {}
    count, body = sections(text, "NETS")
    for words in def_statements(body):
        nets[words[1]] = read_net(words, layers, local_vias, path)
    if len(nets) != count:
        raise CheckError("%s: %d nets declared, %d read" % (path, count, len(nets)))
    design.update(components=components, pins=pins, nets=nets)
    return design


def read_net(words, layers, vias, path):
    name = words[1]
    index = 2
    terminals = []
    while index < len(words) and words[index] == "(":
        terminals.append((words[index + 1], words[index + 2]))
        if words[index + 3] != ")":
            raise CheckError("%s: net %s: cannot read connection" % (path, name))
        index += 4
    objects = []
    lengths = defaultdict(int)
    routed = False
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] == "USE":
            index += 3
        elif word in ("+", "NEW") and (word == "NEW" or words[index + 1] == "ROUTED"):
            index += 1 if word == "NEW" else 2
            routed = True
            index = read_path(words, index, layers, vias, objects, lengths, name, path)
        else:
            raise CheckError("%s: net %s: cannot read '%s'" % (path, name, " ".join(words[index:index + 4])))
    return {"terminals": terminals, "objects": objects, "lengths": lengths, "routed": routed}


def read_path(words, index, layers, vias, objects, lengths, name, path):
    layer = words[index]
    if layer not in layers:
        raise CheckError("%s: net %s: unknown layer %s" % (path, name, layer))
    index += 1
    previous = None
    while index < len(words) and words[index] not in ("NEW", "+"):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            width = layers[layer]["width"]
            extension = int(values[2]) if len(values) > 2 else width // 2
            if previous is not None:
                if previous[0] != x and previous[1] != y:
                    raise CheckError("%s: net %s: diagonal wire on %s" % (path, name, layer))
                half = width // 2
                x0, x1 = sorted((previous[0], x))
                y0, y1 = sorted((previous[1], y))
                if y0 == y1:
                    rect = (x0 - previous[2], y0 - half, x1 + extension, y1 + half) if previous[0] <= x else \
                        (x0 - extension, y0 - half, x1 + previous[2], y1 + half)
                else:
                    rect = (x0 - half, y0 - previous[2], x1 + half, y1 + extension) if previous[1] <= y else \
                        (x0 - half, y0 - extension, x1 + half, y1 + previous[2])
                objects.append([(layer, rect)])
                lengths[layer] += (x1 - x0) + (y1 - y0)
            previous = (x, y, extension)
            index = close + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            objects.append([(layer, (previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))])
            index += 7
        elif word in vias:
            shapes = [(via_layer, (previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1))
                      for via_layer, (x0, y0, x1, y1) in vias[word]]
            objects.append(shapes)
            metals = [via_layer for via_layer, _ in vias[word] if layers[via_layer]["type"] == "ROUTING"]
            if layer not in metals:
                raise CheckError("%s: net %s: via %s does not touch %s" % (path, name, word, layer))
            layer = [metal for metal in metals if metal != layer][0]
            index += 1
        else:
            raise CheckError("%s: net %s: cannot read '%s' on %s" % (path, name, word, layer))
    return index


# GEOMETRY
def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def placed_shapes(shapes, component, macro):
    transform = TRANSFORMS.get(component["orient"])
    if transform is None:
        raise CheckError("orientation %s is not handled" % component["orient"])
    result = []
    for layer, (x0, y0, x1, y1) in shapes:
        ax, ay = transform(x0, y0, macro["width"], macro["height"])
        bx, by = transform(x1, y1, macro["width"], macro["height"])
        result.append((layer, (component["x"] + min(ax, bx), component["y"] + min(ay, by),
                               component["x"] + max(ax, bx), component["y"] + max(ay, by))))
    return result


def components_of(nodes):
    """Groups of nodes whose shapes touch on a common layer; a node is a list of (layer, rect)."""
    parent = list(range(len(nodes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if root(first) == root(second):
                continue
            if any(layer_a == layer_b and touches(rect_a, rect_b)
                   for layer_a, rect_a in nodes[first] for layer_b, rect_b in nodes[second]):
                parent[root(first)] = root(second)
    return [root(item) for item in range(len(nodes))]


# REPORTS
def read_drc(path):
    """Markers of a detailed-route DRC report: (type, sources, layer)."""
    markers = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("DRC report: %s" % error)
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        kind = re.fullmatch(r"violation type: (.+)", lines[index].strip())
        sources = re.fullmatch(r"srcs:(.*)", lines[index + 1].strip()) if index + 1 < len(lines) else None
        where = re.fullmatch(r"bbox = \(.*\) - \(.*\) on Layer (\S+)", lines[index + 2].strip()) \
            if index + 2 < len(lines) else None
        if not (kind and sources and where):
            raise CheckError("%s:%d: cannot parse '%s'" % (path, index + 1, lines[index]))
        markers.append((kind.group(1), sources.group(1).strip(), where.group(1)))
        index += 3
    return markers


def read_router_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("router log: %s" % error)
    figures = {}
    patterns = {
        "global_nets": r"\[INFO GRT-0014\] Routed nets: (\d+)",
        "global_length": r"\[INFO GRT-0018\] Total wirelength: (\d+) um",
        "overflow": r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)",
        "complete": r"\[INFO DRT-0198\] Complete detail routing\.",
        "length": r"^Total wire length = (\d+) um\.",
        "vias": r"^Total number of vias = (\d+)\.",
    }
    for key, pattern in patterns.items():
        found = re.findall(pattern, text, re.M)
        if not found:
            raise CheckError("%s: no line for %s" % (path, key))
        figures[key] = found[-1]
    violations = re.findall(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.", text)
    if not violations:
        raise CheckError("%s: no violation count" % path)
    figures["violations"] = int(violations[-1])
    figures["iterations"] = len(re.findall(r"\[INFO DRT-0195\] Start \d+\w+ optimization iteration", text))
    return figures


def read_openroad_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("OpenROAD log: %s" % error)
    lengths = dict(re.findall(r"^(M\d+)\s+([\d.]+)um\s+\d+%", text, re.M))
    if "[INFO GRT-0279] Detailed route wire length by layer" not in text or not lengths:
        raise CheckError("%s: no detailed route wire length by layer" % path)
    return {layer: float(value) for layer, value in lengths.items()}


# CHECK
def check(args, open_items):
    failures = []
    tech_units = 1000
    layers, order, vias = read_tech(args.tech_lef, tech_units)
    macro = read_abstract(args.abstract, tech_units)
    design = read_def(args.def_file, layers, vias)
    if design["units"] != tech_units:
        raise CheckError("%s: %d units a micron, %d expected" % (args.def_file, design["units"], tech_units))
    instances = {name: component for name, component in design["components"].items()
                 if component["master"] == macro["name"]}
    if len(instances) != len(design["components"]) or not instances:
        raise CheckError("%s: components other than %s, or none" % (args.def_file, macro["name"]))

    # connectivity
    seen = defaultdict(list)
    open_nets = []
    length = defaultdict(int)
    via_count = 0
    for name, net in sorted(design["nets"].items()):
        nodes = []
        for owner, pin in net["terminals"]:
            if owner == "PIN":
                if pin not in design["pins"]:
                    raise CheckError("net %s: top pin %s is not placed" % (name, pin))
                nodes.append(design["pins"][pin])
            else:
                if owner not in instances or pin not in macro["pins"]:
                    raise CheckError("net %s: %s/%s is not a signal pin of the abstract" % (name, owner, pin))
                seen[(owner, pin)].append(name)
                nodes.append(placed_shapes(macro["pins"][pin], instances[owner], macro))
        terminal_count = len(nodes)
        nodes += net["objects"]
        via_count += sum(1 for shapes in net["objects"] if len(shapes) > 1)
        for layer, value in net["lengths"].items():
            length[layer] += value
        groups = components_of(nodes)
        terminal_groups = set(groups[:terminal_count])
        loose = set(groups[terminal_count:]) - terminal_groups
        if not net["routed"]:
            open_nets.append("%s: not routed" % name)
        elif len(terminal_groups) > 1:
            open_nets.append("%s: %d terminals in %d parts" % (name, terminal_count, len(terminal_groups)))
        elif loose:
            open_nets.append("%s: %d pieces of wire apart from the terminals" % (name, len(loose)))
    unconnected = ["%s/%s" % key for key in sorted((instance, pin) for instance in instances for pin in macro["pins"])
                   if len(seen.get(key, [])) != 1]
    if open_nets:
        failures.append("%d nets open or partly routed, e.g. %s" % (len(open_nets), "; ".join(open_nets[:5])))
    if unconnected:
        failures.append("%d instance pins on no net or on several, e.g. %s" % (len(unconnected),
                                                                               " ".join(unconnected[:5])))

    # obstructions
    obstructed = defaultdict(list)
    outlines = {}
    for name, component in instances.items():
        outline = placed_shapes([(None, (0, 0, macro["width"], macro["height"]))], component, macro)[0][1]
        outlines[name] = outline
        for layer, rect in placed_shapes(macro["obstructions"], component, macro):
            obstructed[(name, layer)].append(rect)
    hits = []
    for net_name, net in design["nets"].items():
        for shapes in net["objects"]:
            for layer, rect in shapes:
                for name, outline in outlines.items():
                    if overlaps(rect, outline) and any(overlaps(rect, block) for block in obstructed[(name, layer)]):
                        hits.append("%s on %s inside %s" % (net_name, layer, name))
    if hits:
        failures.append("%d wires or vias on obstructed layers inside an instance, e.g. %s" % (len(hits),
                                                                                              "; ".join(hits[:5])))

    # slots and bumps
    floorplan = read_floorplan(args.floorplan, microns_of(design))
    bumps = read_bumps(args.bumps, design["units"])
    failures += check_floorplan(floorplan, bumps, instances, outlines, macro, design, args.slot_size)

    # router and OpenROAD reports
    router = read_router_log(args.router_log)
    router_markers = read_drc(args.router_drc)
    openroad_markers = read_drc(args.openroad_drc)
    openroad_lengths = read_openroad_log(args.openroad_log)
    if router["violations"] != len(router_markers):
        failures.append("the router's log counts %d violations, its report holds %d markers"
                        % (router["violations"], len(router_markers)))
    listed = read_pending(args.pending, args.pending_key)
    for who, markers in (("the router's", router_markers), ("OpenROAD's", openroad_markers)):
        kinds = defaultdict(int)
        for kind, _, layer in markers:
            kinds["%s on %s" % (kind, layer)] += 1
        summary = "%d DRC markers from %s check: %s" % (
            len(markers), who, ", ".join("%d %s" % (value, key) for key, value in sorted(kinds.items())))
        if who == "OpenROAD's" and listed is not None:
            count, reason = listed
            if count != len(markers):
                failures.append("%s lists %d markers of OpenROAD's check, the check found %d%s" % (
                    args.pending_key, count, len(markers), (": " + summary) if markers else "; remove the row"))
            else:
                open_items.append("%s, listed in %s (%s)" % (summary, args.pending, reason))
        elif markers:
            failures.append(summary)
    if int(router["global_nets"]) != len(design["nets"]):
        failures.append("global route took %s nets, the DEF has %d" % (router["global_nets"], len(design["nets"])))
    if any(int(value) for value in router["overflow"]):
        failures.append("global route overflow %s" % " / ".join(router["overflow"]))

    # summary
    microns = design["units"]
    die = design["die"]
    ports = len(design["pins"])
    shared = sum(1 for net in design["nets"].values() if len(net["terminals"]) > 2)
    print("TOP die %.3f x %.3f um, %d instances, %d ports, %d nets (%d shared)" % (
        (die[2] - die[0]) / microns, (die[3] - die[1]) / microns, len(instances), ports, len(design["nets"]), shared))
    print("TOP instance pins on one net each: %d of %d; nets open or partly routed: %d" % (
        len(seen) - len([key for key, value in seen.items() if len(value) != 1]),
        len(instances) * len(macro["pins"]), len(open_nets)))
    print("TOP wire length from the DEF: %.1f um, %d vias; %s" % (
        sum(length.values()) / microns, via_count,
        ", ".join("%s %.1f" % (layer, length[layer] / microns) for layer in order if length.get(layer))))
    print("TOP wire length by OpenROAD: %.1f um; by the router: %s um, %s vias; global route %s um" % (
        sum(openroad_lengths.values()), router["length"], router["vias"], router["global_length"]))
    print("TOP DRC markers: router %d (log %d, %d iterations), OpenROAD %d; obstructed-layer hits %d" % (
        len(router_markers), router["violations"], router["iterations"], len(openroad_markers), len(hits)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Routed top of four block instances held to their pins, abstract, slots and bumps.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--router-log", required=True)
    parser.add_argument("--router-drc", required=True)
    parser.add_argument("--openroad-log", required=True)
    parser.add_argument("--openroad-drc", required=True)
    parser.add_argument("--floorplan", required=True, help="the trial's bump grid and slots")
    parser.add_argument("--bumps", required=True, help="the block's bump table")
    parser.add_argument("--slot-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pending", required=True, help="the list of open items")
    parser.add_argument("--pending-key", required=True,
                        help="the row that may list OpenROAD's markers with their count, as an open item")
    args = parser.parse_args()
    open_items = []
    try:
        failures = check(args, open_items)
    except (CheckError, OSError, IndexError, ValueError) as error:
        print("TOP FAIL: %s" % error)
        sys.exit(1)
    for failure in failures:
        print("TOP FAIL: %s" % failure)
    if failures:
        sys.exit(1)
    for item in open_items:
        print("TOP OPEN: %s" % item)
    print("TOP OPEN" if open_items else "TOP PASS")

if __name__ == "__main__":
    main()
