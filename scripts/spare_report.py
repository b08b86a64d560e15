#!/usr/bin/env python3
"""Spare cells of a metal-only change by supply domain: those of the base layout, those the change used and
those left, with every used spare in the domain that the change asks for."""
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_gates import ALWAYS_ON, read_groups  # noqa: E402
from eco_patch import read_placement  # noqa: E402
from spare_query import pin_directions, read_nets  # noqa: E402


def spares(def_path, lef):
    """{cell: (master, domain)} of the spare and tie cells, found as the flow finds them (flow/spares.tcl): a
    spare has every input on a tie cell's net and drives nothing, and a tie cell counts while it feeds only
    spares."""
    text = Path(def_path).read_text()
    place = read_placement(text)
    nets = read_nets(text)
    directions = pin_directions(lef)
    groups = read_groups(text)
    net_of = {connection: net for net, connections in nets.items() for connection in connections}

    def is_tie(name):
        return place.get(name, ("",))[0].startswith("TIE")

    tie_nets = {net for net, connections in nets.items()
                if any(is_tie(name) and pin in directions.get(place[name][0], (set(), set()))[1]
                       for name, pin in connections)}
    found = {}
    for name, (master, _, _) in place.items():
        if is_tie(name) or master not in directions:
            continue
        inputs, outputs = directions[master]
        if not inputs or any(net_of.get((name, pin)) not in tie_nets for pin in inputs):
            continue
        if any(len(nets.get(net_of.get((name, pin)), [])) > 1 for pin in outputs if (name, pin) in net_of):
            continue
        found[name] = (master, groups.get(name, ALWAYS_ON))
    for net in tie_nets:
        ties = [name for name, _ in nets[net] if is_tie(name)]
        loads = [name for name, _ in nets[net] if not is_tie(name)]
        if len(ties) == 1 and loads and all(name in found for name in loads):
            found[ties[0]] = (place[ties[0]][0], groups.get(ties[0], ALWAYS_ON))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--revised", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--domain", default=ALWAYS_ON, help="the domain whose spares the change may use")
    args = parser.parse_args()

    base, revised = spares(args.base, args.lef), spares(args.revised, args.lef)
    if not base:
        sys.exit("spare_report: the base layout has no spare cluster")
    used = {name: base[name] for name in base if name not in revised}
    appeared = sorted(name for name in revised if name not in base)

    print("domain,base,used,left")
    for domain in sorted({domain for _, domain in base.values()}):
        count = Counter(domain_of for _, domain_of in base.values())[domain]
        taken = sum(1 for _, domain_of in used.values() if domain_of == domain)
        left = sum(1 for _, domain_of in revised.values() if domain_of == domain)
        print(f"{domain},{count},{taken},{left}")
    for name, (master, domain) in sorted(used.items()):
        print(f"# used {name} {master} in {domain}")

    faults = [f"{name} ({master}) is in {domain}, not {args.domain}"
              for name, (master, domain) in used.items() if domain != args.domain]
    faults += [f"{name} is a spare only after the change" for name in appeared]
    if not used:
        faults.append("the change used no spare cell")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"SPARES {'FAIL' if faults else 'PASS'}: {len(used)} used, {len(revised)} left of {len(base)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
