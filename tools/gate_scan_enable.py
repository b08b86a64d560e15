#!/usr/bin/env python3
import argparse
import re
import sys

# gatesyn ties the test enable of the clock gates that it infers to a TIELO cell. In shift mode every gate
# must pass the clock, so each ICG's SE pin is moved to the scan_en port here.
GATE = re.compile(r"(^\s*ICG\w+\s+(\\\S+|\S+)\s*\((?:(?!\);).)*?\.SE\(\s*)([^)]*?)(\s*\))", re.MULTILINE | re.DOTALL)
TIE = re.compile(r"^\s*TIELO\w+\s+(\\\S+\s|\S+)\s*\(\s*\.L\(\s*([^)\s]+)\s*\)\s*\);\s*\n", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Connect the test enable of every clock gate to scan_en.")
    parser.add_argument("netlist", help="edited in place")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if not re.search(rf"\binput\s+{re.escape(args.port)}\s*;", text):
        sys.exit(f"{args.netlist}: no input port {args.port}")

    moved = set()
    count = 0

    def reconnect(match):
        nonlocal count
        net = match.group(3).strip()
        if net == args.port:
            return match.group(0)
        moved.add(net)
        count += 1
        return match.group(1) + args.port + match.group(4)

    text = GATE.sub(reconnect, text)

    # A tie cell whose net has lost every load goes, with its wire.
    removed = 0
    for net in sorted(moved):
        uses = len(re.findall(rf"(?<![\w$\\]){re.escape(net)}(?![\w$])", text))
        tie = [match for match in TIE.finditer(text) if match.group(2) == net]
        if uses == 3 and len(tie) == 1:
            text = text[:tie[0].start()] + text[tie[0].end():]
            text = re.sub(rf"^\s*wire\s+{re.escape(net)}\s*;\s*\n", "", text, count=1, flags=re.MULTILINE)
            removed += 1

    gates = GATE.findall(text)
    wrong = [name for _, name, net, _ in gates if net.strip() != args.port]
    if wrong:
        sys.exit(f"{args.netlist}: SE of {len(wrong)} clock gates is not {args.port}, such as {wrong[0]}")

    with open(args.netlist, "w") as target:
        target.write(text)
    print(f"{args.netlist}: {len(gates)} clock gates, {count} moved to {args.port}, {removed} tie cells removed")


if __name__ == "__main__":
    main()
