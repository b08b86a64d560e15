#!/usr/bin/env python3
"""Sort the global route's congestion map into the zones of the floorplan, and give each zone's usage."""
import argparse
import csv
import re
import sys
from pathlib import Path

BOUNDARY_BAND = 5.0
EDGE_BAND = 10.0
PIN_CHANNEL = 5.0
THRESHOLDS = (80.0, 90.0, 100.0)


def fail(message):
    sys.exit(f"congestion_spots: {message}")


def read_map(path):
    cells = []
    try:
        with open(path) as handle:
            reader = csv.reader(handle)
            head = next(reader)
            if [word.split()[0] for word in head[:5]] != ["x0", "y0", "x1", "y1", "value"]:
                fail(f"{path} has the columns {head}")
            for row in reader:
                x0, y0, x1, y1, value = map(float, row[:5])
                cells.append(((x0 + x1) / 2, (y0 + y1) / 2, value))
    except (OSError, ValueError, StopIteration) as error:
        fail(f"cannot read {path} ({error})")
    if not cells:
        fail(f"{path} holds no gcells")
    return cells


def read_floorplan(path, macro_sizes):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    region = re.search(r"^\s*- VDD_SW \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not (units and die and region):
        fail(f"{path} lacks the units, the die or the VDD_SW region")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    region = [int(value) / scale for value in region.groups()]
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (fake\w+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master not in macro_sizes:
            fail(f"no size for {master}")
        width, height = macro_sizes[master]
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append((name, orient, [x0, y0, x0 + width, y0 + height]))
    if not macros:
        fail(f"{path} places no SRAM")
    return die, region, macros


def read_sizes(lef_dir):
    sizes = {}
    for path in Path(lef_dir).glob("fake*.lef"):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap", help="routing congestion map, CSV of gcell corners and usage in percent")
    parser.add_argument("def_file", help="DEF of the routed stage's placement")
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    args = parser.parse_args()

    cells = read_map(args.heatmap)
    die, region, macros = read_floorplan(args.def_file, read_sizes(args.lef_dir))
    boundary = region[3]

    def zone(x, y):
        for name, orient, box in macros:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return "over SRAMs"
        for name, orient, box in macros:
            front = [box[2], box[2] + PIN_CHANNEL] if orient == "FN" else [box[0] - PIN_CHANNEL, box[0]]
            if front[0] <= x <= front[1] and box[1] <= y <= box[3]:
                return "SRAM pin channels"
        if abs(y - boundary) <= BOUNDARY_BAND:
            return "region boundary"
        if x <= die[0] + EDGE_BAND and y > boundary:
            return "west edge"
        if x >= die[2] - EDGE_BAND and y > boundary:
            return "east edge"
        if y >= die[3] - EDGE_BAND:
            return "north edge"
        for name, orient, box in macros:
            if box[1] - BOUNDARY_BAND <= y <= box[3] + BOUNDARY_BAND and box[0] - 2 * PIN_CHANNEL <= x <= box[2] + 2 * PIN_CHANNEL:
                return "beside SRAMs"
        return "switched region" if y < boundary else "always-on core"

    order = ["region boundary", "SRAM pin channels", "beside SRAMs", "west edge", "east edge", "north edge",
             "switched region", "always-on core", "over SRAMs"]
    zones = {name: [] for name in order}
    for x, y, value in cells:
        zones[zone(x, y)].append(value)

    print(f"{'zone':20s} {'gcells':>7s} {'mean %':>7s} {'max %':>7s} " + " ".join(f"{'>' + str(int(t)) + '%':>6s}" for t in THRESHOLDS))
    for name in order + ["all"]:
        values = [value for x, y, value in cells] if name == "all" else zones[name]
        if not values:
            continue
        counts = " ".join(f"{sum(1 for value in values if value > threshold):6d}" for threshold in THRESHOLDS)
        print(f"{name:20s} {len(values):7d} {sum(values) / len(values):7.1f} {max(values):7.1f} {counts}")
    hottest = sorted((cell for cell in cells if zone(cell[0], cell[1]) != "over SRAMs"), key=lambda cell: -cell[2])[:5]
    for x, y, value in hottest:
        print(f"hot spot at ({x:.1f}, {y:.1f}) um: {value:.0f}% in {zone(x, y)}")


if __name__ == "__main__":
    main()
