#!/usr/bin/env python3
import argparse
import csv
import sys

from handoff_def import die_area, pins as def_pins
from handoff_name import compare

SUPPLY_USE = {"VDD": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"}


def read_dump(path):
    """The master as OpenROAD read it: outline, pins with their shapes, obstructions."""
    macro = None
    pins = {}
    obstructions = []
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 6:
                macro = {"name": words[1], "class": words[2], "width": int(words[3]), "height": int(words[4]),
                         "units": int(words[5])}
            elif words[:1] == ["PIN"] and len(words) == 4:
                name = words[1]
                pins[name] = {"use": words[2], "direction": words[3], "shapes": []}
            elif words[:1] == ["RECT"] and len(words) == 6 and name:
                pins[name]["shapes"].append((words[1], tuple(int(value) for value in words[2:])))
            elif words[:1] == ["OBS"] and len(words) == 6:
                obstructions.append((words[1], tuple(int(value) for value in words[2:])))
            else:
                sys.exit("handoff_check_lef: %s:%d: cannot parse '%s'" % (path, number, line.rstrip()))
    if macro is None:
        sys.exit("handoff_check_lef: %s: no macro" % path)
    return macro, pins, obstructions


def sides(shapes, width, height):
    touched = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= 0:
            touched.add("left")
        if x1 >= width:
            touched.add("right")
        if y0 <= 0:
            touched.add("bottom")
        if y1 >= height:
            touched.add("top")
    return "+".join(sorted(touched)) or "inside"


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(outline, covers):
    """Pieces of the outline that none of the covering boxes reaches, on the grid of their edges."""
    xs = sorted({outline[0], outline[2]} | {box[i] for box in covers for i in (0, 2)
                                             if outline[0] < box[i] < outline[2]})
    ys = sorted({outline[1], outline[3]} | {box[i] for box in covers for i in (1, 3)
                                             if outline[1] < box[i] < outline[3]})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        column = [box for box in covers if box[0] <= left and box[2] >= right]
        for bottom, top in zip(ys, ys[1:]):
            if not any(box[1] <= bottom and box[3] >= top for box in column):
                gaps.append((left, bottom, right, top))
    return gaps


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract as OpenROAD read it with the DEF's "
                                                 "pins, the bumps and the obstruction rules.")
    parser.add_argument("dump", help="master written by flow/handoff_lef_read.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--obstructed", nargs="+", required=True, help="layers obstructed over the whole die")
    parser.add_argument("--cut-back", type=float, required=True, help="widest clearance, in um, around a pin")
    parser.add_argument("--tolerance", type=int, default=1, help="in database units")
    parser.add_argument("--name", help="macro of a derivative's LEF, which must equal --source apart from that name")
    parser.add_argument("--lef", help="the LEF that was read")
    parser.add_argument("--source", help="the same LEF under the database's name")
    args = parser.parse_args()
    if args.name and not (args.lef and args.source):
        sys.exit("handoff_check_lef: --name needs --lef and --source")

    macro, lef, obstructions = read_dump(args.dump)
    design, units, outline = die_area(args.def_file)
    placed = def_pins(args.def_file)
    faults = []
    tolerance = args.tolerance

    # OUTLINE
    expected = args.name or design
    if macro["name"] != expected or macro["class"] != "BLOCK":
        faults.append("macro %s of class %s, expected block %s" % (macro["name"], macro["class"], expected))
    if macro["units"] != units:
        faults.append("LEF units %d against DEF units %d" % (macro["units"], units))
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    if outline[:2] != (0, 0) or abs(macro["width"] - width) > tolerance or abs(macro["height"] - height) > tolerance:
        faults.append("size %d x %d against DIEAREA %s" % (macro["width"], macro["height"], outline))
    print("LEF: %s %d x %d dbu, DEF DIEAREA %s" % (macro["name"], macro["width"], macro["height"], outline))

    # SAME AS WRITTEN
    # A derivative's macro is renamed after the abstract is written, in its MACRO, FOREIGN and END lines only.
    if args.name:
        old, renamed, differences = compare("lef", args.source, args.lef, args.name)
        if old and old != design:
            differences.append("the source's macro is %s, the DEF's design %s" % (old, design))
        print("LEF: %s %s %s apart from the macro's name (%s there, renamed in %d lines)"
              % (args.lef, "DIFFERS FROM" if differences else "equals", args.source, old, renamed))
        faults += differences

    # PINS AGAINST THE DEF
    print("LEF: %d pins, DEF: %d pins" % (len(lef), len(placed)))
    if len(lef) != len(placed):
        faults.append("pin count %d against %d in the DEF" % (len(lef), len(placed)))
    for name in sorted(set(placed) - set(lef)):
        faults.append("pin %s of the DEF is missing" % name)
    for name in sorted(set(lef) - set(placed)):
        faults.append("pin %s is not in the DEF" % name)
    compared = 0
    for name in sorted(set(lef) & set(placed)):
        pin, reference = lef[name], placed[name]
        if pin["use"] != reference["use"] or pin["direction"] != reference["direction"]:
            faults.append("pin %s: %s %s against %s %s" % (name, pin["use"], pin["direction"],
                                                            reference["use"], reference["direction"]))
        unmatched = [shape for shape in pin["shapes"] if not any(
            layer == shape[0] and all(abs(a - b) <= tolerance for a, b in zip(box, shape[1]))
            for layer, box in reference["shapes"])]
        if unmatched or len(pin["shapes"]) != len(reference["shapes"]):
            faults.append("pin %s: shapes differ from the DEF's" % name)
        if name in SUPPLY_USE:
            continue
        lef_side = sides(pin["shapes"], width, height)
        def_side = sides(reference["shapes"], width, height)
        lef_layers = sorted({layer for layer, _ in pin["shapes"]})
        def_layers = sorted({layer for layer, _ in reference["shapes"]})
        if lef_side != def_side or lef_layers != def_layers:
            faults.append("pin %s: %s on %s, the DEF has %s on %s"
                          % (name, lef_side, "/".join(lef_layers), def_side, "/".join(def_layers)))
        elif lef_side == "inside":
            faults.append("pin %s is on no edge" % name)
        compared += 1
    edges = {}
    for name in set(lef) - set(SUPPLY_USE):
        edge = sides(lef[name]["shapes"], width, height)
        edges[edge] = edges.get(edge, 0) + 1
    print("LEF: %d signal pins compared with the DEF (side, layer and shape), by edge: %s"
          % (compared, ", ".join("%s %d" % item for item in sorted(edges.items()))))

    # SUPPLY PINS ON THE BUMPS
    bumps = {}
    with open(args.bumps) as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, pad = (round(float(row[key]) * units) for key in ("x", "y", "pad"))
            except (KeyError, TypeError, ValueError):
                sys.exit("handoff_check_lef: %s: cannot parse row %s" % (args.bumps, row))
            bumps.setdefault(row["net"], []).append((x - pad // 2, y - pad // 2, x + pad // 2, y + pad // 2))
    if set(bumps) != set(SUPPLY_USE):
        faults.append("bumps of nets %s, expected %s" % (sorted(bumps), sorted(SUPPLY_USE)))
    for net, use in sorted(SUPPLY_USE.items()):
        pin = lef.get(net)
        if pin is None:
            faults.append("no supply pin %s" % net)
            continue
        if pin["use"] != use:
            faults.append("supply pin %s has use %s, expected %s" % (net, pin["use"], use))
        pads = bumps.get(net, [])
        landed = set()
        for layer, box in pin["shapes"]:
            inside = [index for index, pad in enumerate(pads) if pad[0] - tolerance <= box[0] and pad[1] - tolerance
                      <= box[1] and box[2] <= pad[2] + tolerance and box[3] <= pad[3] + tolerance]
            if layer != "M9" or not inside:
                faults.append("supply pin %s: %s shape %s lies on no bump of its net" % (net, layer, box))
            landed.update(inside)
        for index in sorted(set(range(len(pads))) - landed):
            faults.append("supply pin %s: bump at %s has no pin shape" % (net, pads[index]))
        print("LEF: supply pin %s (%s) has %d M9 shapes on %d of its %d bumps"
              % (net, pin["use"], len(pin["shapes"]), len(landed), len(pads)))

    # OBSTRUCTIONS
    reach = round(args.cut_back * units)
    for layer in args.obstructed:
        boxes = [box for name, box in obstructions if name == layer]
        shapes = [box for pin in lef.values() for name, box in pin["shapes"] if name == layer]
        if not boxes:
            faults.append("no obstruction on %s" % layer)
            continue
        for box in shapes:
            if any(overlap(box, obstruction) for obstruction in boxes):
                faults.append("%s: a pin at %s lies under an obstruction" % (layer, box))
        cut_backs = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach) for box in shapes]
        gaps = uncovered(outline, boxes + cut_backs)
        for gap in gaps[:5]:
            faults.append("%s: %s is open and reaches no pin" % (layer, gap))
        print("LEF: %s obstructed in %d rectangles, open only within %g um of its %d pins%s"
              % (layer, len(boxes), args.cut_back, len(shapes), "" if not gaps else " (FAILED)"))
    free = sorted({name for name, _ in obstructions} - set(args.obstructed))
    for layer in free:
        boxes = [box for name, box in obstructions if name == layer]
        for pin_name, pin in lef.items():
            if any(name == layer and any(overlap(box, obstruction) for obstruction in boxes)
                   for name, box in pin["shapes"]):
                faults.append("%s: pin %s lies under an obstruction" % (layer, pin_name))
    print("LEF: other layers with obstructions, clear of the pins: %s" % (" ".join(free) or "none"))

    for fault in faults[:40]:
        print("LEF FAULT: %s" % fault)
    if faults:
        print("HANDOFF LEF FAIL (%d faults)" % len(faults))
        sys.exit(1)
    print("HANDOFF LEF PASS")


if __name__ == "__main__":
    main()
