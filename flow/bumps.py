#!/usr/bin/env python3
"""Write the bump array over the block as CSV rows of x, y, net and pad size in microns."""
import argparse
import csv
import math
import sys


def most_rows_phase(die_y0, die_y1, region_y0, region_y1, middle, pitch, half):
    """The phase, on a 10 nm grid, of a row whose pads lie wholly over the region, that gives the most rows with
    their pads on the die and no pad across the region's edge; of those, the one nearest the region's middle."""
    best = None
    for step in range(math.ceil((region_y0 + half) * 100), math.floor((region_y1 - half) * 100) + 1):
        phase = step / 100
        rows = [phase + k * pitch for k in range(math.ceil((die_y0 + half - phase) / pitch),
                                                 math.floor((die_y1 - half - phase) / pitch) + 1)]
        if any(y - half < region_y1 < y + half for y in rows):
            continue
        key = (-len(rows), abs(phase - middle))
        if best is None or key < best[0]:
            best = (key, phase)
    if best is None:
        sys.exit("no bump row fits over the region")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--region", nargs=2, type=float, required=True, metavar=("Y0", "Y1"),
                        help="south and north edge of the VDD_SW region")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--rows", choices=("region", "most"), default="region",
                        help="phase the rows through the region's middle, or so that the most rows fit the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die_x0, die_y0, die_x1, die_y1 = args.die
    region_y0, region_y1 = args.region
    half = args.pad / 2

    # Columns are centred on the die. The rows are phased so that one of them runs through the middle of
    # the region, or, where the die is short, so that one runs over the region and the most fit the die. Only
    # rows whose pads lie wholly on the die are kept.
    columns = int(math.floor((die_x1 - die_x0 - args.pad) / args.pitch)) + 1
    x_first = die_x0 + (die_x1 - die_x0 - (columns - 1) * args.pitch) / 2
    y_phase = (max(region_y0, die_y0) + region_y1) / 2
    if args.rows == "most":
        y_phase = most_rows_phase(die_y0, die_y1, max(region_y0, die_y0), region_y1, y_phase, args.pitch, half)
    k_low = math.ceil((die_y0 + half - y_phase) / args.pitch)
    k_high = math.floor((die_y1 - half - y_phase) / args.pitch)

    # Nets alternate along each row and each column, so VSS takes every other bump. A bump whose pad lies on
    # the region carries VDD_SW in place of VDD.
    bumps = []
    for row in range(k_low, k_high + 1):
        y = y_phase + row * args.pitch
        over_region = y - half >= region_y0 and y + half <= region_y1
        across_boundary = y - half < region_y1 < y + half
        for column in range(columns):
            x = x_first + column * args.pitch
            if (row + column) % 2:
                net = "VSS"
            elif over_region:
                net = "VDD_SW"
            elif across_boundary:
                sys.exit(f"bump at {x:.3f} {y:.3f} straddles the region's edge")
            else:
                net = "VDD"
            bumps.append((x, y, net, args.pad))

    counts = {net: sum(1 for bump in bumps if bump[2] == net) for net in ("VDD", "VDD_SW", "VSS")}
    if min(counts.values()) == 0:
        sys.exit(f"a supply net gets no bump: {counts}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x", "y", "net", "pad"])
        for x, y, net, pad in bumps:
            writer.writerow([f"{x:.3f}", f"{y:.3f}", net, f"{pad:.3f}"])
    print(f"Bumps: {len(bumps)} at a {args.pitch} um pitch, "
          + ", ".join(f"{count} {net}" for net, count in counts.items()))


if __name__ == "__main__":
    main()
