#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

KLAYOUT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout")
ROUTING_MASKS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4"]
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
SHAPES = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths


class ReadError(Exception):
    pass


# LAYER MAP
def split_name(words):
    purpose = words.pop().lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
    return " ".join(words), purpose


def layer_names(path):
    """Layer/datatype pairs that a layer properties file (.lyp) or a technology file's LEF/DEF map (.lyt) names."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"layer map {path}: {error}")
    named = []
    if root.tag == "layer-properties":
        for entry in root.iter("properties"):
            source = (entry.findtext("source") or "").strip()
            match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
            if not match:
                raise ReadError(f"layer map {path}: source '{source}' is not a layer/datatype pair")
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").split()
            if words:
                named.append(((int(match.group(1)), int(match.group(2))), split_name(words)))
    elif root.tag == "technology":
        text = root.findtext("reader-options/lefdef/layer-map") or ""
        for entry in re.findall(r"'([^']*)'", text):
            match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
            if not match:
                raise ReadError(f"layer map {path}: LEF/DEF map entry '{entry}' is not NAME : LAYER/DATATYPE")
            named.append(((int(match.group(2)), int(match.group(3))), split_name(match.group(1).split("."))))
    else:
        raise ReadError(f"layer map {path}: neither layer properties nor a technology file")
    if not named:
        raise ReadError(f"layer map {path}: no named layer")
    return named


def read_layer_map(paths, extra):
    """Mask name and purpose of every named layer/datatype pair. Where files disagree, the first named wins."""
    layers = {}
    for entry in extra:
        match = re.fullmatch(r"(\d+)/(\d+)=([\w.]+)", entry)
        if not match:
            raise ReadError(f"--name-layer {entry} is not LAYER/DATATYPE=NAME")
        layers[int(match.group(1)), int(match.group(2))] = split_name(match.group(3).split("."))
    named_here = set(layers)
    for path in paths:
        found = {}
        for key, name in layer_names(path):
            if found.setdefault(key, name) != name:
                raise ReadError(f"layer map {path}: %d/%d is named twice" % key)
        clash = sorted(named_here & set(found))
        if clash:
            raise ReadError(f"--name-layer names %d/%d, which the layer map {path} names already" % clash[0])
        for key, name in found.items():
            layers.setdefault(key, name)
    return layers


# GDS
def read_gds(path):
    if not Path(path).is_file():
        raise ReadError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None or cell.is_ghost_cell():
            raise ReadError(f"{path}: no cell {name}")
        return cell
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise ReadError(f"{path} has {len(tops)} top cells ({' '.join(sorted(tops)) or 'none'}), name one with --top")
    return layout.cell(tops[0])


def flat_texts(layout, cell, index):
    found = Counter()
    for text in db.Texts(layout.begin_shapes(cell, index)).each():
        found[(text.string, str(text.trans))] += 1
    return found


def undrawn_placements(layout, cell):
    """Where the cells that the file references without drawing them (the SRAM macros) are placed."""
    iterator = db.RecursiveInstanceIterator(layout, cell)
    iterator.targets = [ghost.cell_index() for ghost in layout.each_cell() if ghost.is_ghost_cell()]
    found = Counter()
    for item in iterator.each():
        if item.inst_cell().is_ghost_cell():
            found[(item.inst_cell().name, str(item.trans() * item.inst_trans()))] += 1
    return found


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.value += area


def compare_areas(layouts, cells, keys, tile, threads):
    """Merged areas per layer in both files and of each difference, in database units squared."""
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.var("whole", cells[0].bbox() + cells[1].bbox())
    totals = {}
    for number, key in enumerate(keys):
        for label, layout, cell in zip("ab", layouts, cells):
            iterator = layout.begin_shapes(cell, layout.layer(*key))
            iterator.shape_flags = SHAPES
            processor.input(f"{label}{number}", iterator)
        names = [f"{part}{number}" for part in ("base", "revised", "added", "removed")]
        totals[key] = [Total() for _ in names]
        for name, total in zip(names, totals[key]):
            processor.output(name, total)

        # Each tile counts only the area inside its own box, because its inputs reach past it. A layout
        # smaller than one tile is processed whole, with _tile nil.
        processor.queue(f"var box = is_nil(_tile) ? whole : _tile.bbox; "
                        f"_output(base{number}, a{number}.area(box)); "
                        f"_output(revised{number}, b{number}.area(box)); "
                        f"_output(added{number}, (b{number} - a{number}).area(box)); "
                        f"_output(removed{number}, (a{number} - b{number}).area(box))")
    processor.execute("mask XOR")
    return {key: [total.value for total in found] for key, found in totals.items()}


# REPORT
def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def compare(args):
    start = time.monotonic()
    layer_map = read_layer_map(args.layer_map, args.name_layer)
    masks = {name for name, _ in layer_map.values()}
    unknown = [name for name in args.may_change if name not in masks]
    if unknown:
        raise ReadError(f"--may-change names {' '.join(unknown)}, which the layer map does not")

    paths = (args.base, args.revised)
    layouts = [read_gds(path) for path in paths]
    cells = [top_cell(layout, path, args.top) for layout, path in zip(layouts, paths)]
    if cells[0].name != cells[1].name:
        raise ReadError(f"top cells differ: {cells[0].name} in {args.base}, {cells[1].name} in {args.revised}")
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        raise ReadError(f"database units differ: {layouts[0].dbu:g} um in {args.base}, "
                        f"{layouts[1].dbu:g} um in {args.revised}")
    keys = sorted({(info.layer, info.datatype) for layout in layouts
                   for info in map(layout.get_info, layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in layer_map]
    if unnamed:
        raise ReadError(f"GDS layers {' '.join(unnamed)} are not named by the layer map")
    read_time = time.monotonic() - start
    lines = [f"Base     {args.base}", f"Revised  {args.revised}",
             f"Top cell {cells[0].name}, database unit {layouts[0].dbu:g} um, layer map {' '.join(args.layer_map)}", ""]

    # AREAS AND TEXTS
    areas = compare_areas(layouts, cells, keys, args.tile, args.threads)
    unit = layouts[0].dbu ** 2
    rows = [("GDS", "layer", "mask", "base um2", "revised um2", "added um2", "removed um2",
             "base texts", "texts added", "texts removed")]
    changed = []
    for key in keys:
        texts = [flat_texts(layout, cell, layout.layer(*key)) for layout, cell in zip(layouts, cells)]
        added_texts = sum((texts[1] - texts[0]).values())
        removed_texts = sum((texts[0] - texts[1]).values())
        base, revised, added, removed = areas[key]
        mask, purpose = layer_map[key]
        if added or removed or added_texts or removed_texts:
            changed.append(mask)
        rows.append(("%d/%d" % key, f"{mask} {purpose}".strip(), mask,
                     *("%.4f" % (area * unit) for area in (base, revised, added, removed)),
                     "%d" % sum(texts[0].values()), "%d" % added_texts, "%d" % removed_texts))
    lines += table(rows)

    # UNDRAWN CELLS
    placements = [undrawn_placements(layout, cell) for layout, cell in zip(layouts, cells)]
    moved = sum((placements[0] - placements[1]).values()) + sum((placements[1] - placements[0]).values())
    undrawn = sorted({name for name, _ in placements[0] + placements[1]})
    lines += ["", f"Undrawn cells {' '.join(undrawn) or 'none'}: {sum(placements[0].values())} placements in base, "
              f"{sum(placements[1].values())} in revised, {moved} differing"]

    # MASKS
    changed = sorted(set(changed), key=lambda name: min(key for key, value in layer_map.items() if value[0] == name))
    forbidden = [name for name in changed if name not in args.may_change]
    faults = [f"{name} changed, and --may-change does not name it" for name in forbidden]
    if moved:
        faults.append(f"{moved} placements of undrawn cells differ")
    lines += [f"Masks that may change: {', '.join(args.may_change)}",
              f"Masks changed: {', '.join(changed) or 'none'}",
              f"Compared {len(keys)} layers in {time.monotonic() - start:.1f} s ({read_time:.1f} s reading), "
              f"tiles of {args.tile:g} um on {args.threads} threads",
              f"Result: {'FAIL, ' + '; '.join(faults) if faults else 'PASS'}"]
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, give the area added and "
                                                 "removed on each layer and the masks that change.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", help="top cell of both files (default: the single top cell of each)")
    parser.add_argument("--may-change", nargs="+", default=ROUTING_MASKS, metavar="LAYER")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--layer-map", nargs="+", metavar="FILE",
                        default=[os.path.join(KLAYOUT_DIR, "asap7.lyp"), os.path.join(KLAYOUT_DIR, "asap7.lyt")])
    parser.add_argument("--name-layer", nargs="+", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="names for GDS layers that the layer map lacks")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        lines, faults = compare(args)
        if args.out:
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text("\n".join(lines) + "\n")
    except (ReadError, OSError, RuntimeError) as error:
        print(f"MASKS ERROR: {error}")
        print("MASKS FAIL")
        sys.exit(2)
    print("\n".join(lines))
    for fault in faults:
        print(f"MASKS FAULT: {fault}")
    print("MASKS FAIL" if faults else "MASKS PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
