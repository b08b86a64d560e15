#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KNOWN = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_timing_derate",
         "set_driving_cell", "set_load", "set_input_delay", "set_output_delay")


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


def read_sdc(path, ports):
    """The lines of the mode's hand-off SDC that a top applies to the model's pins.

    Case analysis on inner pins and derates of the SRAM cells are left out: the model was written under
    them, and the wrapper has neither."""
    kept = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        command = line.split()[0]
        if command not in KNOWN:
            fail(f"{path} line {number}: unexpected command {command}")
        if command == "set_case_analysis" and "[get_pins" in line:
            continue
        if command == "set_timing_derate" and "[get_lib_cells" in line:
            continue
        for name in re.findall(r"\[get_ports \{([^}]+)\}\]", line):
            for port in name.split():
                if port not in ports:
                    fail(f"{path} line {number}: port {port} is not a pin of the model")
        kept.append(line)
    if not any(line.startswith("set_timing_derate") for line in kept):
        fail(f"no design-wide derate in {path}")
    if not any(line.startswith("set_driving_cell") for line in kept):
        fail(f"no driving cell in {path}")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the block's Liberty model")
    parser.add_argument("--sdc", required=True, help="the mode's hand-off SDC")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--constraints", required=True)
    args = parser.parse_args()

    cell, clock_pins, ports = read_model(args.model)
    bits = set()
    for name, (direction, width) in ports.items():
        bits.update([f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name])
    constraints = read_sdc(args.sdc, bits)
    clocked = {port for line in constraints if line.startswith("create_clock")
               for port in re.findall(r"\[get_ports \{([^}]+)\}\]", line)}
    for pin in clock_pins:
        if pin not in clocked:
            fail(f"clock pin {pin} has no clock in {args.sdc}")

    # Every pin of the model is a port of the wrapper under the same name.
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        declarations.append(f"  {direction} [{width[0]}:{width[1]}] {name};" if width else f"  {direction} {name};")
    connections = ", ".join(f".{name}({name})" for name in sorted(ports))
    verilog = [f"module {cell}_wrapper ({', '.join(sorted(ports))});", *declarations,
               f"  {cell} u_block ({connections});", "endmodule"]
    Path(args.verilog).write_text("\n".join(verilog) + "\n")
    Path(args.constraints).write_text("\n".join(constraints) + "\n")


if __name__ == "__main__":
    main()
