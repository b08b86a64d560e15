#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold the supply ports of the hand-off UPF to the power pins "
                                                 "of the abstract LEF.")
    parser.add_argument("upf")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--read-log", required=True, help="log of the UPF read into OpenROAD, ending in its exit status")
    args = parser.parse_args()

    faults = []

    # SUPPLY PORTS
    with open(args.upf) as handle:
        text = re.sub(r"\\\n", " ", handle.read())
    ports = {}
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["create_supply_port"]:
            if len(words) < 2:
                sys.exit("handoff_check_upf: cannot parse '%s'" % line)
            direction = words[words.index("-direction") + 1] if "-direction" in words[:-1] else "in"
            ports[words[1]] = direction
    if not ports:
        faults.append("no create_supply_port in %s" % args.upf)

    # POWER PINS
    with open(args.lef) as handle:
        lef = handle.read()
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", lef, re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)\s*;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            pins[name] = use.group(1)
    if not pins:
        faults.append("no power or ground pin in %s" % args.lef)
    print("UPF: supply ports %s" % ", ".join("%s (%s)" % item for item in sorted(ports.items())))
    print("UPF: LEF power pins %s" % ", ".join("%s (%s)" % item for item in sorted(pins.items())))
    for name in sorted(set(ports) - set(pins)):
        faults.append("supply port %s has no power pin in the LEF" % name)
    for name in sorted(set(pins) - set(ports)):
        faults.append("power pin %s has no supply port in the UPF" % name)
    for name in sorted(set(ports) & set(pins)):
        if ports[name] != "in":
            faults.append("supply port %s has direction %s" % (name, ports[name]))

    # READ INTO OPENROAD
    with open(args.read_log) as handle:
        lines = handle.read().splitlines()
    if "UPF READ PASS" not in lines or "exit 0" not in lines:
        faults.append("OpenROAD's read did not pass (%s)" % args.read_log)
    print("UPF: OpenROAD's read: %s" % next((line for line in lines if line.startswith("UPF READ")), "no verdict"))

    for fault in faults:
        print("UPF FAULT: %s" % fault)
    if faults:
        print("HANDOFF UPF FAIL")
        sys.exit(1)
    print("HANDOFF UPF PASS")


if __name__ == "__main__":
    main()
