#!/usr/bin/env python3
import argparse
import re
import sys


def tech_layers(path):
    """Routing layers of the technology LEF in order, each with its widest spacing in microns."""
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
        body = re.sub(r'"[^"]*"', "", re.sub(r"#[^\n]*", "", body))
        if not re.search(r"\bTYPE\s+ROUTING\b", body):
            continue
        spacings = [float(value) for value in re.findall(r"\bSPACING\s+([\d.]+)", body)]
        for table in re.findall(r"\bSPACINGTABLE\b(.*?);", body, re.S):
            words = table.split()
            if not words or words[0] != "PARALLELRUNLENGTH":
                sys.exit("handoff_lef: %s: unknown spacing table" % name)
            lengths = words[1:words.index("WIDTH")]
            for row in " ".join(words).split("WIDTH")[1:]:
                values = [float(value) for value in row.split()]
                if len(values) != len(lengths) + 1:
                    sys.exit("handoff_lef: %s: spacing table row '%s' does not match its lengths" % (name, row))
                spacings.extend(values[1:])
        if not spacings:
            sys.exit("handoff_lef: %s: no spacing rule" % name)
        layers[name] = max(spacings)
    return layers


def read_abstract(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = size = None
    pins = []
    obstructed = []
    head = []
    section = "head"
    pin_name = layer = None
    for line in lines:
        words = line.split()
        if section == "head":
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            if words[:1] == ["PIN"]:
                pin_name = words[1]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if words[:1] == ["RECT"] and pin_name:
                pins.append((pin_name, layer, [float(value) for value in words[1:5]]))
            if words[:1] == ["OBS"]:
                section = "obstructions"
                continue
            head.append(line)
        elif section == "obstructions":
            if words[:1] == ["LAYER"]:
                obstructed.append(words[1])
            elif words[:1] == ["END"]:
                section = "tail"
            elif words[:1] != ["RECT"]:
                sys.exit("handoff_lef: unexpected line in OBS: %s" % line)
        elif words and words[0] not in ("END",):
            sys.exit("handoff_lef: unexpected line after OBS: %s" % line)
    if units is None or size is None or section != "tail":
        sys.exit("handoff_lef: %s: no units, size or obstructions" % path)
    return head, units, size, pins, obstructed


def subtract(outline, holes):
    """The outline less the holes, as rectangles from vertical slabs whose neighbours with the same
    intervals are merged."""
    x0, y0, x1, y1 = outline
    edges = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        covering = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        intervals = []
        bottom = y0
        for low, high in covering:
            if low > bottom:
                intervals.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            intervals.append((bottom, y1))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == intervals:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, intervals])
    return [(left, low, right, high) for left, right, intervals in slabs for low, high in intervals]


def transposed(boxes):
    return [(box[1], box[0], box[3], box[2]) for box in boxes]


def main():
    parser = argparse.ArgumentParser(description="Rewrite the obstructions of an abstract LEF: the die on every "
                                                 "routing layer it obstructs, cut back around the pins of that layer.")
    parser.add_argument("abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = tech_layers(args.tech_lef)
    head, units, size, pins, obstructed = read_abstract(args.abstract)
    die = (0, 0, round(size[0] * units), round(size[1] * units))

    # OBSTRUCTIONS BY LAYER
    # Each pin keeps a clearance of its layer's widest spacing, because the obstruction reads as wide
    # metal to the router.
    body = []
    for layer in [name for name in layers if name in obstructed]:
        clearance = round(layers[layer] * units)
        holes = []
        for _, pin_layer, rect in pins:
            if pin_layer != layer:
                continue
            x0, y0, x1, y1 = (round(value * units) for value in rect)
            holes.append((max(die[0], x0 - clearance), max(die[1], y0 - clearance),
                          min(die[2], x1 + clearance), min(die[3], y1 + clearance)))
        boxes = min(subtract(die, holes), transposed(subtract(transposed([die])[0], transposed(holes))), key=len)
        body.append("    LAYER %s ;" % layer)
        body.extend("     RECT  %g %g %g %g ;" % tuple(value / units for value in box) for box in boxes)
        print("handoff_lef: %s obstructed in %d rectangles, %d pins cut back by %g um"
              % (layer, len(boxes), len(holes), clearance / units))
    dropped = sorted(set(obstructed) - set(layers))
    if dropped:
        print("handoff_lef: obstructions on layers that are not routed left out: %s" % " ".join(dropped))

    macro = [line.split()[1] for line in head if line.startswith("MACRO ")]
    if len(macro) != 1:
        sys.exit("handoff_lef: %s holds %d macros" % (args.abstract, len(macro)))
    with open(args.out, "w") as handle:
        handle.write("# obstructions cut back at the pins by scripts/handoff_lef.py\n")
        handle.write("\n".join(head + ["  OBS"] + body + ["  END", "END %s" % macro[0], "END LIBRARY"]) + "\n")


if __name__ == "__main__":
    main()
