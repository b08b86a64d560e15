#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db

from handoff_def import die_area
from handoff_name import compare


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
    parser.add_argument("--name", help="top cell of a derivative's GDS, which must equal --source apart from "
                                       "that name")
    parser.add_argument("--tolerance", type=int, default=1, help="in DEF database units")
    args = parser.parse_args()

    design, units, area = die_area(args.def_file)
    top = args.name or design
    faults = []
    if args.name and not args.source:
        sys.exit("handoff_check_gds: --name needs --source")

    # TOP CELL AND EXTENT
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit("handoff_check_gds: %s: %s" % (args.gds, error))
    tops = [cell.name for cell in layout.top_cells()]
    print("GDS: %s, database unit %g um, top cells: %s" % (args.gds, layout.dbu, " ".join(tops) or "none"))
    if tops != [top]:
        faults.append("top cells %s, expected only %s" % (tops, top))
    cell = layout.cell(top) if layout.has_cell(top) else None
    if cell is not None:
        box = cell.dbbox()
        extent = [box.left, box.bottom, box.right, box.top]
        expected = [value / units for value in area]
        worst = max(abs(a - b) for a, b in zip(extent, expected))
        print("GDS: %s extends over (%g %g) (%g %g) um, DIEAREA (%g %g) (%g %g) um, largest difference %g um"
              % (top, *extent, *expected, worst))
        if box.empty() or worst > args.tolerance / units + 1e-9:
            faults.append("extent differs from DIEAREA by %g um, over the %g um allowed"
                          % (worst, args.tolerance / units))

    # SAME AS SIGN-OFF'S
    # A derivative's GDS is compared record by record, and only the records that name the top cell may differ.
    if args.name:
        old, renamed, differences = compare("gds", args.source, args.gds, args.name)
        if old and old != design:
            differences.append("the source's top cell is %s, the DEF's design %s" % (old, design))
        print("GDS: %s %s %s apart from the top cell's name (%s there, renamed in %d records)"
              % (args.gds, "DIFFERS FROM" if differences else "equals", args.source, old, renamed))
        faults += differences
    elif args.source:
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
