"""Spare clusters of a DEF, found by structure as the flow finds them (flow/spares.tcl)."""
import re
from pathlib import Path


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\w+)(.*?)^END\s+\1", text, re.M | re.S):
            inputs, outputs = set(), set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.add(pin)
                elif re.search(r"DIRECTION\s+INPUT", pin_body):
                    inputs.add(pin)
            directions[name] = (inputs, outputs)
    return directions


def read_nets(def_text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
    if not match:
        raise ValueError("the DEF has no NETS section")
    nets = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", match.group(1), re.M | re.S):
        nets[name.replace("\\", "")] = [(comp.replace("\\", ""), pin)
                                        for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
    return nets


def find_clusters(masters, nets, directions):
    """Returns {tie cell: [spare cells]}: each spare has every input on a tie cell's net and drives nothing, and
    a tie joins its cluster when it feeds only spares. masters maps each component to its master."""
    net_of = {}
    for net, connections in nets.items():
        for comp, pin in connections:
            net_of[(comp, pin)] = net

    def is_tie(comp):
        return masters.get(comp, "").startswith("TIE")

    def tie_of(net):
        drivers = [comp for comp, pin in nets.get(net, []) if comp in masters and is_tie(comp)
                   and pin in directions.get(masters[comp], (set(), set()))[1]]
        return drivers[0] if len(drivers) == 1 else None

    clusters = {}
    for comp, master in masters.items():
        if is_tie(comp) or master not in directions:
            continue
        inputs, outputs = directions[master]
        if not inputs:
            continue
        ties = {tie_of(net_of.get((comp, pin))) for pin in inputs}
        if len(ties) != 1 or None in ties:
            continue
        if any(len(nets.get(net_of.get((comp, pin)), [])) > 1 for pin in outputs if (comp, pin) in net_of):
            continue
        clusters.setdefault(ties.pop(), []).append(comp)
    spares = {comp for members in clusters.values() for comp in members}
    for tie in list(clusters):
        loads = [comp for net in {net_of.get((tie, pin)) for pin in directions[masters[tie]][1]} if net
                 for comp, _ in nets[net] if comp != tie]
        if not all(comp in spares for comp in loads):
            del clusters[tie]
    return clusters
