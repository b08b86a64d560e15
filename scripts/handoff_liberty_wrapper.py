#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LAUNCH = "DFFHQNx1_ASAP7_75t_L"
DRIVER = "BUFx4_ASAP7_75t_R"


def fail(message):
    sys.exit(f"handoff_liberty_wrapper: {message}")


def groups(text, kind):
    """(name, body) of each top-level group of this kind, by brace matching."""
    found = []
    for match in re.finditer(rf'\b{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth, at = 1, match.end()
        while depth:
            if at >= len(text):
                fail(f"unbalanced braces in {kind} {match.group(1)}")
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        found.append((match.group(1), text[match.end():at - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_model(path):
    """Cell name, clock pins, and {port: (direction, width or None, lowest bit)}."""
    text = Path(path).read_text()
    types = {}
    for name, body in groups(text, "type"):
        start, end = int(attribute(body, "bit_from")), int(attribute(body, "bit_to"))
        types[name] = (start, end)
    cells = groups(text, "cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    cell, body = cells[0]
    ports, clocks = {}, []
    for name, inner in groups(body, "bus"):
        kind = attribute(inner, "bus_type")
        if kind not in types:
            fail(f"bus {name} has no type")
        ports[name] = (attribute(inner, "direction"), types[kind])
    for name, inner in groups(body, "pin"):
        if "[" in name:
            continue
        ports[name] = (attribute(inner, "direction"), None)
        if attribute(inner, "clock") == "true":
            clocks.append(name)
    for name, (direction, _) in ports.items():
        if direction not in ("input", "output"):
            fail(f"port {name} has direction {direction}")
    if not clocks:
        fail(f"{path} has no clock pin")
    return cell, clocks, ports


def read_sdc(path):
    """Clock of each port's delay, each output's load, each clock's period and uncertainties, and the derates."""
    port_clock, loads, clocks, derates = {}, {}, {}, []
    for line in Path(path).read_text().splitlines():
        if re.match(r"set_timing_derate -(early|late) [\d.]+$", line):
            derates.append(line)
            continue
        match = re.match(r"set_(input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{([^}]+)\}\]$", line)
        if match:
            port_clock.setdefault(match.group(3), set()).add(match.group(2))
            continue
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
            continue
        match = re.match(r"create_clock -name (\w+) -period (\S+) \[get_ports \{(\w+)\}\]$", line)
        if match:
            clocks[match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
            continue
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\w+)$", line)
        if match:
            clocks[match.group(3)][match.group(1)] = float(match.group(2))
    for port, names in port_clock.items():
        if len(names) != 1:
            fail(f"port {port} has delays against {sorted(names)}")
    if not derates:
        fail(f"no design-wide derate in {path}")
    return {port: names.pop() for port, names in port_clock.items()}, loads, clocks, derates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the block's Liberty model")
    parser.add_argument("--sdc", required=True, help="the mode's hand-off SDC")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--constraints", required=True)
    args = parser.parse_args()

    cell, clock_pins, ports = read_model(args.model)
    port_clock, loads, clocks, derates = read_sdc(args.sdc)
    clock_of_pin = {info["port"]: name for name, info in clocks.items()}
    for pin in clock_pins:
        if pin not in clock_of_pin:
            fail(f"clock pin {pin} has no clock in {args.sdc}")

    wires, cells, connections, outputs = [], [], [], []
    for name, (direction, width) in sorted(ports.items()):
        if name in clock_pins:
            connections.append(f".{name}({name}_model)")
            continue
        bits = [(f"{name}[{bit}]", bit) for bit in range(min(width), max(width) + 1)] if width else [(name, None)]
        wire = f"w_{name}"
        if width:
            wires.append(f"  wire [{width[0]}:{width[1]}] {wire};")
        else:
            wires.append(f"  wire {wire};")
        connections.append(f".{name}({wire})")
        for port, bit in bits:
            net = wire if bit is None else f"{wire}[{bit}]"
            label = port.replace("[", "_").replace("]", "")
            if port not in port_clock:
                fail(f"port {port} has no delay in {args.sdc}")
            clock = port_clock[port]
            register = f"{clocks[clock]['port']}_reg"
            if direction == "input":
                cells.append(f"  {LAUNCH} launch_{label} (.CLK({register}), .D(seed), .QN(q_{label}));")
                cells.append(f"  {DRIVER} drive_{label} (.A(q_{label}), .Y({net}));")
                wires.append(f"  wire q_{label};")
            else:
                cells.append(f"  {LAUNCH} capture_{label} (.CLK({register}), .D({net}), .QN());")
                if port not in loads:
                    fail(f"output {port} has no load in {args.sdc}")
                outputs.append((net, loads[port]))

    clock_ports = [info["port"] for info in clocks.values()]
    header = ", ".join([f"{port}_reg, {port}_model" for port in clock_ports] + ["seed"])
    verilog = [f"module {cell}_wrapper ({header});"]
    verilog += [f"  input {port}_reg, {port}_model;" for port in clock_ports]
    verilog += ["  input seed;"] + wires + cells
    verilog += [f"  {cell} u_block ({', '.join(connections)});", "endmodule"]
    Path(args.verilog).write_text("\n".join(verilog) + "\n")

    # Each clock has two sources: the registers' port, ideal, and the block's port with the sign-off driver.
    # The drive delay on the block side then counts as it does in the flat timing.
    lines = []
    for name, info in sorted(clocks.items()):
        port = info["port"]
        lines.append(f"create_clock -name {name} -period {info['period']} [get_ports {{{port}_reg {port}_model}}]")
        lines.append(f"set_clock_uncertainty -setup {info['setup']} [get_clocks {name}]")
        lines.append(f"set_clock_uncertainty -hold {info['hold']} [get_clocks {name}]")
        lines.append(f"set_driving_cell -lib_cell {DRIVER} -pin Y [get_ports {port}_model]")
    lines.append("set_propagated_clock [all_clocks]")
    # The model's checks carry the block's derates, and its delay arcs take the top's, as here.
    lines += derates
    # The capture register's pin is part of the load, so the net gets the rest.
    lines.append(f"set capture_pin [lindex [get_lib_pins */{LAUNCH}/D] 0]")
    lines.append("set capture_load [get_property $capture_pin capacitance]")
    for net, load in outputs:
        lines.append(f"set_load [expr {{{load} - $capture_load}}] [get_nets {{{net}}}]")
    Path(args.constraints).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
