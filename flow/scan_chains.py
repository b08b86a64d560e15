#!/usr/bin/env python3
"""Split the scan flops into chains by domain and location, and order each chain."""
import argparse
import csv
import math
import sys
from collections import defaultdict


def read_flops(path):
    groups = defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            key = (row["supply"], row["clock"], row["unit"])
            groups[key].append((row["name"], float(row["x"]), float(row["y"])))
    if not groups:
        sys.exit(f"no scan flops in {path}")
    return groups


def allocate(groups, chains):
    # Each group starts with one chain, and every further chain goes to the group whose chains are then
    # longest, which gives the smallest longest chain.
    counts = {key: 1 for key in groups}
    if len(counts) > chains:
        sys.exit(f"{len(counts)} domains need a chain each, but there are {chains} chains")
    for _ in range(chains - len(counts)):
        key = max(counts, key=lambda k: math.ceil(len(groups[k]) / counts[k]))
        counts[key] += 1
    return counts


def split_even(items, parts):
    size, extra = divmod(len(items), parts)
    pieces, start = [], 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        pieces.append(items[start:end])
        start = end
    return pieces


def snake(flops, band, downward):
    # Bands across the strip, each crossed in the other direction from the last.
    top = max(y for _, _, y in flops)
    bottom = min(y for _, _, y in flops)
    rows = defaultdict(list)
    for flop in flops:
        offset = top - flop[2] if downward else flop[2] - bottom
        rows[int(offset // band)].append(flop)
    order = []
    for index, key in enumerate(sorted(rows)):
        order.extend(sorted(rows[key], key=lambda f: f[1], reverse=index % 2 == 1))
    return order


def order_strip(flops, band):
    # The chain runs down the west half of its strip and back up the east half, so that both of its ends
    # lie at the north, where the scan pins are.
    by_x = sorted(flops, key=lambda f: (f[1], f[2]))
    west, east = split_even(by_x, 2)
    order = snake(west, band, downward=True) if west else []
    if east:
        order += snake(east, band, downward=False)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True, help="CSV of name, x, y, supply, clock and unit")
    parser.add_argument("--pins", required=True, help="CSV of the scan_in pins: index, x, y")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--band", type=float, default=2.16, help="height of a snake band in um")
    parser.add_argument("--order", required=True, help="CSV out: chain, position, flop")
    parser.add_argument("--summary", required=True, help="CSV out: one row a chain")
    args = parser.parse_args()

    groups = read_flops(args.flops)
    counts = allocate(groups, args.chains)

    chains = []
    for key in sorted(groups):
        strips = split_even(sorted(groups[key], key=lambda f: (f[1], f[2])), counts[key])
        for strip in strips:
            chains.append((key, order_strip(strip, args.band)))

    # Chains take the scan_in pins in the order of their heads from west to east.
    with open(args.pins, newline="") as handle:
        pins = sorted((float(row["x"]), int(row["index"])) for row in csv.DictReader(handle))
    if len(pins) != len(chains):
        sys.exit(f"{len(chains)} chains but {len(pins)} scan_in pins")
    chains.sort(key=lambda chain: chain[1][0][1])
    numbered = {index: chain for (_, index), chain in zip(pins, chains)}

    with open(args.order, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "flop"])
        for index in sorted(numbered):
            for position, flop in enumerate(numbered[index][1]):
                writer.writerow([index, position, flop[0]])

    # Every SDFH drives the next SI from QN, so a chain of odd length delivers the inverse of what was
    # shifted in.
    with open(args.summary, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "supply", "clock", "unit", "flops", "inverting"])
        for index in sorted(numbered):
            (supply, clock, unit), flops = numbered[index]
            writer.writerow([index, f"scan_in[{index}]", f"scan_out[{index}]", supply, clock, unit,
                             len(flops), len(flops) % 2])

    lengths = [len(chain[1]) for chain in chains]
    print(f"Scan chains: {len(chains)}, {min(lengths)} to {max(lengths)} flops, "
          + ", ".join(f"{counts[key]} for {'/'.join(key)}" for key in sorted(counts)))


if __name__ == "__main__":
    main()
