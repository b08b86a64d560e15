#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from power_domain import read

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
    parser = argparse.ArgumentParser(description="Check a placed DEF against the UPF: switched cells in their "
                                                 "region on the switched supply, clamps and port buffers on VDD, "
                                                 "one shared ground.")
    parser.add_argument("--def", dest="def_file", help="default: the newest placed DEF under build/layout")
    parser.add_argument("--upf", default="power/cabac_enc.upf")
    args = parser.parse_args()

    def_file = args.def_file
    if not def_file:
        placed = glob.glob("build/layout/**/*place*.def", recursive=True)
        if not placed:
            sys.exit("check_upf_layout: no placed DEF under build/layout")
        def_file = max(placed, key=os.path.getmtime)
    always_on, switched, grounds, signals, clamp_cells = upf_supplies(read(args.upf))
    clamp_scopes = [signal.rsplit("/", 1)[0].rsplit(".", 1)[0] + "." for signal in signals]
    masters = lef_masters(os.environ["FLOW_HOME"])
    units, components, regions, groups, special, signal_pins, nets = read_def(def_file)
    faults = []
    if not components or not special:
        sys.exit("check_upf_layout: %s has no placed components or no special nets" % def_file)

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
    switched_nets = set(switched.values())
    region_boxes = []
    for group, (region, members) in groups.items():
        if any(member.startswith(tuple(name + "." for name in switched)) for member in members):
            region_boxes += regions.get(region, [])
    if not region_boxes:
        sys.exit("check_upf_layout: no region of %s in %s" % (" ".join(sorted(switched_nets)), def_file))

    def placement(comp):
        master, x, y, orient = components[comp]
        width, height = masters[master][:2] if master in masters else (0, 0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * units), y + round(height * units))
        inside = any(b[0] <= box[0] and box[2] <= b[2] and b[1] <= box[1] and box[3] <= b[3] for b in region_boxes)
        overlap = any(b[0] < box[2] and box[0] < b[2] and b[1] < box[3] and box[1] < b[3] for b in region_boxes)
        return "inside" if inside else "across" if overlap else "outside"

    counts = {"switched": 0, "region": 0, "clamps": 0, "port buffers": 0}
    for comp in components:
        element = next((name for name in switched if comp.startswith(name + ".")), None)
        where = placement(comp)
        pins = supplies(comp)
        powers = {net for use, net in pins.values() if use == "POWER"}
        ground_nets = {net for use, net in pins.values() if use == "GROUND"}
        if where == "across":
            faults.append("%s lies across the switched region boundary" % comp)
        if element:
            counts["switched"] += 1
            if where != "inside":
                faults.append("%s of %s lies outside its region" % (comp, element))
            if powers != {switched[element]}:
                faults.append("%s of %s has power on %s" % (comp, element, " ".join(map(str, sorted(powers, key=str)))))
        if where == "inside":
            counts["region"] += 1
            if not powers <= switched_nets or not powers:
                faults.append("%s in the switched region has power on %s" % (comp, " ".join(map(str, powers))))
        if comp.startswith(tuple(clamp_scopes)):
            counts["clamps"] += 1
            if where != "outside" or powers != {always_on}:
                faults.append("clamp %s is %s the switched region with power on %s" % (comp, where, " ".join(map(str, powers))))
        if pins and not ground_nets <= grounds:
            faults.append("%s has ground on %s" % (comp, " ".join(map(str, ground_nets))))

    # PORT BUFFERS
    # A buffer or inverter on a port net, and every driver of an output port, must be on the always-on supply.
    for port, direction in signal_pins.items():
        for comp, pin in nets.get(port, []):
            if comp == "PIN" or comp not in components:
                continue
            master = components[comp][0]
            buffer = re.match(r"(BUF|INV|HB)", master) and not any(comp.startswith(name + ".") for name in switched)
            drives_port = direction == "OUTPUT" and master in masters and pin in masters[master][3]
            if buffer or drives_port:
                counts["port buffers"] += 1
                powers = {net for use, net in supplies(comp).values() if use == "POWER"}
                if placement(comp) != "outside" or powers != {always_on}:
                    faults.append("port cell %s on %s is in the switched region or on %s" % (comp, port, " ".join(map(str, powers))))

    # CLAMP ENABLES
    # The enable tree from each isolation signal to its clamps, buffers added by the layout included,
    # must stay on the always-on supply.
    pins_of = {}
    for net, connections in nets.items():
        for comp, pin in connections:
            pins_of.setdefault(comp, []).append((pin, net))
    for signal in signals:
        start, pin = signal.rsplit("/", 1)
        if start not in components:
            faults.append("isolation signal %s: no cell %s" % (signal, start))
            continue
        front = [net for cell_pin, net in pins_of.get(start, []) if cell_pin == pin]
        seen = {start}
        while front:
            net = front.pop()
            for comp, load_pin in nets[net]:
                if comp in seen or comp not in components:
                    continue
                seen.add(comp)
                master = components[comp][0]
                clamp = master in clamp_cells and comp.startswith(tuple(clamp_scopes))
                outputs = masters[master][3] if master in masters else set()
                if not clamp:
                    front += [next_net for cell_pin, next_net in pins_of.get(comp, []) if cell_pin in outputs]
        counts["enable cells"] = counts.get("enable cells", 0) + len(seen) - 1
        for comp in seen:
            powers = {net for use, net in supplies(comp).values() if use == "POWER"}
            if placement(comp) != "outside" or powers != {always_on}:
                faults.append("clamp enable cell %s of %s is not on %s outside the region" % (comp, signal, always_on))

    # SHARED GROUND
    ground_specials = [net for net, (use, _) in special.items() if use == "GROUND"]
    if sorted(ground_specials) != sorted(grounds):
        faults.append("ground nets of the layout %s differ from the UPF's %s" % (ground_specials, sorted(grounds)))

    print("check_upf_layout: %s" % def_file)
    print("check_upf_layout: %d switched cells, %d cells in the region, %d clamp cells, %d port cells, "
          "%d cells on the clamp enables, ground %s" % (counts["switched"], counts["region"], counts["clamps"],
                                                         counts["port buffers"], counts.get("enable cells", 0),
                                                         " ".join(sorted(grounds))))
    for fault in faults[:50]:
        print("  " + fault)
    if counts["switched"] == 0 or counts["clamps"] == 0:
        faults.append("no switched cell or no clamp found")
    if faults:
        print("UPF LAYOUT FAIL: %d faults" % len(faults))
        sys.exit(1)
    print("UPF LAYOUT PASS")


if __name__ == "__main__":
    main()
