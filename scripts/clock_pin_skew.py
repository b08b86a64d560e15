#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FORWARD = "core_clk>ctl_clk"
BACKWARD = "ctl_clk>core_clk"
GROUPS = ("all", FORWARD, BACKWARD)
CHECKS = ("setup", "hold")
BINS = (10, 15, 20)
COLUMNS = ["mode", "corner", "check", "clocks", "slack_ps"] + [f"endpoints_below_{bin}ps" for bin in BINS] \
    + ["startpoint", "endpoint"]

# A ctl_clk pin that switches later than core_clk delays every ctl_clk register by the same amount, which
# costs hold on paths into ctl_clk and setup on paths out of it. An earlier pin costs the other two.
DIRECTIONS = {
    "later": ((("hold", FORWARD), ("setup", BACKWARD))),
    "earlier": ((("setup", FORWARD), ("hold", BACKWARD))),
}


class InputError(Exception):
    pass


def shown(path):
    try:
        return str(Path(path).resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


def read_report(path, mode, corner):
    """{(check, clocks): row} of one mode and corner of the ECO timing view."""
    if not path.is_file():
        raise InputError(f"{shown(path)} not found")
    rows = {}
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != COLUMNS:
        raise InputError(f"{shown(path)}: header is not {','.join(COLUMNS)}")
    for number, fields in enumerate(lines[1:], start=2):
        where = f"{shown(path)}, line {number}"
        if len(fields) != len(COLUMNS):
            raise InputError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if (row["mode"], row["corner"]) != (mode, corner):
            raise InputError(f"{where}: mode {row['mode']} at {row['corner']} in the file of {mode} at {corner}")
        if row["check"] not in CHECKS or row["clocks"] not in GROUPS:
            raise InputError(f"{where}: unknown check {row['check']} or clocks {row['clocks']}")
        try:
            row["slack_ps"] = float(row["slack_ps"])
            below = [int(row[f"endpoints_below_{bin}ps"]) for bin in BINS]
        except ValueError as error:
            raise InputError(f"{where}: {error}") from None
        if not math.isfinite(row["slack_ps"]):
            raise InputError(f"{where}: slack {row['slack_ps']}")
        if min(below) < 0 or below != sorted(below):
            raise InputError(f"{where}: endpoint counts {below} do not grow with the bin")
        row["below"] = dict(zip(BINS, below))
        key = (row["check"], row["clocks"])
        if key in rows:
            raise InputError(f"{where}: a second {row['check']} row for {row['clocks']}")
        rows[key] = row
    missing = [f"{check} {clocks}" for check in CHECKS for clocks in GROUPS if (check, clocks) not in rows]
    if missing:
        raise InputError(f"{shown(path)}: no row for {', '.join(missing)}")
    return rows


def read_view(folder, modes, corners):
    return {(mode, corner): read_report(Path(folder) / f"{mode}.{corner}.csv", mode, corner)
            for mode in modes for corner in corners}


def allowance(view):
    """{direction: (skew, mode, corner, row)} of the path that limits the ctl_clk pin each way."""
    limits = {}
    for direction, keys in DIRECTIONS.items():
        candidates = [(reports[key]["slack_ps"], mode, corner, reports[key])
                      for (mode, corner), reports in view.items() for key in keys]
        slack, mode, corner, row = min(candidates, key=lambda item: item[0])
        limits[direction] = (floored(slack), mode, corner, row)
    return limits


# A limit is rounded down, because a skew of the slack rounded to nearest can overrun it by 0.05 ps.
def floored(slack):
    return math.floor(round(slack * 10, 6)) / 10


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in [header] + rows)


def main():
    parser = argparse.ArgumentParser(description="Skew allowed between the core_clk and ctl_clk pins, from the "
                                                 "paths between the clocks in the ECO timing view.")
    parser.add_argument("--view", required=True, help="folder with MODE.CORNER.csv")
    parser.add_argument("--modes", nargs="+", default=["func", "func_sw_off", "shift"],
                        help="hold does not depend on the period, so shift counts as well")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--min-later", type=float, default=0.0, help="least skew in ps to allow with ctl_clk later")
    parser.add_argument("--min-earlier", type=float, default=0.0, help="least skew in ps to allow with ctl_clk earlier")
    args = parser.parse_args()

    try:
        view = read_view(args.view, args.modes, args.corners)
    except (InputError, OSError) as error:
        sys.exit(f"clock_pin_skew: {error}")
    limits = allowance(view)

    rows = []
    for (mode, corner), reports in view.items():
        rows.append([mode, corner] + [f"{reports[(check, clocks)]['slack_ps']:.1f}"
                                      for clocks in (FORWARD, BACKWARD) for check in CHECKS]
                    + [f"{floored(min(reports[key]['slack_ps'] for key in keys)):.1f}" for keys in DIRECTIONS.values()])
    print(f"Slack of the paths between the clocks in ps ({shown(args.view)})\n")
    print(table(["Mode", "Corner", f"Setup {FORWARD}", f"Hold {FORWARD}", f"Setup {BACKWARD}",
                 f"Hold {BACKWARD}", "ctl_clk later", "ctl_clk earlier"], rows))

    rows = [[mode, corner, f"{reports[('hold', 'all')]['slack_ps']:.1f}"]
            + [reports[("hold", "all")]["below"][bin] for bin in BINS] for (mode, corner), reports in view.items()]
    print("\nHold endpoints below each slack\n")
    print(table(["Mode", "Corner", "Worst (ps)"] + [f"Below {bin} ps" for bin in BINS], rows))

    print("\nSkew allowed between the pins, worst over the modes and corners above\n")
    rows = []
    for direction, (slack, mode, corner, row) in limits.items():
        rows.append([f"ctl_clk {direction} than core_clk", f"{slack:.1f}", f"{row['check']} {row['clocks']}",
                     f"{mode} {corner}", f"{row['startpoint']} -> {row['endpoint']}"])
    print(table(["Direction", "At most (ps)", "Limited by", "Mode, corner", "Path"], rows))

    short = [direction for direction, (slack, *_) in limits.items() if slack < 0]
    if short:
        sys.exit(f"clock_pin_skew: the paths between the clocks fail with the pins together ({', '.join(short)})")
    least = {"later": args.min_later, "earlier": args.min_earlier}
    short = [f"{direction} {limits[direction][0]:.1f} ps, under {least[direction]:g}" for direction in least
             if direction in limits and limits[direction][0] < least[direction]]
    if len(limits) != 2 or set(limits) != set(least):
        sys.exit(f"clock_pin_skew: allowances found for {', '.join(limits)}, not for later and earlier")
    if short:
        sys.exit(f"clock_pin_skew: the skew allowed is short of the bar ({'; '.join(short)})")


if __name__ == "__main__":
    main()
