#!/usr/bin/env python3
import argparse
import itertools
import re
import string
import sys
import time
from pathlib import Path

import klayout.db as db


class ReadError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")


LABELS = string.ascii_uppercase


def names(items):
    return " ".join(sorted(items)) or "none"


def listed(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def which(labels, total, noun):
    return f"both {noun}" if len(labels) == total == 2 else f"{noun} {listed(labels)}"


def holders_of(labels, sets):
    """Each name in two or more of the sets, with the labels of the sets that hold it."""
    holders = {}
    for label, found in zip(labels, sets):
        for name in found:
            holders.setdefault(name, []).append(label)
    return sorted((name, held) for name, held in holders.items() if len(held) > 1)


# GDS
def read_gds(path, layout=None, options=None):
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such file")
    layout = layout or db.Layout()
    try:
        if options:
            layout.read(str(path), options)
        else:
            layout.read(str(path))
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    return layout


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def instance_list(cell):
    layout = cell.layout()
    found = []
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        found.append((layout.cell(instance.cell_index).name, str(instance.cplx_trans)) + array)
    return sorted(found)


def text_list(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def cell_differences(cell_a, layers_a, cell_b, layers_b):
    """Layers on which two cells of one name differ, with a note for their instances."""
    differences = []
    for key in sorted(set(layers_a) | set(layers_b)):
        shapes_a = cell_a.shapes(layers_a[key]) if key in layers_a else None
        shapes_b = cell_b.shapes(layers_b[key]) if key in layers_b else None
        empty_a = shapes_a is None or shapes_a.is_empty()
        empty_b = shapes_b is None or shapes_b.is_empty()
        if empty_a and empty_b:
            continue
        region_a = db.Region() if empty_a else db.Region(shapes_a)
        region_b = db.Region() if empty_b else db.Region(shapes_b)
        texts_a = [] if empty_a else text_list(shapes_a)
        texts_b = [] if empty_b else text_list(shapes_b)
        if not (region_a ^ region_b).is_empty():
            differences.append("%d/%d" % key)
        elif texts_a != texts_b:
            differences.append("%d/%d texts" % key)
    if instance_list(cell_a) != instance_list(cell_b):
        differences.append("instances")
    return differences


def check_gds(paths, out, external, faults):
    start = time.monotonic()
    labels = LABELS[:len(paths)]
    layouts = [read_gds(path) for path in paths]
    tops = []
    for label, path, layout in zip(labels, paths, layouts):
        top_cells = [cell.name for cell in layout.top_cells()]
        undefined = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
        print(f"GDS: {label} {path}: {len(list(layout.each_cell()))} cells ({len(undefined)} referenced but not "
              f"defined), database unit {layout.dbu:g} um, top cells {names(top_cells)}")
        if len(top_cells) != 1:
            faults.append(f"{path} has {len(top_cells)} top cells ({names(top_cells)}), expected one")
        tops.append(top_cells[0] if len(top_cells) == 1 else None)
    for top, holders in holders_of(labels, [{top} - {None} for top in tops]):
        faults.append(f"{which(holders, len(paths), 'files')} have the top cell {top}")

    if max(layout.dbu for layout in layouts) - min(layout.dbu for layout in layouts) > 1e-12:
        units = ", ".join(f"{layout.dbu:g} um in {label}" for label, layout in zip(labels, layouts))
        faults.append(f"database units differ: {units}, so no geometry was compared and no library merged")
        return tops

    # UNDEFINED CELLS
    # A cell that a file references but does not define (a macro without layout) is allowed only where
    # --external names it, and then no file may define it.
    cells = [{cell.name for cell in layout.each_cell()} for layout in layouts]
    defined = [{cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()} for layout in layouts]
    defined_anywhere = set().union(*defined)
    undefined = set().union(*(held - own for held, own in zip(cells, defined)))
    nowhere = "neither file" if len(paths) == 2 else "no file"
    for name in sorted(undefined):
        if name in defined_anywhere:
            owners = [label for label, own in zip(labels, defined) if name in own]
            others = [label for label, held, own in zip(labels, cells, defined) if name in held - own]
            faults.append(f"cell {name} is defined in {owners[0] + ' only' if len(owners) == 1 else listed(owners)}, "
                          f"{listed(others)} reference{'s' if len(others) == 1 else ''} it without defining it")
        elif name not in external:
            faults.append(f"cell {name} is referenced but defined in {nowhere}")
    for name in sorted(set(external) - undefined):
        state = "defined in a file" if name in defined_anywhere else f"referenced by {nowhere}"
        faults.append(f"external cell {name} is {state}")
    unowned = undefined - defined_anywhere
    if unowned:
        print(f"GDS: referenced but defined in {nowhere}, so not compared: {names(unowned)}")

    # COMMON CELLS
    # Each file's copy is compared with the copy of the first file that defines the cell.
    layers = [layer_indexes(layout) for layout in layouts]
    common = holders_of(range(len(paths)), defined)
    equal = 0
    for name, holders in common:
        first = holders[0]
        differences = [(index, cell_differences(layouts[first].cell(name), layers[first],
                                                layouts[index].cell(name), layers[index])) for index in holders[1:]]
        for index, found in differences:
            if found:
                faults.append(f"cell {name} differs between {labels[first]} and {labels[index]}: {' '.join(found)}")
        equal += not any(found for _, found in differences)
    counts = [f"{len(own)} cells defined in {labels[0]}" if index == 0 else f"{len(own)} in {labels[index]}"
              for index, own in enumerate(defined)]
    counts.append(f"{len(common)} in {'both' if len(paths) == 2 else 'two or more'} ({equal} equal)")
    for index, own in enumerate(defined):
        elsewhere = set().union(*(held for other, held in enumerate(cells) if other != index))
        counts.append(f"{len(own - elsewhere)} in {labels[index]} only")
    print(f"GDS: {', '.join(counts)}")

    # MERGED LIBRARY
    # Each file is read over the ones before it, and a cell that the library already holds keeps the first
    # file's copy, which was found equal above.
    merged = read_gds(paths[0])
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in paths[1:]:
        read_gds(path, merged, options)
    merged_tops = sorted(cell.name for cell in merged.top_cells())
    print(f"GDS: merged library has {len(list(merged.each_cell()))} cells, top cells {names(merged_tops)}")
    if None in tops or len(set(tops)) != len(tops):
        print("GDS: merged library not checked, the files' top cells are in doubt")
    else:
        # With exactly the blocks' tops as its top cells, every other cell of the library is reachable from
        # one of them, so none is orphaned. Below each top lie only cells of its own file.
        if merged_tops != sorted(tops):
            faults.append(f"merged library has top cells {names(merged_tops)}, expected {names(tops)}")
        others = "one file" if len(paths) == 2 else "other files"
        for top, held in zip(tops, cells):
            reach = {merged.cell(index).name for index in merged.cell(top).called_cells()}
            crossing = sorted(reach - held)
            if crossing:
                faults.append(f"cells of {others} only are reachable from {top} in the merged library: "
                              f"{' '.join(crossing[:10])}")

    if out:
        if faults:
            print(f"GDS: {out} not written, the GDS checks failed")
        else:
            merged.write(str(out))
            print(f"GDS: merged library written to {out}")
    print(f"GDS: read, compared and merged in {time.monotonic() - start:.1f} s")
    return tops


# LEF
def read_lef(path):
    """Macros of a LEF file, each with its SITE names and the layers of its PIN and OBS geometry."""
    text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", read_text(path)))
    macros = {}
    stack = []
    skipping = False
    for line in text.splitlines():
        for statement in line.split(";"):
            words = statement.split()
            if not words:
                continue
            keyword = words[0].upper()
            if skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if not stack:
                if keyword == "PROPERTYDEFINITIONS":
                    skipping = True
                elif keyword == "MACRO" and len(words) == 2:
                    if words[1] in macros:
                        raise ReadError(f"{path}: MACRO {words[1]} defined twice")
                    macros[words[1]] = {"sites": set(), "layers": set()}
                    stack.append(("MACRO", words[1]))
                continue
            block, name = stack[-1]
            if keyword == "END":
                if name and words[1:] != [name]:
                    raise ReadError(f"{path}: '{statement.strip()}' closes {block} {name}")
                stack.pop()
            elif keyword == "PIN" and block == "MACRO" and len(words) == 2:
                stack.append(("PIN", words[1]))
            elif keyword in ("OBS", "DENSITY") and block == "MACRO" or keyword == "PORT" and block == "PIN":
                stack.append((keyword, None))
            elif keyword == "SITE" and block == "MACRO" and len(words) >= 2:
                macros[stack[0][1]]["sites"].add(words[1])
            elif keyword == "LAYER" and block in ("PORT", "OBS") and len(words) >= 2:
                macros[stack[0][1]]["layers"].add(words[1])
    if stack:
        raise ReadError(f"{path}: {stack[-1][0]} {stack[-1][1] or ''} not closed at the end of the file")
    if not macros:
        raise ReadError(f"{path}: no MACRO")
    return macros


def check_lef(paths, tops, faults):
    labels = LABELS[:len(paths)]
    files = [read_lef(path) for path in paths]
    macros = []
    for label, path, top, found in zip(labels, paths, tops, files):
        for name, macro in found.items():
            print(f"LEF: {label} {path}: MACRO {name}, sites {names(macro['sites'])}, "
                  f"PIN and OBS layers {names(macro['layers'])}")
        if len(found) != 1:
            faults.append(f"{path} has {len(found)} macros, expected one")
            continue
        name, macro = next(iter(found.items()))
        if top and name != top:
            faults.append(f"{path}: MACRO {name} differs from the GDS top cell {top}")
        macros.append((name, macro))
    if len(macros) != len(paths):
        return

    for name, holders in holders_of(labels, [{name} for name, _ in macros]):
        faults.append(f"{which(holders, len(paths), 'LEF files')} have the MACRO {name}")
    (name_a, macro_a), others = macros[0], macros[1:]
    if not any(macro["sites"] for _, macro in macros):
        print(f"LEF: {'neither macro names' if len(paths) == 2 else 'no macro names'} a SITE, no sites compared")
    for name_b, macro_b in others:
        if macro_a["sites"] != macro_b["sites"]:
            faults.append(f"sites differ: {names(macro_a['sites'])} in {name_a}, {names(macro_b['sites'])} in "
                          f"{name_b}")
        if macro_a["layers"] != macro_b["layers"]:
            faults.append(f"PIN and OBS layers differ: {names(macro_a['layers'] - macro_b['layers'])} in {name_a} "
                          f"only, {names(macro_b['layers'] - macro_a['layers'])} in {name_b} only")


# LIBERTY
def read_liberty(path):
    """Library name and cell names of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    libraries = re.findall(r'\blibrary\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    cells = set(re.findall(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    if len(libraries) != 1:
        raise ReadError(f"{path}: {len(libraries)} library groups, expected one")
    if not cells:
        raise ReadError(f"{path}: no cell group")
    return libraries[0], cells


def check_liberty(sets, tops, faults):
    labels = LABELS[:len(sets)]
    libraries = {}
    block_cells = []
    for label, paths, top in zip(labels, sets, tops):
        cells = set()
        for path in paths:
            library, found = read_liberty(path)
            print(f"LIBERTY: {label} {path}: library {library}, cells {names(found)}")
            libraries.setdefault(library, []).append(path)
            if top and top not in found:
                faults.append(f"{path} has no cell {top}, the GDS top cell of {label}")
            cells |= found
        block_cells.append(cells)

    for library, paths in sorted(libraries.items()):
        if len(paths) > 1:
            faults.append(f"library {library} is named by {' '.join(paths)}")
    for first, second in itertools.combinations(range(len(sets)), 2):
        shared = block_cells[first] & block_cells[second]
        if shared:
            faults.append(f"cells in the Liberty files of both {labels[first]} and {labels[second]}: {names(shared)}")
    cells = listed([f"{names(found)} in {label}" for label, found in zip(labels, block_cells)])
    print(f"LIBERTY: {sum(len(paths) for paths in sets)} files, {len(libraries)} library names, cells {cells}")


def main():
    parser = argparse.ArgumentParser(description="Check that two or more hardened blocks can share one chip "
                                                 "library, and merge their GDS.")
    parser.add_argument("--gds", nargs="+", required=True, metavar="GDS", help="one file for each block")
    parser.add_argument("--lef", nargs="+", required=True, metavar="LEF",
                        help="one file for each block, in the order of --gds")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar="LIB",
                        help="the Liberty files of one block, given once for each block in the order of --gds")
    parser.add_argument("--out", help="merged GDS, written only when the GDS checks pass")
    parser.add_argument("--external", nargs="+", default=[], metavar="CELL",
                        help="cells that the files may reference without defining them")
    args = parser.parse_args()
    if not 2 <= len(args.gds) <= len(LABELS):
        parser.error(f"--gds must name from 2 to {len(LABELS)} blocks")
    if len(args.lef) != len(args.gds):
        parser.error("--lef must name one file for each block")
    if len(args.liberty) != len(args.gds):
        parser.error("--liberty must be given once for each block")

    faults = []
    try:
        tops = check_gds(args.gds, args.out, args.external, faults)
        check_lef(args.lef, tops, faults)
        check_liberty(args.liberty, tops, faults)
    except ReadError as error:
        print(f"LIBRARY ERROR: {error}")
        print("LIBRARY FAIL")
        sys.exit(2)

    for fault in faults:
        print(f"LIBRARY FAULT: {fault}")
    if faults:
        print("LIBRARY FAIL")
        sys.exit(1)
    print("LIBRARY PASS")


if __name__ == "__main__":
    main()
