#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(\[[^\]]*\]\s*)?(\w+)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def read(path):
    with open(path) as handle:
        return handle.read()


def switched_elements(upf_text):
    power_of_set = {}
    for name, functions in re.findall(r"create_supply_set\s+(\w+)((?:\s+-function\s+\{[^}]*\})+)", upf_text):
        for kind, net in re.findall(r"\{(\w+)\s+(\w+)\}", functions):
            if kind == "power":
                power_of_set[name] = net
    supply = {domain: power_of_set[supply_set] for supply_set, domain in
              re.findall(r"associate_supply_set\s+(\w+)\s+-handle\s+(\w+)\.primary", upf_text)}
    elements = {domain: element_list.split() for domain, element_list in
                re.findall(r"create_power_domain\s+(\w+)\s+-elements\s+\{([^}]*)\}", upf_text)}
    top = [domain for domain, names in elements.items() if names == ["."]]
    if len(top) != 1 or not all(domain in supply for domain in elements):
        sys.exit("power_domain: the UPF needs one top domain and a primary supply set for every domain")
    always_on = supply[top[0]]
    return [name for domain, names in elements.items() if supply[domain] != always_on for name in names]


def outputs_of(texts):
    outputs = {}
    for text in texts:
        for name, body in MODULE.findall(text):
            outputs[name] = {match[1] for match in OUTPUT.findall(body)}
    return outputs


def bits(expression):
    return [bit.strip() for bit in expression.strip("{} \n").split(",") if bit.strip()]


def reference(name, top="dut"):
    return "%s.%s " % (top, name) if name.startswith("\\") else "%s.%s" % (top, name)


# The twin instance, where a testbench has one, sees every switched output at its clamped value 0.
def task(name, dut_lines, twin_lines):
    return (["", "task automatic %s();" % name] + ["  " + line for line in dut_lines] + ["`ifdef POWER_TWIN"]
            + ["  " + line for line in twin_lines] + ["`endif", "endtask"])


def parse_netlist(text):
    header = text[:text.index(";")]
    ports = {match[1] for match in OUTPUT.findall(text[:text.index("wire ")])}
    instances = []
    for cell, name, connections in INSTANCE.findall(text[len(header):]):
        pins = {pin: bits(expression) for pin, expression in PIN.findall(connections.strip())}
        instances.append((cell, name, pins))
    return ports, instances


# A placed netlist's switched cells are those whose power pin the DEF puts on a switched supply; repair,
# clock tree and scan cells in the region carry no engine path in their names.
def layout_switched(def_file, upf_text, instances):
    from check_upf_layout import read_def, upf_supplies
    switched_nets = set(upf_supplies(upf_text)[1].values())
    _, components, regions, groups, special, _, _ = read_def(def_file)
    powers = {}
    wildcard = {}
    for net, (use, connections) in special.items():
        if use != "POWER":
            continue
        for comp, pin in connections:
            if comp == "*":
                wildcard[pin] = net
            elif comp != "PIN":
                powers.setdefault(comp, {})[pin] = net
    for comp in components:
        for pin, net in wildcard.items():
            powers.setdefault(comp, {}).setdefault(pin, net)
    region_members = {member for region, members in groups.values() if region in regions for member in members}
    switched = set()
    faults = []
    for _, name, _ in instances:
        comp = name.lstrip("\\")
        nets = set(powers.get(comp, {}).values())
        if comp not in components:
            faults.append("%s is not in the DEF" % comp)
        elif len(nets) != 1:
            faults.append("%s has power on %s" % (comp, " ".join(sorted(nets)) or "nothing"))
        elif nets <= switched_nets:
            switched.add(name)
            if comp not in region_members:
                faults.append("%s is on %s but in no region group" % (comp, " ".join(nets)))
        elif comp in region_members:
            faults.append("%s is in a region group but on %s" % (comp, " ".join(nets)))
    if faults:
        sys.exit("power_domain: %s does not fit the netlist or the UPF (%d faults): %s"
                 % (def_file, len(faults), "; ".join(faults[:10])))
    print("power_domain: switched cells from the supplies in %s" % def_file)
    return switched


def netlist_include(args, elements, clamp_cells):
    outputs = outputs_of([read(path) for path in args.models])
    ports, instances = parse_netlist(read(args.netlist))
    if args.def_file:
        on_switched = layout_switched(args.def_file, read(args.upf), instances)
        is_switched = on_switched.__contains__
    else:
        prefixes = tuple("\\" + element + "." for element in elements)
        is_switched = lambda name: name.startswith(prefixes)
    flops = {cell for cell, text in MODULE.findall(read(args.models[0])) if "reg state;" in text}
    latches = {cell for cell, text in MODULE.findall(read(args.models[0])) if "reg enable_latched;" in text}
    memories = {cell for cell, text in MODULE.findall("\n".join(read(path) for path in args.models))
                if re.search(r"\bmemory\s*\[", text)}

    drivers = {}
    loads = {}
    always_on_loads = {}
    for cell, name, pins in instances:
        if cell not in outputs:
            sys.exit("power_domain: no model of cell %s (%s)" % (cell, name))
        switched = is_switched(name)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[cell]:
                    drivers[net] = switched
                else:
                    loads.setdefault(net, set()).add(switched)
                    if not switched:
                        always_on_loads.setdefault(net, set()).add(cell)
    crossing = sorted(net for net, switched in drivers.items()
                      if switched and (False in loads.get(net, ()) or net.split("[")[0] in ports))

    # Every net that leaves a switched domain must end at clamps of the UPF's interface cell.
    unclamped = [net for net in crossing
                 if net.split("[")[0] in ports or not always_on_loads[net] <= set(clamp_cells)]
    if unclamped:
        sys.exit("power_domain: %d nets leave the switched domains without a clamp (%s): %s"
                 % (len(unclamped), " ".join(clamp_cells), " ".join(unclamped[:10])))

    switched_cells = [instance for instance in instances if is_switched(instance[1])]
    if not switched_cells or not crossing:
        sys.exit("power_domain: no switched cell or no crossing net under %s" % " ".join(elements))
    always_on_flops = [name for cell, name, _ in instances if cell in flops and not is_switched(name)]

    sources = [args.netlist, args.def_file] if args.def_file else [args.netlist]
    lines = ["// generated by scripts/power_domain.py from %s and %s" % (" ".join(sources), args.upf),
             "localparam int SWITCHED_CROSSINGS = %d;" % len(crossing),
             "localparam int ALWAYS_ON_REGISTERS = %d;" % len(always_on_flops),
             "localparam bit ALWAYS_ON_LISTED = 1;"]
    lines += task("switched_outputs_off", ["force %s = 1'bx;" % reference(net) for net in crossing],
                  ["force %s = 1'b0;" % reference(net, "twin") for net in crossing])
    lines += task("switched_outputs_on", ["release %s;" % reference(net) for net in crossing],
                  ["release %s;" % reference(net, "twin") for net in crossing])
    lost = []
    for cell, name, _ in switched_cells:
        if cell in flops:
            lost.append("%s.state = 1'bx;" % reference(name, "{0}"))
        elif cell in latches:
            lost.append("%s.enable_latched = 1'bx;" % reference(name, "{0}"))
        elif cell in memories:
            lost.append("for (int i = 0; i < $size(%s.memory); i++) %s.memory[i] = 'x;"
                        % (reference(name, "{0}"), reference(name, "{0}")))
    lines += task("switched_state_lost", [line.replace("{0}", "dut") for line in lost],
                  [line.replace("{0}", "twin") for line in lost])
    lines += ["wire [ALWAYS_ON_REGISTERS-1:0] always_on_state = {"]
    lines.append(",\n".join("  %s.state" % reference(name) for name in always_on_flops))
    lines += ["};", "`ifdef POWER_TWIN", "wire [ALWAYS_ON_REGISTERS-1:0] twin_state = {"]
    lines.append(",\n".join("  %s.state" % reference(name, "twin") for name in always_on_flops))
    lines += ["};", "`endif", "string always_on_names [ALWAYS_ON_REGISTERS] = '{"]
    lines.append(",\n".join('  "%s"' % name.lstrip("\\").replace("\\", "\\\\") for name in always_on_flops))
    lines.append("};")
    print("power_domain: %d switched cells, %d nets leave them, %d registers on VDD"
          % (len(switched_cells), len(crossing), len(always_on_flops)))
    return lines


def rtl_include(args, elements):
    engine_outputs = [match[1] for match in OUTPUT.findall(read(args.rtl_module))]
    forced = ["%s.%s" % (element, port) for element in elements for port in engine_outputs]
    lines = ["// generated by scripts/power_domain.py from %s and %s" % (args.rtl_module, args.upf),
             "localparam int SWITCHED_CROSSINGS = %d;" % len(forced),
             "localparam int ALWAYS_ON_REGISTERS = 1;", "localparam bit ALWAYS_ON_LISTED = 0;"]
    lines += task("switched_outputs_off", ["force dut.%s = 'x;" % name for name in forced],
                  ["force twin.%s = '0;" % name for name in forced])
    lines += task("switched_outputs_on", ["release dut.%s;" % name for name in forced],
                  ["release twin.%s;" % name for name in forced])
    lines += task("switched_state_lost", [], [])
    lines += ["wire [0:0] always_on_state = 1'b0;", "`ifdef POWER_TWIN", "wire [0:0] twin_state = 1'b0;", "`endif",
              "string always_on_names [1] = '{\"none\"};"]
    print("power_domain: RTL, %d output ports of %s forced" % (len(forced), " ".join(elements)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the testbench include that switches the UPF's "
                                                 "switched domains off in simulation.")
    parser.add_argument("--upf", required=True)
    parser.add_argument("--out", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat netlist; --models gives the cell models first, then the macros'")
    source.add_argument("--rtl-module", help="RTL file of the switched module")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--def", dest="def_file", help="placed DEF of the netlist: switched cells by their supply")
    args = parser.parse_args()

    elements = switched_elements(read(args.upf))
    if not elements:
        sys.exit("power_domain: the UPF has no switched domain")
    if args.netlist:
        clamp_cells = sorted(set(re.findall(r"use_interface_cell\s.*-lib_cells\s+\{?(\w+)", read(args.upf))))
        lines = netlist_include(args, elements, clamp_cells)
    else:
        lines = rtl_include(args, elements)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
