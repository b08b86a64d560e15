#!/usr/bin/env python3
import argparse
import re
import sys
import time

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="The routed top's GDS with each instance's master taken from the "
                                                 "block's GDS.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the abstract")
    parser.add_argument("--gds", required=True, help="the block's GDS")
    parser.add_argument("--external", nargs="*", default=[], help="cells that the block places but does not draw")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("top_gds: %s: %d top cells" % (args.def_file, len(tops)))
    top = tops[0]

    # The blocks' cells hold their abstracts: empty them, so that the block's GDS fills them.
    macros = {name for path in args.lef[1:] for name in re.findall(r"^MACRO (\S+)", open(path).read(), re.M)}
    masters = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()} & macros)
    if not masters:
        sys.exit("top_gds: no instance of %s in %s" % (" ".join(sorted(macros)), args.def_file))
    for name in masters:
        layout.cell(name).clear()
    layout.read(args.gds)

    failures = []
    if [cell.name for cell in layout.top_cells()] != [top.name]:
        failures.append("top cells after the merge: %s" % " ".join(cell.name for cell in layout.top_cells()))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in args.external)
    if empty:
        failures.append("cells with no geometry: %s" % " ".join(empty))
    missing = sorted(set(args.external) - {cell.name for cell in layout.each_cell()})
    if missing:
        failures.append("external cells that nothing places: %s" % " ".join(missing))
    layout.write(args.out)
    print("TOP GDS %s: %d cells, instances of %s from %s, %d external cells without geometry, %.1f s" % (
        args.out, layout.cells(), " ".join(masters), args.gds, len(args.external), time.time() - start))
    for failure in failures:
        print("TOP GDS FAIL: %s" % failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
