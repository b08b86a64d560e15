#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from handoff_name import compare

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))
SUPPLY_PINS = ("VDD", "VSS")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+) +\(", re.M)


def with_supply_pins(text, ansi):
    """Models with the supply pins that the netlist with supplies connects; they carry no power behaviour."""
    if ansi:
        header = re.compile(r"^(module \w+ \()\n", re.M)
        added = "".join("  inout wire %s,\n" % pin for pin in SUPPLY_PINS)
        result, count = header.subn(lambda match: match.group(1) + "\n" + added, text)
    else:
        header = re.compile(r"^(module \w+ \()([^)]*)\);\n", re.M)
        declarations = "".join("  inout %s;\n" % pin for pin in SUPPLY_PINS)
        result, count = header.subn(lambda match: "%s%s, %s);\n%s" % (match.group(1), match.group(2),
                                                                       ", ".join(SUPPLY_PINS), declarations), text)
    if count == 0:
        sys.exit("handoff_check_netlist: no module header to extend")
    return result


def elaborate(command, files, top, work, name):
    file_list = os.path.join(work, name + ".f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(work, name + ".log")
    try:
        result = subprocess.run(shlex.split(command) + ["-f", file_list, "--top", top], cwd=work,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit("handoff_check_netlist: %s" % error)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line for line in lines if re.search(r"\b(error|warning)\b", line, re.I)]
    return result.returncode, errors, lines, log


def main():
    parser = argparse.ArgumentParser(description="Elaborate the hand-off netlists with the cell and SRAM models.")
    parser.add_argument("netlist")
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--elaborate", required=True, help="the simulator's elaboration command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="cabac_enc")
    parser.add_argument("--source", help="netlist of the database, which a derivative's must equal apart from the "
                                         "module's name (--top)")
    parser.add_argument("--power-source", help="netlist with supplies as written, likewise")
    args = parser.parse_args()
    if bool(args.source) != bool(args.power_source):
        sys.exit("handoff_check_netlist: --source and --power-source go together")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    netlists = {"netlist": os.path.abspath(args.netlist), "power": os.path.abspath(args.power_netlist)}

    # MODELS
    cells = os.path.join(work, "cells.v")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/cell_models.py"), netlists["netlist"],
                             netlists["power"], "--out", cells], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0 or not MACRO_MODELS:
        sys.exit("handoff_check_netlist: no cell or SRAM models\n%s" % result.stderr)
    with open(cells) as handle:
        supplied = [os.path.join(work, "cells_supply.v")]
        with open(supplied[0], "w") as out:
            out.write(with_supply_pins(handle.read(), ansi=False))
    for model in MACRO_MODELS:
        with open(model) as handle:
            supplied.append(os.path.join(work, os.path.basename(model)))
            with open(supplied[-1], "w") as out:
                out.write(with_supply_pins(handle.read(), ansi=True))

    # SAME CELLS IN BOTH
    faults = []
    instances = {}
    for name, path in netlists.items():
        with open(path) as handle:
            instances[name] = set(INSTANCE.findall(handle.read()))
        print("NETLIST: %s holds %d instances" % (path, len(instances[name])))
    if not instances["netlist"] or instances["netlist"] != instances["power"]:
        faults.append("the two netlists differ in %d instances"
                      % len(instances["netlist"] ^ instances["power"]))

    # SAME AS WRITTEN
    # A derivative's netlists differ from the database's only in the module's name.
    if args.source:
        for name, source in (("netlist", args.source), ("power", args.power_source)):
            old, renamed, differences = compare("verilog", source, netlists[name], args.top)
            print("NETLIST: %s %s %s apart from the module's name (%s there, renamed in %d lines)"
                  % (os.path.basename(netlists[name]), "DIFFERS FROM" if differences else "equals", source, old,
                     renamed))
            faults += ["%s: %s" % (os.path.basename(netlists[name]), fault) for fault in differences]

    # ELABORATION
    runs = {"netlist": [netlists["netlist"]] + MACRO_MODELS + [cells],
            "power": [netlists["power"]] + supplied}
    for name, files in runs.items():
        status, errors, lines, log = elaborate(args.elaborate, files, args.top, work, name)
        print("NETLIST: %s elaborated with %d models: exit %d, %d errors or warnings in %d lines of messages (%s)"
              % (os.path.basename(files[0]), len(files) - 1, status, len(errors), len(lines), log))
        for line in errors[:10]:
            print("    " + line)
        if status != 0 or errors:
            faults.append("%s does not elaborate cleanly" % files[0])

    for fault in faults:
        print("NETLIST FAULT: %s" % fault)
    if faults:
        print("HANDOFF NETLIST FAIL")
        sys.exit(1)
    print("HANDOFF NETLIST PASS")


if __name__ == "__main__":
    main()
