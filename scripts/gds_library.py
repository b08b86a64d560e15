#!/usr/bin/env python3
import argparse
import re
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


def names(items):
    return " ".join(sorted(items)) or "none"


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
    layouts = [read_gds(path) for path in paths]
    tops = []
    for label, path, layout in zip("AB", paths, layouts):
        top_cells = [cell.name for cell in layout.top_cells()]
        undefined = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
        print(f"GDS: {label} {path}: {len(list(layout.each_cell()))} cells ({len(undefined)} referenced but not "
              f"defined), database unit {layout.dbu:g} um, top cells {names(top_cells)}")
        if len(top_cells) != 1:
            faults.append(f"{path} has {len(top_cells)} top cells ({names(top_cells)}), expected one")
        tops.append(top_cells[0] if len(top_cells) == 1 else None)
    if tops[0] and tops[0] == tops[1]:
        faults.append(f"both files have the top cell {tops[0]}")

    layout_a, layout_b = layouts
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        faults.append(f"database units differ: {layout_a.dbu:g} um in A, {layout_b.dbu:g} um in B, "
                      "so no geometry was compared and no library merged")
        return tops

    # UNDEFINED CELLS
    # A cell that a file references but does not define (a macro without layout) is allowed only where
    # --external names it, and then neither file may define it.
    cells_a = {cell.name for cell in layout_a.each_cell()}
    cells_b = {cell.name for cell in layout_b.each_cell()}
    defined_a = {cell.name for cell in layout_a.each_cell() if not cell.is_ghost_cell()}
    defined_b = {cell.name for cell in layout_b.each_cell() if not cell.is_ghost_cell()}
    undefined = (cells_a - defined_a) | (cells_b - defined_b)
    for name in sorted(undefined):
        if name in defined_a | defined_b:
            owner, other = ("A", "B") if name in defined_a else ("B", "A")
            faults.append(f"cell {name} is defined in {owner} only, {other} references it without defining it")
        elif name not in external:
            faults.append(f"cell {name} is referenced but defined in neither file")
    for name in sorted(set(external) - undefined):
        state = "defined in a file" if name in defined_a | defined_b else "referenced by neither file"
        faults.append(f"external cell {name} is {state}")
    neither = undefined - defined_a - defined_b
    if neither:
        print(f"GDS: referenced but defined in neither file, so not compared: {names(neither)}")

    # COMMON CELLS
    common = sorted(defined_a & defined_b)
    layers_a, layers_b = layer_indexes(layout_a), layer_indexes(layout_b)
    equal = 0
    for name in common:
        differences = cell_differences(layout_a.cell(name), layers_a, layout_b.cell(name), layers_b)
        if differences:
            faults.append(f"cell {name} differs between A and B: {' '.join(differences)}")
        else:
            equal += 1
    print(f"GDS: {len(defined_a)} cells defined in A, {len(defined_b)} in B, {len(common)} in both ({equal} equal), "
          f"{len(defined_a - cells_b)} in A only, {len(defined_b - cells_a)} in B only")

    # MERGED LIBRARY
    # B is read over A, and a cell that A already holds keeps A's copy, which was found equal above.
    merged = read_gds(paths[0])
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    read_gds(paths[1], merged, options)
    merged_tops = sorted(cell.name for cell in merged.top_cells())
    print(f"GDS: merged library has {len(list(merged.each_cell()))} cells, top cells {names(merged_tops)}")
    if None in tops or tops[0] == tops[1]:
        print("GDS: merged library not checked, the files' top cells are in doubt")
    else:
        # With exactly the two block tops as its top cells, every other cell of the library is reachable from
        # one of them, so none is orphaned.
        if merged_tops != sorted(tops):
            faults.append(f"merged library has top cells {names(merged_tops)}, expected {names(tops)}")
        for own, other in ((cells_a - cells_b, tops[1]), (cells_b - cells_a, tops[0])):
            reach = {merged.cell(index).name for index in merged.cell(other).called_cells()}
            crossing = sorted(own & reach)
            if crossing:
                faults.append(f"cells of one file only are reachable from {other} in the merged library: "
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
    files = [read_lef(path) for path in paths]
    macros = []
    for label, path, top, found in zip("AB", paths, tops, files):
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
    if len(macros) != 2:
        return

    (name_a, macro_a), (name_b, macro_b) = macros
    if name_a == name_b:
        faults.append(f"both LEF files have the MACRO {name_a}")
    if not macro_a["sites"] and not macro_b["sites"]:
        print("LEF: neither macro names a SITE, no sites compared")
    elif macro_a["sites"] != macro_b["sites"]:
        faults.append(f"sites differ: {names(macro_a['sites'])} in {name_a}, {names(macro_b['sites'])} in {name_b}")
    if macro_a["layers"] != macro_b["layers"]:
        faults.append(f"PIN and OBS layers differ: {names(macro_a['layers'] - macro_b['layers'])} in {name_a} only, "
                      f"{names(macro_b['layers'] - macro_a['layers'])} in {name_b} only")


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
    libraries = {}
    block_cells = []
    for label, paths, top in zip("AB", sets, tops):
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
    shared = block_cells[0] & block_cells[1]
    if shared:
        faults.append(f"cells in the Liberty files of both A and B: {names(shared)}")
    print(f"LIBERTY: {sum(len(paths) for paths in sets)} files, {len(libraries)} library names, "
          f"cells {names(block_cells[0])} in A and {names(block_cells[1])} in B")


def main():
    parser = argparse.ArgumentParser(description="Check that two hardened blocks can share one chip library, "
                                                 "and merge their GDS.")
    parser.add_argument("--gds", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--lef", nargs=2, required=True, metavar=("A", "B"))
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar="LIB",
                        help="the Liberty files of one block, given once for A and once for B")
    parser.add_argument("--out", help="merged GDS, written only when the GDS checks pass")
    parser.add_argument("--external", nargs="+", default=[], metavar="CELL",
                        help="cells that both files may reference without defining them")
    args = parser.parse_args()
    if len(args.liberty) != 2:
        parser.error("--liberty must be given twice, once for each block")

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
