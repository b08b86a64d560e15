#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Liberty pin header and the simple attributes that follow it, up to the first group
PIN = re.compile(r'(pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{)((?:\s*[^{}\s][^{};]*;)+)')
RANGE = re.compile(r"\b(rise|fall)_capacitance_range\s*\(\s*([-\d.eE+]+)\s*,\s*([-\d.eE+]+)\s*\)")


def fail(message):
    sys.exit(f"handoff_liberty_pins: {message}")


def read_port_nets(path):
    """Direction of every port, and the parasitics of each port net, from a SPEF file."""
    names, directions, nets = {}, {}, {}
    section, net, scale = None, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
                continue
            if key == "*R_UNIT" and (float(fields[1]) != 1 or fields[2].upper() != "OHM"):
                fail(f"{path} line {number}: resistance unit {fields[1]} {fields[2]}, not 1 OHM")
            if key in ("*NAME_MAP", "*PORTS"):
                section = key
                continue
            if key == "*D_NET":
                if scale is None:
                    fail(f"{path}: no *C_UNIT before the first net")
                net = {"name": names.get(fields[1], fields[1]), "ground": [], "coupling": [], "res": [], "loads": []}
                section = "*D_NET"
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                if net is None:
                    fail(f"{path} line {number}: *END outside a net")
                if net["name"] in directions:
                    nets[net["name"]] = net
                section, net = None, None
                continue
            if key.startswith("*") and section in ("*NAME_MAP", "*PORTS") and not re.match(r"\*\d+$", key):
                section = None
                continue
            if section == "*NAME_MAP":
                names[key] = fields[1]
            elif section == "*PORTS":
                directions[names.get(key, key)] = fields[1]
            elif section == "*CONN":
                if key == "*I" and fields[2] == "I":
                    net["loads"].append(fields[1])
            elif section == "*CAP":
                if len(fields) == 3:
                    net["ground"].append((fields[1], float(fields[2]) * scale))
                elif len(fields) == 4:
                    net["coupling"].append((fields[1], fields[2], float(fields[3]) * scale))
                else:
                    fail(f"{path} line {number}: cannot parse {line.strip()}")
            elif section == "*RES":
                if len(fields) != 4:
                    fail(f"{path} line {number}: cannot parse {line.strip()}")
                net["res"].append((fields[1], fields[2], float(fields[3])))
    if not directions:
        fail(f"{path} has no *PORTS section")
    return directions, nets


def node_caps(net, pin_cap):
    """Grounded capacitance of each node in fF. Coupling counts to ground, and the load pins share pin_cap."""
    nodes = {node for a, b, _ in net["res"] for node in (a, b)} | {node for node, _ in net["ground"]}
    caps = defaultdict(float)
    for node, value in net["ground"]:
        caps[node] += value
    for a, b, value in net["coupling"]:
        caps[a if a in nodes else b] += value
    loads = [pin for pin in net["loads"] if pin in nodes] or net["loads"]
    for pin in loads:
        caps[pin] += pin_cap / len(loads)
    return caps


def moments(caps, resistors, root):
    """First three moments (y1, y2, y3) of the admittance seen at root, in fF and ohms, or None for a net
    whose resistors form a loop."""
    edges = defaultdict(list)
    for a, b, ohms in resistors:
        edges[a].append((b, ohms))
        edges[b].append((a, ohms))
    if len(resistors) >= len(edges) and resistors:
        return None
    parent = {root: (None, 0.0)}
    order, stack = [], [root]
    while stack:
        node = stack.pop()
        order.append(node)
        for other, ohms in edges[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                stack.append(other)
    unreached = [node for node, value in caps.items() if node not in parent and value > 0]
    if unreached:
        fail(f"capacitance on nodes not connected to {root}: {' '.join(sorted(unreached)[:5])}")
    admittance = {node: [caps.get(node, 0.0), 0.0, 0.0] for node in order}
    for node in reversed(order):
        up, ohms = parent[node]
        if up is None:
            continue
        y1, y2, y3 = admittance[node]
        admittance[up][0] += y1
        admittance[up][1] += y2 - ohms * y1 * y1
        admittance[up][2] += y3 - 2 * ohms * y1 * y2 + ohms * ohms * y1 ** 3
    return admittance[root]


def near_capacitance(caps, resistors, root):
    """Near capacitance of the pi model matched to the first three moments, in fF.

    A net with a loop has no tree to reduce, so it keeps only the capacitance on the port's own node."""
    found = moments(caps, resistors, root)
    if found is None:
        return caps.get(root, 0.0)
    y1, y2, y3 = found
    if y3 <= 0 or y2 >= 0:
        return y1
    return y1 - y2 * y2 / y3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the model as the router wrote it")
    parser.add_argument("--spef", required=True, help="the same corner's extraction")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="table of the port nets and the new ranges")
    args = parser.parse_args()

    directions, nets = read_port_nets(args.spef)
    text = Path(args.model).read_text()
    if not text.startswith("/*"):
        fail(f"{args.model} does not begin with a comment")

    pieces, rows, at = [], [], 0
    for match in PIN.finditer(text):
        port, attributes = match.group(2), match.group(3)
        if not re.search(r"\bdirection\s*:\s*input\s*;", attributes):
            continue
        if port not in nets or directions[port] != "I":
            fail(f"input pin {port} of the model has no input port net in {args.spef}")
        net = nets[port]
        ranges = {edge: (float(low), float(high)) for edge, low, high in RANGE.findall(attributes)}
        if set(ranges) != {"rise", "fall"}:
            fail(f"pin {port} lacks a rise or fall capacitance range")
        wire = sum(value for _, value in net["ground"]) + sum(value for _, _, value in net["coupling"])
        pin_cap = min(low for low, _ in ranges.values()) - wire
        if pin_cap < -1e-3:
            fail(f"pin {port}: the model's capacitance {pin_cap + wire:.4f} fF is below its net's {wire:.4f} fF")
        near = near_capacitance(node_caps(net, max(pin_cap, 0.0)), net["res"], port)

        def lower(range_match):
            low, high = float(range_match.group(2)), float(range_match.group(3))
            return f"{range_match.group(1)}_capacitance_range ({min(low, near):.6f}, {high:.6f})"

        pieces += [text[at:match.start(3)], RANGE.sub(lower, attributes)]
        at = match.end(3)
        rows.append((port, wire, pin_cap, near, min(low for low, _ in ranges.values())))
    pieces.append(text[at:])
    if not rows:
        fail(f"no input pin found in {args.model}")
    missing = sorted(port for port, direction in directions.items()
                     if direction == "I" and port in nets and port not in {row[0] for row in rows})
    if missing:
        fail(f"input ports without a pin in the model: {' '.join(missing[:5])}")

    # The note goes after the router's first comment line.
    body = "".join(pieces)
    first = body.index("\n") + 1
    note = (f"/* Generated by scripts/handoff_liberty_pins.py from the router's model: the lower capacitance of\n"
            f"   every input pin is the near capacitance of its port net in {Path(args.spef).name}. */\n")
    Path(args.out).write_text(body[:first] + note + body[first:])

    lines = [f"{'port':24s} {'net fF':>8s} {'pin fF':>7s} {'was fF':>8s} {'near fF':>8s}"]
    lines += [f"{port:24s} {wire:8.3f} {pin_cap:7.3f} {was:8.3f} {near:8.3f}" for port, wire, pin_cap, near, was in rows]
    Path(args.report).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
