#!/usr/bin/env python3
"""Map a gate-level patch onto the spare cells of a routed layout and write the edits as a Tcl script.

The patch module's ports are bound by role to the routed netlist: qnK is the QN net of the source register's
bit K, vK the output of an inverter on it, lK the write-data leg through which bit K of every target register
takes the source bit (an AND2 of vK and the reset term, or vK itself), and lK_new the net that replaces that
leg at the target registers. Each gate of the patch takes a free spare of its cell from the clusters nearest
the target registers.
"""
import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_query import find_clusters, pin_directions, read_nets  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def plain(name):
    return name.replace("\\", "").strip()


# NETLISTS
def read_netlist(path):
    instances, driver, loads = {}, {}, {}
    for cell, name, body in INSTANCE.findall(Path(path).read_text()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (plain(name), pin)
            else:
                loads.setdefault(net, []).append((plain(name), pin))
    return instances, driver, loads


def read_patch(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    inputs, outputs = [], []
    for direction, names in re.findall(r"\b(input|output)\b([^;]*?)(?=\binput\b|\boutput\b|$)", header.group(1), re.S):
        (inputs if direction == "input" else outputs).extend(re.findall(r"\w+", names))
    gates = []
    for cell, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\);", text[header.end():], re.M | re.S):
        gates.append((name, cell, {pin: net.strip() for pin, net in PIN.findall(pins)}))
    if not gates:
        raise ValueError(f"no gate in {path}")
    return inputs, outputs, gates


# CELL FUNCTIONS OF THE PATCH
FUNCTIONS = {
    "INV": lambda p: 1 - p["A"],
    "NAND2": lambda p: 1 - (p["A"] & p["B"]),
    "NOR2": lambda p: 1 - (p["A"] | p["B"]),
    "XOR2": lambda p: p["A"] ^ p["B"],
    "AO22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "AOI22": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "AOI21": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B"]),
    "OAI21": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"]),
}


def kind(cell):
    return re.sub(r"x[0-9p]+(f)?_ASAP7.*$", "", cell)


def evaluate(gates, values):
    values = dict(values, **{"1'b0": 0, "1'b1": 1})
    pending = list(gates)
    while pending:
        progress = False
        for gate in list(pending):
            name, cell, pins = gate
            inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
            if all(net in values for net in inputs.values()):
                values[pins["Y"]] = FUNCTIONS[kind(cell)]({pin: values[net] for pin, net in inputs.items()})
                pending.remove(gate)
                progress = True
        if not progress:
            raise ValueError(f"the patch has a loop or an undriven net at {[gate[0] for gate in pending]}")
    return values


def clip(value, low, high):
    return max(low, min(high, value))


def check_patch(gates, bits, low, high):
    """Every output against Clip3 of the written value, for every value and both reset terms."""
    faults = []
    for value, reset in itertools.product(range(64), (0, 1)):
        v = [(value >> bit) & 1 for bit in range(6)]
        inputs = {f"v{bit}": v[bit] for bit in range(6)}
        inputs.update({f"qn{bit}": 1 - v[bit] for bit in range(6)})
        inputs.update({f"l{bit}": v[bit] & reset for bit in range(6)})
        values = evaluate(gates, inputs)
        clamped = clip(value, low, high)
        for bit in bits:
            expected = (clamped >> bit) & 1
            if bit != 1:
                expected &= reset
            if values[f"l{bit}_new"] != expected:
                faults.append(f"value {value} reset term {reset}: l{bit}_new is {values[f'l{bit}_new']}, not {expected}")
    return faults


# BINDING
def register(instances, prefix):
    found = [name for name in instances if name.startswith(prefix + "$")]
    if len(found) != 1:
        raise ValueError(f"{len(found)} registers named {prefix}")
    return found[0]


def cone_registers(net, driver, instances, depth=3):
    source = driver.get(net)
    if source is None:
        return set()
    cell, pins = instances[source[0]]
    if re.match(r"(SDF|DFF)", cell):
        return {source[0]}
    if depth == 0:
        return set()
    found = set()
    for pin, other in pins.items():
        if pin not in OUTPUT_PINS:
            found |= cone_registers(other, driver, instances, depth - 1)
    return found


def bind(instances, driver, loads, source, target, streams, bits):
    binding, legs = {}, {}
    for bit in range(6):
        qn = instances[register(instances, f"{source}[{bit}]")][1]["QN"]
        binding[f"qn{bit}"] = qn
        inverters = [name for name, pin in loads.get(qn, []) if re.match(r"INV", instances[name][0])]
        if inverters:
            binding[f"v{bit}"] = instances[inverters[0]][1]["Y"]
    for bit in bits:
        source_register = register(instances, f"{source}[{bit}]")
        pins, nets = [], set()
        for stream in range(streams):
            flop = register(instances, f"{target}[{stream}][{bit}]")
            gate, _ = driver[instances[flop][1]["D"]]
            found = [(pin, net) for pin, net in instances[gate][1].items()
                     if pin not in OUTPUT_PINS and source_register in cone_registers(net, driver, instances)]
            if len(found) != 1:
                raise ValueError(f"{flop}: {len(found)} pins of {gate} take {source_register}")
            pins.append((gate, found[0][0]))
            nets.add(found[0][1])
        if len(nets) != 1:
            raise ValueError(f"bit {bit}: the target registers take the source through {sorted(nets)}")
        leg = nets.pop()
        # The leg must be the source bit itself or an AND2 of it with the reset term.
        leg_cell, leg_pins = instances[driver[leg][0]]
        if leg == binding.get(f"v{bit}"):
            pass
        elif re.match(r"AND2", leg_cell) and binding.get(f"v{bit}") in (leg_pins["A"], leg_pins["B"]):
            reset = leg_pins["B"] if leg_pins["A"] == binding[f"v{bit}"] else leg_pins["A"]
            legs.setdefault("reset", set()).add(reset)
        else:
            raise ValueError(f"bit {bit}: leg {leg} ({leg_cell}) is neither v{bit} nor v{bit} and the reset term")
        binding[f"l{bit}"] = leg
        legs[bit] = pins
    if len(legs.get("reset", set())) > 1:
        raise ValueError(f"the legs take different reset terms {sorted(legs['reset'])}")
    return binding, legs


# SPARES
def read_placement(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", def_text, re.S | re.M).group(1)
    place = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         body, re.M):
        place[plain(name)] = (master, int(x) / units, int(y) / units)
    return place


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--source", default="u_axi_regs.access_data_q")
    parser.add_argument("--target", default="u_axi_regs.rows_q")
    parser.add_argument("--streams", type=int, default=4)
    parser.add_argument("--bits", default="0,1,2,3,4")
    parser.add_argument("--low", type=int, default=2)
    parser.add_argument("--high", type=int, default=34)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="the edits, for the layout session")
    parser.add_argument("--table", required=True, help="gate, spare cell, place and connections")
    parser.add_argument("--prefix", default="eco_rc_rows")
    args = parser.parse_args()
    bits = [int(bit) for bit in args.bits.split(",")]

    inputs, outputs, gates = read_patch(args.patch)
    faults = check_patch(gates, bits, args.low, args.high)
    if faults:
        sys.exit("eco_patch: the patch is not Clip3(%d, %d): %s" % (args.low, args.high, "; ".join(faults[:5])))

    instances, driver, loads = read_netlist(args.netlist)
    try:
        binding, legs = bind(instances, driver, loads, args.source, args.target, args.streams, bits)
    except (ValueError, KeyError) as error:
        sys.exit(f"eco_patch: {error}")
    unbound = [port for port in inputs if port not in binding]
    if unbound:
        sys.exit(f"eco_patch: no net in the netlist for {unbound}")

    # Clusters nearest the target registers' data gates.
    def_text = Path(args.def_file).read_text()
    place = read_placement(def_text)
    clusters = find_clusters({name: value[0] for name, value in place.items()}, read_nets(def_text),
                             pin_directions(args.lef))
    points = [place[gate][1:] for pins in legs.values() if isinstance(pins, list) for gate, _ in pins]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(tie):
        x, y = place[tie][1:]
        return abs(x - centre[0]) + abs(y - centre[1])

    free = [name for tie in sorted(clusters, key=distance) for name in clusters[tie]]
    chosen = {}
    for name, cell, pins in gates:
        match = next((spare for spare in free if kind(place[spare][0]) == kind(cell)), None)
        if match is None:
            sys.exit(f"eco_patch: no spare {kind(cell)} left for {name}")
        free.remove(match)
        chosen[name] = match

    # EDITS
    def net_of(signal):
        if signal in binding:
            return binding[signal]
        if signal in ("1'b0", "1'b1"):
            return None
        return f"{args.prefix}_{signal}"

    lines = ["# Generated by scripts/eco_patch.py from %s; do not edit." % args.patch,
             "set block [ord::get_db_block]"]
    new_nets = sorted({net_of(net) for _, _, pins in gates for net in pins.values()
                       if net_of(net) and net not in binding})
    for net in new_nets:
        lines.append(f"eco_net {net}")
    table = ["gate,cell,spare,x_um,y_um,pin,net"]
    for name, cell, pins in gates:
        spare = chosen[name]
        for pin, signal in pins.items():
            net = net_of(signal)
            if net is None:
                table.append(f"{name},{cell},{spare},{place[spare][1]:.3f},{place[spare][2]:.3f},{pin},(tie low)")
                continue
            lines.append(f"eco_pin {spare} {pin} {{{net}}}")
            table.append(f"{name},{cell},{spare},{place[spare][1]:.3f},{place[spare][2]:.3f},{pin},{net}")
    for bit in bits:
        for gate, pin in legs[bit]:
            lines.append(f"eco_pin {{{gate}}} {pin} {{{net_of(f'l{bit}_new')}}}")
            table.append(f"leg {bit},{instances[gate][0]},{gate},{place[gate][1]:.3f},{place[gate][2]:.3f},{pin},"
                         f"{net_of(f'l{bit}_new')}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.table).write_text("\n".join(table) + "\n")
    print(f"eco_patch: {len(gates)} gates on spares of {len({place[chosen[g]][0] for g in chosen})} cell types "
          f"from {len({tie for tie in clusters for s in clusters[tie] if s in chosen.values()})} clusters, "
          f"{sum(len(legs[bit]) for bit in bits)} register data pins moved, {len(new_nets)} new nets; "
          f"centre of the targets ({centre[0]:.1f}, {centre[1]:.1f}) um")


if __name__ == "__main__":
    main()
