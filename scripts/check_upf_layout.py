#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from power_domain import read
from spare_query import find_clusters, pin_directions

LEF_GLOBS = ("platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef", "platforms/asap7/lef/fake*.lef")


# UPF
def upf_supplies(text):
    sets = {}
    for name, functions in re.findall(r"create_supply_set\s+(\w+)((?:\s+-function\s+\{[^}]*\})+)", text):
        sets[name] = dict(re.findall(r"\{(\w+)\s+(\w+)\}", functions))
    power = {}
    for supply_set, domain in re.findall(r"associate_supply_set\s+(\w+)\s+-handle\s+(\w+)\.primary", text):
        power[domain] = sets[supply_set]
    elements = dict(re.findall(r"create_power_domain\s+(\w+)\s+-elements\s+\{([^}]*)\}", text))
    top = [domain for domain, names in elements.items() if names.strip() == "."][0]
    switched = {name: power[domain]["power"] for domain, names in elements.items()
                if power[domain]["power"] != power[top]["power"] for name in names.split()}
    grounds = {supplies["ground"] for supplies in power.values()}
    signals = re.findall(r"-isolation_signal\s+\{?([^\s}]+)", text)
    clamp_cells = set(re.findall(r"use_interface_cell\s.*-lib_cells\s+\{?(\w+)", text))
    return power[top]["power"], switched, grounds, signals, clamp_cells


# LEF
def lef_masters(flow_home):
    masters = {}
    for pattern in LEF_GLOBS:
        for path in glob.glob(os.path.join(flow_home, pattern)):
            for name, body in re.findall(r"^MACRO\s+(\w+)(.*?)^END\s+\1", read(path), re.M | re.S):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                supplies = {}
                outputs = set()
                for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                    use = re.search(r"USE\s+(POWER|GROUND)", pin_body)
                    if use:
                        supplies[pin] = use.group(1)
                    elif re.search(r"DIRECTION\s+OUTPUT", pin_body):
                        outputs.add(pin)
                masters[name] = (float(size.group(1)), float(size.group(2)), supplies, outputs)
    return masters


# DEF
def unescape(name):
    return name.replace("\\", "")


def section(text, keyword):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s" % (keyword, keyword), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            section(text, "COMPONENTS"), re.M):
        components[unescape(name)] = (master, int(x), int(y), orient)
    regions = {name: [tuple(map(int, box)) for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
               for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "REGIONS"), re.M | re.S)}
    groups = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "GROUPS"), re.M | re.S):
        region = re.search(r"\+\s*REGION\s+(\S+)", body)
        groups[name] = (region.group(1) if region else None, [unescape(member) for member in body.split("+")[0].split()])
    special = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
        connections = body.split("+")[0]
        use = re.search(r"\+\s*USE\s+(\w+)", body)
        special[name] = (use.group(1) if use else None,
                         [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)])
    signal_pins = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section(text, "PINS"), re.M | re.S):
        if "USE POWER" not in body and "USE GROUND" not in body:
            signal_pins[unescape(name)] = "OUTPUT" if "DIRECTION OUTPUT" in body else "INPUT"
    nets = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        nets[unescape(name)] = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
    return units, components, regions, groups, special, signal_pins, nets


def main():
    parser = argparse.ArgumentParser(description="Check a placed or routed DEF against the UPF. Each cell's domain "
                                                 "is taken from the layout: its place against the switched region "
                                                 "and its supply connections. The netlist's cells must lie in the "
                                                 "domain that the UPF gives their hierarchy, every cell that reads a "
                                                 "switched net from the always-on side must be the UPF's clamp cell "
                                                 "on the isolation enable, and clamps, their enables and port cells "
                                                 "stay on VDD.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--upf", default="power/cabac_enc.upf")
    parser.add_argument("--netlist", help="the synthesized netlist, whose instances the UPF's elements name")
    args = parser.parse_args()

    def_file = args.def_file
    always_on, switched, grounds, signals, clamp_cells = upf_supplies(read(args.upf))
    if len(clamp_cells) != 1:
        sys.exit("check_upf_layout: the UPF names clamp cells %s, one expected" % sorted(clamp_cells))
    clamp_cell = next(iter(clamp_cells))
    masters = lef_masters(os.environ["FLOW_HOME"])
    units, components, regions, groups, special, signal_pins, nets = read_def(def_file)
    faults = []
    if not components or not special or not nets:
        sys.exit("check_upf_layout: %s has no placed components, special nets or nets" % def_file)
    netlist_cells = None
    if args.netlist:
        netlist_cells = {unescape(name) for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", read(args.netlist), re.M)}
        if not netlist_cells:
            sys.exit("check_upf_layout: no instance in %s" % args.netlist)

    # SUPPLY OF EVERY PIN
    wildcard = {}
    supply_of = {}
    for net, (use, connections) in special.items():
        for comp, pin in connections:
            if comp == "*":
                wildcard[pin] = net
            elif comp != "PIN":
                supply_of[(comp, pin)] = net

    def supplies(comp):
        master = masters.get(components[comp][0])
        if master is None:
            faults.append("%s: master %s is in no LEF" % (comp, components[comp][0]))
            return {}
        return {pin: (use, supply_of.get((comp, pin), wildcard.get(pin))) for pin, use in master[2].items()}

    # SWITCHED REGION
    # Every region of the DEF counts; there is one, for VDD_SW.
    switched_nets = set(switched.values())
    region_boxes = [box for boxes in regions.values() for box in boxes]
    if not region_boxes:
        sys.exit("check_upf_layout: no region in %s" % def_file)

    def placement(comp):
        master, x, y, orient = components[comp]
        width, height = masters[master][:2] if master in masters else (0, 0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * units), y + round(height * units))
        inside = any(b[0] <= box[0] and box[2] <= b[2] and b[1] <= box[1] and box[3] <= b[3] for b in region_boxes)
        overlap = any(b[0] < box[2] and box[0] < b[2] and b[1] < box[3] and box[1] < b[3] for b in region_boxes)
        return "inside" if inside else "across" if overlap else "outside"

    # DOMAIN OF EVERY CELL, FROM THE LAYOUT
    # A cell inside the region with its power on the switched supply is switched; one outside it on VDD is
    # always on. Anything else is a fault, and such a cell is judged by its supply below.
    domain = {}
    counts = {"switched": 0, "always-on": 0, "netlist elements": 0, "clamps": 0, "port cells": 0, "enable cells": 0,
              "switched nets": 0}
    for comp in components:
        where = placement(comp)
        pins = supplies(comp)
        powers = {net for use, net in pins.values() if use == "POWER"}
        ground_nets = {net for use, net in pins.values() if use == "GROUND"}
        if pins and not ground_nets <= grounds:
            faults.append("%s has ground on %s" % (comp, " ".join(map(str, ground_nets))))
        if not powers:
            continue
        if where == "across":
            faults.append("%s lies across the switched region's boundary" % comp)
        if len(powers) != 1 or None in powers:
            faults.append("%s has power on %s" % (comp, " ".join(map(str, sorted(powers, key=str)))))
            continue
        power = next(iter(powers))
        if power in switched_nets:
            domain[comp] = power
            counts["switched"] += 1
            if where != "inside":
                faults.append("%s is on %s but %s the region" % (comp, power, where))
        else:
            domain[comp] = always_on if power == always_on else power
            counts["always-on"] += 1
            if power != always_on:
                faults.append("%s has power on %s" % (comp, power))
            elif where != "outside":
                faults.append("%s is on %s but %s the region" % (comp, power, where))

    def is_switched(comp):
        return domain.get(comp) in switched_nets

    # THE UPF'S ELEMENTS
    # The netlist's cells under a switched element must be switched, and its other cells always on. Cells
    # that the layout added carry no hierarchy, so the connections below judge them.
    for comp in components:
        element = next((name for name in switched if comp.startswith(name + ".")), None)
        if element:
            counts["netlist elements"] += 1
            if domain.get(comp) != switched[element]:
                faults.append("%s of %s is on %s" % (comp, element, domain.get(comp)))
        elif netlist_cells is not None and comp in netlist_cells and is_switched(comp):
            faults.append("%s of the always-on netlist is on %s" % (comp, domain[comp]))

    # CONNECTIONS
    pins_of = {}
    for net, connections in nets.items():
        for comp, pin in connections:
            pins_of.setdefault(comp, []).append((pin, net))

    def outputs(comp):
        master = components[comp][0]
        return masters[master][3] if master in masters else set()

    def driver(net):
        found = [(comp, pin) for comp, pin in nets[net] if comp in components and pin in outputs(comp)]
        return found[0] if len(found) == 1 else None

    # Clamp enables: the tree from each isolation signal through buffers and inverters. Its end cells are the
    # clamps; every cell of the tree stays on VDD outside the region, and every clamp is the UPF's cell.
    enable_nets = set()
    clamps = set()
    for signal in signals:
        start, pin = signal.rsplit("/", 1)
        if start not in components:
            faults.append("isolation signal %s: no cell %s" % (signal, start))
            continue
        front = [net for cell_pin, net in pins_of.get(start, []) if cell_pin == pin]
        seen = {start}
        while front:
            net = front.pop()
            enable_nets.add(net)
            for comp, load_pin in nets[net]:
                if comp in seen or comp not in components:
                    continue
                seen.add(comp)
                if re.match(r"(BUF|INV|CKINV|HB)", components[comp][0]):
                    front += [next_net for cell_pin, next_net in pins_of.get(comp, []) if cell_pin in outputs(comp)]
                else:
                    clamps.add(comp)
        counts["enable cells"] += len(seen) - 1
        for comp in seen:
            if domain.get(comp) != always_on:
                faults.append("clamp enable cell %s of %s is on %s" % (comp, signal, domain.get(comp)))
    counts["clamps"] = len(clamps)
    for comp in sorted(clamps):
        if components[comp][0] != clamp_cell:
            faults.append("clamp %s is %s, not the UPF's %s" % (comp, components[comp][0], clamp_cell))

    # Switched nets: every load on the always-on side must be a clamp whose other input is on an enable, and
    # no switched net may reach a port.
    for net, connections in nets.items():
        source = driver(net)
        if source is None or not is_switched(source[0]):
            continue
        counts["switched nets"] += 1
        for comp, pin in connections:
            if comp == "PIN":
                faults.append("switched net %s from %s reaches port %s" % (net, source[0], pin))
                continue
            if comp not in components or is_switched(comp) or pin in outputs(comp):
                continue
            other_inputs = [other for cell_pin, other in pins_of.get(comp, []) if cell_pin != pin
                            and cell_pin not in outputs(comp)]
            if comp not in clamps or not any(other in enable_nets for other in other_inputs):
                faults.append("%s (%s, on %s) reads switched net %s of %s without a clamp"
                              % (comp, components[comp][0], domain.get(comp), net, source[0]))

    # PORT CELLS
    # A buffer or inverter on a port net, and every driver of an output port, must be on the always-on supply.
    for port, direction in signal_pins.items():
        for comp, pin in nets.get(port, []):
            if comp == "PIN" or comp not in components:
                continue
            master = components[comp][0]
            buffer = re.match(r"(BUF|INV|HB)", master) and not any(comp.startswith(name + ".") for name in switched)
            drives_port = direction == "OUTPUT" and pin in outputs(comp)
            if buffer or drives_port:
                counts["port cells"] += 1
                if domain.get(comp) != always_on:
                    faults.append("port cell %s on %s is on %s" % (comp, port, domain.get(comp)))

    # SPARES
    # A spare cluster must lie in one domain with its own tie cell: a spare tied across the boundary would read
    # the other domain's supply, and a switched tie would float an always-on spare's inputs.
    lef_paths = [path for pattern in LEF_GLOBS for path in glob.glob(os.path.join(os.environ["FLOW_HOME"], pattern))]
    clusters = find_clusters({comp: value[0] for comp, value in components.items()}, nets, pin_directions(lef_paths))
    spares_in = {}
    for tie, members in clusters.items():
        tie_domain = domain.get(tie)
        for comp in members:
            spares_in[domain.get(comp)] = spares_in.get(domain.get(comp), 0) + 1
            if domain.get(comp) != tie_domain:
                faults.append("spare %s on %s is tied by %s on %s" % (comp, domain.get(comp), tie, tie_domain))
    counts["spares"] = ", ".join("%d on %s" % (number, supply) for supply, number in sorted(spares_in.items(), key=str)) or "none"

    # SHARED GROUND
    ground_specials = [net for net, (use, _) in special.items() if use == "GROUND"]
    if sorted(ground_specials) != sorted(grounds):
        faults.append("ground nets of the layout %s differ from the UPF's %s" % (ground_specials, sorted(grounds)))

    print("check_upf_layout: %s" % def_file)
    print("check_upf_layout: %(switched)d switched and %(always-on)d always-on cells by place and supply, "
          "%(netlist elements)d cells of the switched elements, %(clamps)d clamps on %(enable cells)d enable cells, "
          "%(switched nets)d switched nets, %(port cells)d port cells, spares %(spares)s" % counts)
    for fault in faults[:50]:
        print("  " + fault)
    if counts["switched"] == 0 or counts["clamps"] == 0 or counts["netlist elements"] == 0:
        faults.append("no switched cell, clamp or cell of a switched element found")
    if faults:
        print("UPF LAYOUT FAIL: %d faults" % len(faults))
        sys.exit(1)
    print("UPF LAYOUT PASS")


if __name__ == "__main__":
    main()
