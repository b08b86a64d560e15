#!/usr/bin/env python3
"""List the nets whose wiring differs between two DEFs of one design, with the layers of each net's
wires and vias before and after."""
import argparse
import re
import sys
from pathlib import Path


def nets(path):
    text = Path(path).read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_wiring: {path} has no NETS section")
    found = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", match.group(1), re.M | re.S):
        connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))
        routing = body[body.index("+ ROUTED"):] if "+ ROUTED" in body else ""
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", routing))
        layers |= set(re.findall(r"\b(VIA\d+)", routing))
        found[name] = (connections, " ".join(routing.split()), layers)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = nets(args.before), nets(args.after)
    print("net,change,layers_before,layers_after")
    counts = {"new": 0, "removed": 0, "reconnected": 0, "rerouted": 0}
    for name in sorted(set(before) | set(after)):
        if name not in before:
            change = "new"
        elif name not in after:
            change = "removed"
        elif before[name][0] != after[name][0]:
            change = "reconnected"
        elif before[name][1] != after[name][1]:
            change = "rerouted"
        else:
            continue
        counts[change] += 1
        layers_before = " ".join(sorted(before[name][2])) if name in before else ""
        layers_after = " ".join(sorted(after[name][2])) if name in after else ""
        print(f"{name},{change},{layers_before},{layers_after}")
    print("# " + ", ".join(f"{count} {change}" for change, count in counts.items()), file=sys.stderr)


if __name__ == "__main__":
    main()
