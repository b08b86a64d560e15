#!/usr/bin/env python3
"""Derive the pin table of an outline with shorter edges from the full-size block's pin table.

Each edge keeps its pins, their layers, sizes and order along the edge, and their spacing: the edge's pins move
together by one shift along the edge, a whole multiple of every track pitch that they use, so that each pin stays
on its track. As the full-size block's pins were placed, each edge's pins start at the low end (south or west) of
the edge's window on the new outline, and the pins move across the edge with the die's side. A pin group that
does not fit in its window stops the script."""
import argparse
import csv
import io
import math
import os
import sys

# Pitches and offsets of the routing tracks that carry pins (nm), as the kit's tracks lie for every die.
TRACKS = {"M4": (48, 12), "M5": (48, 12), "M6": (64, 16), "M7": (64, 16)}


def fail(message):
    sys.exit(f"pin_derive: {message}")


def read_table(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    reader = csv.DictReader(lines)
    if reader.fieldnames != ["name", "layer", "x0", "y0", "x1", "y1"]:
        fail(f"{path} has the columns {reader.fieldnames}")
    pins = []
    for row in reader:
        try:
            shape = [round(float(row[key]) * 1000) for key in ("x0", "y0", "x1", "y1")]
        except (TypeError, ValueError):
            fail(f"{path}: unreadable row {row}")
        if row["layer"] not in TRACKS:
            fail(f"{path}: pin {row['name']} on {row['layer']}, which carries no pins here")
        pins.append((row["name"], row["layer"], shape))
    if not pins:
        fail(f"{path} holds no pins")
    return pins


def edge_of(shape, die):
    x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west"
    if x1 == die[0]:
        return "east"
    if y1 == die[1]:
        return "north"
    if y0 == 0:
        return "south"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="pin table of the full-size block")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"),
                        help="die of the full-size block, um")
    parser.add_argument("--new-die", nargs=2, type=float, required=True, metavar=("W", "H"),
                        help="die of the new outline, um")
    parser.add_argument("--side-window", nargs=2, type=float, required=True, metavar=("Y0", "Y1"),
                        help="where the west and east pins may lie on the new outline, um")
    parser.add_argument("--north-window", nargs=2, type=float, required=True, metavar=("X0", "X1"),
                        help="where the north pins may lie on the new outline, um")
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out", help="write the new table here")
    output.add_argument("--check", help="fail where this committed table differs from what would be written")
    args = parser.parse_args()

    die = [round(value * 1000) for value in args.die]
    new_die = [round(value * 1000) for value in args.new_die]
    windows = {"west": [round(v * 1000) for v in args.side_window],
               "east": [round(v * 1000) for v in args.side_window],
               "north": [round(v * 1000) for v in args.north_window]}
    pins = read_table(args.table)

    edges = {}
    for name, layer, shape in pins:
        edge = edge_of(shape, die)
        if edge not in windows:
            fail(f"pin {name} lies on no west, east or north edge of a {args.die[0]} x {args.die[1]} um die")
        edges.setdefault(edge, []).append((name, layer, shape))

    derived = {}
    summary = []
    for edge, members in edges.items():
        along = (1, 3) if edge in ("west", "east") else (0, 2)
        low = min(shape[along[0]] for _, _, shape in members)
        high = max(shape[along[1]] for _, _, shape in members)
        window_low, window_high = windows[edge]
        if high - low > window_high - window_low:
            fail(f"the {edge} pins span {(high - low) / 1000:.3f} um, more than the window of "
                 f"{(window_high - window_low) / 1000:.3f} um")
        # One shift for the whole edge, on every track that its pins use.
        step = 1
        for layer in {layer for _, layer, _ in members}:
            step = step * TRACKS[layer][0] // math.gcd(step, TRACKS[layer][0])
        shift = math.ceil((window_low - low) / step) * step
        if high + shift > window_high:
            fail(f"the {edge} pins end at {(high + shift) / 1000:.3f} um, past their window's end at "
                 f"{window_high / 1000:.3f} um")
        if low + shift < window_low:
            fail(f"no shift on the {step} nm track step keeps the {edge} pins in their window")
        for name, layer, (x0, y0, x1, y1) in members:
            if edge in ("west", "east"):
                y0, y1 = y0 + shift, y1 + shift
                if edge == "east":
                    x0, x1 = x0 - die[0] + new_die[0], new_die[0]
            else:
                x0, x1 = x0 + shift, x1 + shift
                y0, y1 = y0 - die[1] + new_die[1], new_die[1]
            pitch, offset = TRACKS[layer]
            centre = (y0 + y1) if edge in ("west", "east") else (x0 + x1)
            if (centre - 2 * offset) % (2 * pitch):
                fail(f"pin {name} on {layer} ends off its track at {centre / 2000:.4f} um")
            derived[name] = (layer, x0, y0, x1, y1)
        summary.append(f"{edge} {len(members)} pins moved {shift / 1000:+.3f} um to "
                       f"{(low + shift) / 1000:.3f}..{(high + shift) / 1000:.3f} um")

    order = [name for name, _, _ in pins]
    text = io.StringIO()
    text.write("# Generated by scripts/pin_derive.py from flow/pins.csv for the compact derivative's outline "
               f"({args.new_die[0]:.3f} x {args.new_die[1]:.3f} um). Run it again instead of editing.\n")
    text.write("name,layer,x0,y0,x1,y1\n")
    for name in order:
        layer, x0, y0, x1, y1 = derived[name]
        text.write(f"{name},{layer},{x0 / 1000:.4f},{y0 / 1000:.4f},{x1 / 1000:.4f},{y1 / 1000:.4f}\n")
    result = text.getvalue()

    if args.out:
        with open(args.out + ".tmp", "w") as handle:
            handle.write(result)
        os.replace(args.out + ".tmp", args.out)
        for line in summary:
            print(f"pin_derive: {line}")
        print(f"pin_derive: wrote {args.out}")
        return
    try:
        with open(args.check) as handle:
            committed = handle.read()
    except OSError as error:
        fail(f"cannot read {args.check} ({error})")
    if committed != result:
        fail(f"{args.check} differs from what the script writes from {args.table}")
    print(f"pin_derive: {args.check} is what the script writes from {args.table}")


if __name__ == "__main__":
    main()
