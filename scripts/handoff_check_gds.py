#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db

from handoff_def import die_area


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS back and hold its top cell and extent "
                                                 "to the DEF.")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", help="GDS that sign-off judged; the hand-off copy must equal it")
    parser.add_argument("--tolerance", type=int, default=1, help="in DEF database units")
    args = parser.parse_args()

    design, units, area = die_area(args.def_file)
    faults = []

    # TOP CELL AND EXTENT
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit("handoff_check_gds: %s: %s" % (args.gds, error))
    tops = [cell.name for cell in layout.top_cells()]
    print("GDS: %s, database unit %g um, top cells: %s" % (args.gds, layout.dbu, " ".join(tops) or "none"))
    if tops != [design]:
        faults.append("top cells %s, expected only %s" % (tops, design))
    cell = layout.cell(design) if layout.has_cell(design) else None
    if cell is not None:
        box = cell.dbbox()
        extent = [box.left, box.bottom, box.right, box.top]
        expected = [value / units for value in area]
        worst = max(abs(a - b) for a, b in zip(extent, expected))
        print("GDS: %s extends over (%g %g) (%g %g) um, DIEAREA (%g %g) (%g %g) um, largest difference %g um"
              % (design, *extent, *expected, worst))
        if box.empty() or worst > args.tolerance / units + 1e-9:
            faults.append("extent differs from DIEAREA by %g um, over the %g um allowed"
                          % (worst, args.tolerance / units))

    # SAME AS SIGN-OFF'S
    if args.source:
        same = digest(args.source) == digest(args.gds)
        print("GDS: %s %s %s" % (args.gds, "equals" if same else "DIFFERS FROM", args.source))
        if not same:
            faults.append("not a copy of %s" % args.source)

    for fault in faults:
        print("GDS FAULT: %s" % fault)
    if faults:
        print("HANDOFF GDS FAIL")
        sys.exit(1)
    print("HANDOFF GDS PASS")


if __name__ == "__main__":
    main()
