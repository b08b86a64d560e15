#!/usr/bin/env python3
import argparse
import re
import sys


def move_pin(text, pin, distance):
    """The abstract with one pin's shapes moved along the edge by distance um."""
    body = re.search(r"^  PIN %s\n.*?^  END %s$" % (re.escape(pin), re.escape(pin)), text, re.M | re.S)
    if not body:
        sys.exit("top_trial_faults: no pin %s" % pin)

    def shifted(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return "RECT  %g %g %g %g ;" % (x0, y0 + distance, x1, y1 + distance)

    moved = re.sub(r"RECT\s+([\d. ]+);", shifted, body.group(0))
    return text[:body.start()] + moved + text[body.end():]


def net_span(text, net):
    start = text.find("    - %s (" % net)
    if start < 0:
        sys.exit("top_trial_faults: no net %s" % net)
    return start, text.index(";", start) + 1


def drop_wire(text, net):
    """The DEF with the first wire of a net that has more than one removed."""
    start, end = net_span(text, net)
    lines = text[start:end].split("\n")
    for index, line in enumerate(lines):
        if re.match(r"\s+NEW M\d+ \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)\s*$", line):
            del lines[index]
            return text[:start] + "\n".join(lines) + text[end:]
    sys.exit("top_trial_faults: net %s has no wire after its first" % net)


def extend_wire(text, net, length):
    """The DEF with a net's first wire run on by length DEF units, on the same layer and line."""
    start, end = net_span(text, net)
    wire = re.search(r"ROUTED (M\d+) \( (\d+) (\d+) \) \( (\d+) \* \)", text[start:end])
    if not wire:
        sys.exit("top_trial_faults: net %s does not start with a horizontal wire" % net)
    layer, x0, y, x1 = wire.group(1), int(wire.group(2)), wire.group(3), int(wire.group(4))
    step = length if x1 > x0 else -length
    extra = "\n      NEW %s ( %d %s ) ( %d * ) ;" % (layer, x1, y, x1 + step)
    return text[:end - 1].rstrip() + extra + text[end:]


def move_instance(text, instance, distance):
    """The DEF with one instance moved east by distance DEF units."""
    placed = re.search(r"^(\s*- %s \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))" % re.escape(instance), text, re.M)
    if not placed:
        sys.exit("top_trial_faults: no placed instance %s" % instance)
    moved = "%s%d%s" % (placed.group(1), int(placed.group(2)) + distance, placed.group(3))
    return text[:placed.start()] + moved + text[placed.end():]


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of the trial's inputs, for its check to fail on.")
    parser.add_argument("fault", choices=["move-pin", "drop-wire", "extend-wire", "move-instance"])
    parser.add_argument("source")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", required=True, help="the pin, net or instance")
    parser.add_argument("--amount", type=float, default=1.0, help="um for a pin, DEF units for a wire or an instance")
    args = parser.parse_args()

    text = open(args.source).read()
    if args.fault == "move-pin":
        text = move_pin(text, args.name, args.amount)
    elif args.fault == "drop-wire":
        text = drop_wire(text, args.name)
    elif args.fault == "extend-wire":
        text = extend_wire(text, args.name, int(args.amount))
    else:
        text = move_instance(text, args.name, int(args.amount))
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
