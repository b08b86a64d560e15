#!/usr/bin/env python3
"""Map a gate-level patch onto the spare cells of a routed layout, and cut back the wiring of each net that loses
a pin to what still serves its other pins.

The patch is a Verilog module of kit cells. Each input port is bound to a net of the routed netlist (--bind), and
each output port takes over every load of a net (--replace). Each gate takes a free spare of its cell from the
clusters nearest those loads. The edits are written as a Tcl script for the layout session. Its procedure
eco_kept_wiring gives every changed net that existed before the wiring it keeps: all of it for a net that only
gains pins, and for a net that loses a pin what still serves its other pins.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import OUTPUT_PINS, kind, read_netlist, read_patch, read_placement  # noqa: E402
from spare_query import find_clusters, pin_directions, read_nets  # noqa: E402


# LEF GEOMETRY
def read_lef_pins(lef_paths):
    """{master: (width, height, {pin: [(layer, x0, y0, x1, y1)]})} in DEF units of 1 nm."""
    masters = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\w+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                shapes = []
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if found and layer:
                        shapes.append((layer, *(round(float(value) * 1000) for value in found.groups())))
                pins[pin] = shapes
            masters[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return masters


def place_shape(shape, origin, orient, width, height):
    layer, x0, y0, x1, y1 = shape
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise ValueError(f"orientation {orient} is not handled")
    return layer, origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1


def read_components(def_text):
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", def_text, re.S | re.M).group(1)
    found = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body, re.M):
        found[name.replace("\\", "")] = (master, (int(x), int(y)), orient)
    return found


ALWAYS_ON = "VDD"


def read_groups(def_text):
    """{instance: group} for the members of the DEF's groups (the switched domain's fence)."""
    found = {}
    section = re.search(r"^GROUPS \d+ ;\n(.*?)^END GROUPS", def_text, re.S | re.M)
    for name, members in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        for member in members.split("+")[0].split():
            found[member.replace("\\", "")] = name
    return found


# DEF WIRING
def net_wiring(def_text):
    """{net: (connections, [statement])}, a statement being (layer, [("P", x, y[, ext]) | ("V", via) | ("R", ...)])."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M).group(1)
    nets = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        connections = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)",
                                                                                    body.split("+")[0])]
        statements = []
        if "+ ROUTED" in body:
            routing = body[body.index("+ ROUTED") + len("+ ROUTED"):]
            if re.search(r"\+\s*(FIXED|COVER|SHIELD|NOSHIELD|SHAPE|MASK|VIRTUAL)\b", routing):
                raise ValueError(f"net {name}: wiring other than ROUTED paths is not handled")
            routing = routing.split("+")[0]
            for text in re.split(r"\bNEW\b", routing):
                statements.append(parse_statement(name, text))
        nets[name.replace("\\", "")] = (connections, statements)
    return nets


def parse_statement(net, text):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer, items, index = tokens[0], [], 1
    last = [None, None]
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(items) and items[-1][0] == "RECT":
                items[-1] = ("R", *(int(value) for value in values))
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = [x, y]
                items.append(("P", x, y, *(int(value) for value in values[2:])))
            index = end + 1
        elif token == "RECT":
            items.append(("RECT",))
            index += 1
        elif re.match(r"^[A-Za-z_]\w*$", token):
            items.append(("V", token))
            index += 1
        else:
            raise ValueError(f"net {net}: cannot read '{token}' in '{text.strip()}'")
    if any(item[0] == "RECT" for item in items):
        raise ValueError(f"net {net}: RECT without a box in '{text.strip()}'")
    return layer, items


def statement_text(statement):
    layer, items = statement
    words = [layer]
    for item in items:
        if item[0] == "P":
            words.append("( %s )" % " ".join(str(value) for value in item[1:]))
        elif item[0] == "V":
            words.append(item[1])
        else:
            words.append("RECT ( %s )" % " ".join(str(value) for value in item[1:]))
    return " ".join(words)


def via_layers(name):
    found = re.match(r"VIA(\d)(\d)", name)
    if not found:
        raise ValueError(f"via {name} is not handled")
    return f"M{found.group(1)}", f"M{found.group(2)}"


def footprint(statement):
    """The statement's shapes for connectivity: (layer, x0, y0, x1, y1) boxes of its centre lines, vias and
    patches."""
    layer, items = statement
    boxes, points = [], []
    for item in items:
        if item[0] == "P":
            points.append(item[1:3])
            if len(points) > 1:
                (xa, ya), (xb, yb) = points[-2], points[-1]
                boxes.append((layer, min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
            else:
                boxes.append((layer, item[1], item[2], item[1], item[2]))
        elif item[0] == "V":
            bottom, top = via_layers(item[1])
            x, y = points[-1]
            boxes.append((bottom, x, y, x, y))
            boxes.append((top, x, y, x, y))
            layer = top
            points = [(x, y)]
        else:
            x, y = points[-1]
            boxes.append((layer, x + item[1], y + item[2], x + item[3], y + item[4]))
    return boxes


def touch(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def cut_back(statements, kept_pins, removed_pins):
    """Drops the wiring that only leads to removed pins: the statements on a removed pin, then, from there
    outwards, every statement left with one neighbour or none and on no kept pin. Returns (kept, dropped)
    indices."""
    shapes = [footprint(statement) for statement in statements]
    on_kept = {index for index, shape in enumerate(shapes) if touch(shape, kept_pins)}
    neighbours = {index: {other for other in range(len(shapes)) if other != index and touch(shapes[index], shapes[other])}
                  for index in range(len(shapes))}
    dropped = {index for index, shape in enumerate(shapes) if touch(shape, removed_pins) and index not in on_kept}
    frontier = set().union(*(neighbours[index] for index in dropped)) - dropped if dropped else set()
    while frontier:
        index = frontier.pop()
        if index in dropped or index in on_kept:
            continue
        if len(neighbours[index] - dropped) <= 1:
            dropped.add(index)
            frontier |= neighbours[index] - dropped
    return [index for index in range(len(statements)) if index not in dropped], sorted(dropped)


def encoder_tcl(net, statements):
    lines = [f"eco_wire_begin {{{net}}}"]
    for layer, items in statements:
        lines.append(f"eco_wire_path {layer}")
        for item in items:
            if item[0] == "P":
                lines.append("eco_wire_point " + " ".join(str(value) for value in item[1:]))
            elif item[0] == "V":
                lines.append(f"eco_wire_via {item[1]}")
            else:
                lines.append("eco_wire_rect " + " ".join(str(value) for value in item[1:]))
    lines.append("eco_wire_end")
    return lines


# BINDING
def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            sys.exit(f"eco_gates: {what} '{value}' is not PORT=NET")
        port, net = value.split("=", 1)
        found[port] = net
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bind", nargs="+", default=[], help="INPUT=NET of the routed netlist")
    parser.add_argument("--replace", nargs="+", default=[], help="OUTPUT=NET: the output takes every load of NET")
    parser.add_argument("--prefix", required=True, help="prefix of the new nets")
    parser.add_argument("--domain", default=ALWAYS_ON, help="the supply domain of the spares to take: a group of "
                                                              "the DEF, or VDD for cells in none")
    parser.add_argument("--tcl", required=True, help="the edits, for the layout session")
    parser.add_argument("--table", required=True, help="gate, spare cell, place and connections")
    parser.add_argument("--wiring", required=True, help="each changed net's kept and dropped wiring")
    args = parser.parse_args()

    inputs, outputs, gates = read_patch(args.patch)
    bind, replace = pairs(args.bind, "binding"), pairs(args.replace, "replacement")
    if sorted(bind) != sorted(inputs):
        sys.exit(f"eco_gates: the patch's inputs are {sorted(inputs)}, and --bind gives {sorted(bind)}")
    if sorted(replace) != sorted(outputs):
        sys.exit(f"eco_gates: the patch's outputs are {sorted(outputs)}, and --replace gives {sorted(replace)}")

    instances, driver, loads = read_netlist(args.netlist)
    for port, net in list(bind.items()) + list(replace.items()):
        if net not in driver:
            sys.exit(f"eco_gates: {port}: the routed netlist has no driven net {net}")
    for port, net in replace.items():
        if not loads.get(net):
            sys.exit(f"eco_gates: {port}: net {net} has no load to take over")

    def_text = Path(args.def_file).read_text()
    place = read_placement(def_text)
    clusters = find_clusters({name: value[0] for name, value in place.items()}, read_nets(def_text),
                             pin_directions(args.lef))
    points = [place[name][1:] for net in replace.values() for name, _ in loads[net]]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(tie):
        x, y = place[tie][1:]
        return abs(x - centre[0]) + abs(y - centre[1])

    groups = read_groups(def_text)
    free = [name for tie in sorted(clusters, key=distance) for name in clusters[tie]
            if groups.get(name, ALWAYS_ON) == args.domain]
    chosen = {}
    for name, cell, _ in gates:
        match = next((spare for spare in free if kind(place[spare][0]) == kind(cell)), None)
        if match is None:
            sys.exit(f"eco_gates: no spare {kind(cell)} left for {name}")
        free.remove(match)
        chosen[name] = match

    # EDITS
    def net_of(signal):
        if signal in bind:
            return bind[signal]
        if signal in ("1'b0", "1'b1"):
            return None
        return f"{args.prefix}_{signal}"

    moves = []
    table = ["gate,cell,spare,x_um,y_um,pin,net"]
    for name, cell, pins in gates:
        spare = chosen[name]
        for pin, signal in pins.items():
            net = net_of(signal)
            table.append(f"{name},{cell},{spare},{place[spare][1]:.3f},{place[spare][2]:.3f},{pin},{net or '(tie low)'}")
            if net is not None:
                moves.append((spare, pin, net))
    for port, net in replace.items():
        for name, pin in loads[net]:
            moves.append((name, pin, net_of(port)))
            table.append(f"load of {port},{instances[name][0]},{name},{place[name][1]:.3f},{place[name][2]:.3f},{pin},"
                         f"{net_of(port)}")

    # NETS THAT LOSE PINS
    lost = {}
    for name, pin, net in moves:
        old = instances[name][1].get(pin)
        if old and old != net:
            lost.setdefault(old, []).append((name, pin))
    wiring = net_wiring(def_text)
    components = read_components(def_text)
    masters = read_lef_pins(args.lef)

    def pin_shapes(connections):
        shapes = []
        for name, pin in connections:
            if name == "PIN":
                raise ValueError(f"port {pin} is on a net that loses a pin")
            master, origin, orient = components[name]
            width, height, pins = masters[master]
            shapes += [place_shape(shape, origin, orient, width, height) for shape in pins[pin]]
        return shapes

    new_nets = sorted({net for _, _, net in moves if net not in driver})
    lines = ["# Generated by scripts/eco_gates.py from %s; do not edit." % args.patch]
    lines += [f"eco_net {{{net}}}" for net in new_nets]
    lines += [f"eco_pin {{{name}}} {pin} {{{net}}}" for name, pin, net in moves]
    report, wires = [], []
    for net, removed in sorted(lost.items()):
        connections, statements = wiring[net]
        kept_pins = [connection for connection in connections if connection not in removed]
        try:
            kept, dropped = cut_back(statements, pin_shapes(kept_pins), pin_shapes(removed))
        except (KeyError, ValueError) as error:
            sys.exit(f"eco_gates: net {net}: {error}")
        wires += encoder_tcl(net, [statements[index] for index in kept])
        report.append(f"net {net} loses {' '.join(f'{name}/{pin}' for name, pin in removed)}: "
                      f"{len(kept)} statements kept, {len(dropped)} dropped")
        report += [f"kept {net} {statement_text(statements[index])}" for index in kept]
        report += [f"dropped {net} {statement_text(statements[index])}" for index in dropped]

    for net in sorted({net for _, _, net in moves if net in driver} - set(lost)):
        statements = wiring[net][1]
        wires += encoder_tcl(net, statements)
        report.append(f"net {net} only gains pins: {len(statements)} statements kept, 0 dropped")
        report += [f"kept {net} {statement_text(statement)}" for statement in statements]
    lines += ["", "# KEPT WIRING", "proc eco_kept_wiring {} {"] + ["    " + line for line in wires] + ["}"]

    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.table).write_text("\n".join(table) + "\n")
    Path(args.wiring).write_text("\n".join(report) + "\n")
    changed = sorted({net for _, _, net in moves} | set(lost))
    print(f"eco_gates: {len(gates)} gates on spares {', '.join(chosen[name] for name, _, _ in gates)}; "
          f"{len(new_nets)} new nets, {len(changed)} nets whose pins change: {' '.join(changed)}")
    for line in report:
        if line.startswith("net "):
            print("eco_gates: " + line)


if __name__ == "__main__":
    main()
