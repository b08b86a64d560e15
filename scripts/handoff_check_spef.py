#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from handoff_name import compare

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description="Read one corner's SPEF on the routed netlist in OpenSTA and "
                                                 "require every driver to be annotated.")
    parser.add_argument("spef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the corner, one a line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", default="cabac_enc", help="the netlist's module")
    parser.add_argument("--source", help="the extraction as written, which a derivative's SPEF must equal apart "
                                         "from the design's name (--top)")
    args = parser.parse_args()

    with open(args.libs) as handle:
        libraries = handle.read().split()
    missing = [path for path in libraries + [args.spef, args.netlist] if not os.path.exists(path)]
    if not libraries or missing:
        sys.exit("handoff_check_spef: no Liberty files, or missing: %s" % " ".join(missing))

    environment = dict(os.environ, SPEF_LIBS=args.libs, SPEF_NETLIST=args.netlist, SPEF_FILE=args.spef,
                       SPEF_TOP=args.top)
    command = ["sta", "-no_init", "-exit", os.path.join(ROOT, "flow/handoff_spef_read.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit("handoff_check_spef: %s" % error)
    with open(args.log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()

    # ANNOTATION
    faults = []
    if result.returncode != 0:
        faults.append("the timer exited with %d" % result.returncode)
    # An output pin that the netlist leaves open (an unused spare, a full adder's unused carry) has no net and
    # so nothing to annotate. Every other unannotated driver is a fault.
    counts, listed, current = {}, {}, None
    for line in lines:
        found = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if found:
            current = found.group(2)
            counts[current] = int(found.group(1))
            listed[current] = []
        elif current and line.startswith(" ") and line.strip():
            listed[current].append(line.strip().replace("\\", ""))
        else:
            current = None
    connected = set()
    with open(args.netlist) as handle:
        for name, body in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", handle.read(), re.M | re.S):
            for pin in re.findall(r"\.(\w+)\s*\(\s*[^\s)]", body):
                connected.add("%s/%s" % (name.replace("\\", ""), pin))
    open_outputs = 0
    for kind in ("unannotated", "partially unannotated"):
        if kind not in counts:
            faults.append("no count of %s drivers in the report" % kind)
            continue
        if len(listed[kind]) != counts[kind]:
            faults.append("%d %s drivers counted, %d listed" % (counts[kind], kind, len(listed[kind])))
        for pin in listed[kind]:
            if kind == "unannotated" and pin not in connected:
                open_outputs += 1
            else:
                faults.append("%s driver %s" % (kind, pin))

    # MESSAGES AFTER THE LIBERTY
    start = next((index for index, line in enumerate(lines) if line.startswith("Hand-off: reading")), None)
    if start is None:
        faults.append("the netlist was never read")
    else:
        for line in lines[start:]:
            if re.match(r"(Warning|Error)\b", line):
                faults.append(line)
    for line in lines:
        if re.match(r"Error\b", line):
            faults.append(line)

    print("SPEF: %s read on %s with %d Liberty files" % (args.spef, args.netlist, len(libraries)))
    for kind in ("unannotated", "partially unannotated"):
        print("SPEF: %s drivers: %s" % (kind, counts.get(kind, "not reported")))
    print("SPEF: of those, %d are open output pins with no net" % open_outputs)

    # SAME AS EXTRACTED
    # The timer does not compare *DESIGN with the linked module, so a derivative's is compared here.
    if args.source:
        old, renamed, differences = compare("spef", args.source, args.spef, args.top)
        print("SPEF: %s %s %s apart from the design's name (%s there, renamed in %d lines)"
              % (args.spef, "DIFFERS FROM" if differences else "equals", args.source, old, renamed))
        faults += differences
    for fault in sorted(set(faults))[:20]:
        print("SPEF FAULT: %s" % fault)
    if faults:
        print("HANDOFF SPEF FAIL (%s)" % args.log)
        sys.exit(1)
    print("HANDOFF SPEF PASS")


if __name__ == "__main__":
    main()
