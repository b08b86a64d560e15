#!/usr/bin/env python3
"""List the nets whose wiring differs between two DEFs of one design, with the layers of each net's
wires and vias before and after."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))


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


SEGMENT = re.compile(r"^(M\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")


def covered(statement, statements):
    """A straight wire of one layer is covered when wires of that layer on its line, with no extension of their
    own, join up over its whole length."""
    found = SEGMENT.match(statement)
    if not found:
        return False
    layer, x0, y0, x1, y1 = found.group(1), *(int(value) for value in found.groups()[1:])
    if x0 != x1 and y0 != y1:
        return False
    axis = 0 if y0 == y1 else 1
    line = (y0 if axis == 0 else x0)
    start, end = sorted((x0, x1) if axis == 0 else (y0, y1))
    spans = []
    for other in statements:
        match = SEGMENT.match(other)
        if not match or match.group(1) != layer:
            continue
        a0, b0, a1, b1 = (int(value) for value in match.groups()[1:])
        if axis == 0 and b0 == b1 == line:
            spans.append(tuple(sorted((a0, a1))))
        elif axis == 1 and a0 == a1 == line:
            spans.append(tuple(sorted((b0, b1))))
    reach = start
    for low, high in sorted(spans):
        if low <= reach < high or (low <= reach and high > reach):
            reach = max(reach, high)
        if reach >= end:
            return True
    return False


def check_kept(before_path, after_path, wiring_path):
    from eco_gates import net_wiring, statement_text
    before = net_wiring(Path(before_path).read_text())
    after = net_wiring(Path(after_path).read_text())
    kept, dropped = {}, {}
    for line in Path(wiring_path).read_text().splitlines():
        word, _, rest = line.partition(" ")
        if word in ("kept", "dropped"):
            net, _, statement = rest.partition(" ")
            (kept if word == "kept" else dropped).setdefault(net, set()).add(statement)
        elif word != "net":
            return f"eco_wiring: cannot read '{line}' in {wiring_path}"
    if not kept and not dropped:
        return f"eco_wiring: {wiring_path} names no net"
    faults = 0
    for net in sorted(set(kept) | set(dropped)):
        if net not in after:
            print(f"{net}: not in {after_path}")
            faults += 1
            continue
        old = {statement_text(statement) for statement in before[net][1]}
        new = {statement_text(statement) for statement in after[net][1]}
        if old != kept.get(net, set()) | dropped.get(net, set()):
            print(f"{net}: the kept and dropped wiring is not the start's")
            faults += 1
        # A kept wire that the router split, where a new branch joins it, keeps its metal.
        missing = {statement for statement in kept.get(net, set()) - new if not covered(statement, new)}
        gone = {statement for statement in (old - new) - dropped.get(net, set()) if not covered(statement, new)}
        for statement in sorted(missing | gone):
            print(f"{net}: kept wiring changed: {statement}")
        faults += len(missing | gone)
        split = {statement for statement in kept.get(net, set()) - new if covered(statement, new)}
        print(f"{net}: {len(kept.get(net, set()) & new)} of {len(kept.get(net, set()))} kept paths as they were and "
              f"{len(split)} split where a new branch joins, "
              f"{len(dropped.get(net, set()) - new)} of {len(dropped.get(net, set()))} dropped paths gone, "
              f"{len(new - old)} new paths")
    print(f"# {faults} faults in the kept wiring of {len(set(kept) | set(dropped))} nets")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--wiring", help="the kept and dropped wiring that the ECO's edits gave each net that lost a "
                                         "pin: the check fails unless the kept wiring is all still there and the "
                                         "wiring that went is all among the dropped")
    args = parser.parse_args()
    before, after = nets(args.before), nets(args.after)
    if args.wiring:
        sys.exit(check_kept(args.before, args.after, args.wiring))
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
