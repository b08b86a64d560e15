#!/usr/bin/env python3
import argparse
import re
import shutil
import struct
import sys
from pathlib import Path

# Lines that carry the cell name, the name in the first group. The first pattern of a kind names the cell
# and must match once. A strict pattern must carry that name wherever it matches, the others only
# where they do (END LIBRARY is not the macro's END).
SITES = {
    "lef": [(rb"^MACRO (\S+)\r?$", True), (rb"^\s*FOREIGN (\S+)", True), (rb"^END (\S+)\r?$", False)],
    "verilog": [(rb"^module (\w+)\b", True)],
    "spef": [(rb'^\*DESIGN "([^"]*)"', True)],
    "sdc": [(rb"^current_design (\S+)\r?$", True)],
    "liberty": [(rb'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', True)],
}
SITES = {kind: [(re.compile(pattern), strict) for pattern, strict in patterns] for kind, patterns in SITES.items()}
KINDS = ("gds",) + tuple(SITES)

# GDSII records that name a structure: STRNAME in its header and SNAME in each reference to it.
GDS_NAMES = (0x06, 0x12)


class ViewError(Exception):
    pass


def fail(message):
    raise ViewError(message)


# TEXT VIEWS
def cell_name(kind, lines, path):
    pattern = SITES[kind][0][0]
    found = [match.group(1) for line in lines for match in [pattern.match(line)] if match]
    if len(found) != 1:
        fail(f"{path}: {len(found)} lines name the cell, expected one")
    return found[0]


def site(kind, line, name):
    """Span of the name on a line that carries it, or None. A strict site that names another cell fails."""
    for pattern, strict in SITES[kind]:
        match = pattern.match(line)
        if not match:
            continue
        if match.group(1) == name:
            return match.span(1)
        if strict:
            fail(f"'{line.decode().strip()}' names {match.group(1).decode()}, the cell is {name.decode()}")
    return None


def rename_text(kind, data, new, path):
    lines = data.split(b"\n")
    old = cell_name(kind, lines, path)
    count = 0
    for index, line in enumerate(lines):
        if old not in line:
            continue
        span = site(kind, line, old)
        if span:
            lines[index] = line[:span[0]] + new + line[span[1]:]
            count += 1
    return old, count, b"\n".join(lines)


def compare_text(kind, source, view, name):
    """Faults of a view against its source: every line must be equal, but for the lines that carry the
    source's cell name, which must carry name instead."""
    source_lines, view_lines = source.split(b"\n"), view.split(b"\n")
    old = cell_name(kind, source_lines, "source")
    faults, renamed = [], 0
    if len(source_lines) != len(view_lines):
        faults.append(f"{len(view_lines)} lines against {len(source_lines)} in the source")
    for number, (before, after) in enumerate(zip(source_lines, view_lines), 1):
        if before == after:
            if old in before and old != name and site(kind, before, old):
                faults.append(f"line {number} still names {old.decode()}: {before.decode().strip()}")
            continue
        span = site(kind, before, old) if old in before else None
        if span and after == before[:span[0]] + name + before[span[1]:]:
            renamed += 1
        else:
            faults.append(f"line {number} differs: '{after.decode(errors='replace').strip()[:80]}' against "
                          f"'{before.decode(errors='replace').strip()[:80]}'")
    return old, renamed, faults


# GDS
def gds_names(data, path):
    """Offset, length, type and name of each record that names a structure, after a walk over every record
    to the ENDLIB at the end of the file."""
    found, at, kind = [], 0, None
    while at < len(data) and kind != 0x04:
        if at + 4 > len(data):
            fail(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack_from(">HB", data, at)
        if length < 4 or at + length > len(data):
            fail(f"{path}: record of {length} bytes at byte {at}")
        if kind in GDS_NAMES:
            found.append((at, length, kind, data[at + 4:at + length].rstrip(b"\0")))
        at += length
    if kind != 0x04 or at != len(data):
        fail(f"{path}: no ENDLIB record at its end")
    return found


def gds_top(names, path):
    defined = [name for _, _, kind, name in names if kind == 0x06]
    referenced = {name for _, _, kind, name in names if kind == 0x12}
    tops = [name for name in defined if name not in referenced]
    if len(tops) != 1 or len(set(defined)) != len(defined):
        fail(f"{path}: top cells {[top.decode() for top in tops]}, {len(defined)} structures for "
             f"{len(set(defined))} names")
    return tops[0], set(defined)


def rename_gds(data, new, path):
    names = gds_names(data, path)
    old, defined = gds_top(names, path)
    if new in defined and new != old:
        fail(f"{path} already holds a structure {new.decode()}")
    padded = new + b"\0" * (len(new) % 2)
    pieces, at, count = [], 0, 0
    for offset, length, kind, name in names:
        if name != old:
            continue
        pieces += [data[at:offset], struct.pack(">HBB", len(padded) + 4, kind, data[offset + 3]), padded]
        at = offset + length
        count += 1
    pieces.append(data[at:])
    return old, count, b"".join(pieces)


def compare_gds(source, view, name):
    """Faults of a GDS against its source: every byte must be equal, but for the records that name the
    source's top cell, which must name name instead."""
    source_names, view_names = gds_names(source, "source"), gds_names(view, "view")
    old, defined = gds_top(source_names, "source")
    faults, renamed = [], 0
    if name != old and name in defined:
        faults.append(f"the source already holds a structure {name.decode()}")
    if len(source_names) != len(view_names):
        faults.append(f"{len(view_names)} records that name a structure against {len(source_names)} in the source")
    at_source = at_view = 0
    for before, after in zip(source_names + [(len(source), 0, None, None)], view_names + [(len(view), 0, None, None)]):
        if source[at_source:before[0]] != view[at_view:after[0]]:
            faults.append(f"bytes {at_source} to {before[0]} of the source differ from the view's {at_view} to "
                          f"{after[0]}")
        if before[2] is None or after[2] is None:
            break
        if before[3] == old and old != name:
            if after[2] == before[2] and after[3] == name and view[after[0] + 3] == source[before[0] + 3]:
                renamed += 1
            else:
                faults.append(f"the record at byte {after[0]} names {after[3].decode(errors='replace')}, "
                              f"expected {name.decode()}")
        elif source[before[0]:before[0] + before[1]] != view[after[0]:after[0] + after[1]]:
            faults.append(f"the record at byte {after[0]} names {after[3].decode(errors='replace')}, "
                          f"the source's {before[3].decode(errors='replace')}")
        at_source, at_view = before[0] + before[1], after[0] + after[1]
    return old, renamed, faults


def compare(kind, source_path, view_path, name):
    """Cell name of the source, number of records or lines renamed, and faults."""
    with open(source_path, "rb") as handle:
        source = handle.read()
    with open(view_path, "rb") as handle:
        view = handle.read()
    try:
        if kind == "gds":
            old, renamed, faults = compare_gds(source, view, name.encode())
        else:
            old, renamed, faults = compare_text(kind, source, view, name.encode())
    except ViewError as error:
        return None, 0, [str(error)]
    if old.decode() != name and not renamed:
        faults.append(f"{old.decode()} was not renamed {name}")
    if len(faults) > 20:
        faults[20:] = [f"and {len(faults) - 20} more"]
    return old.decode(), renamed, faults


# FOLDER CHECK
def check_text(kind, path, name, original):
    """Cell name of a text view and its faults: every site must carry name, and none the original name."""
    with open(path, "rb") as handle:
        lines = handle.read().split(b"\n")
    found = cell_name(kind, lines, path).decode(errors="replace")
    faults = [] if found == name else [f"{path} names the cell {found}, expected {name}"]
    others = SITES[kind][1:]
    carried = [0] * len(others)
    for number, line in enumerate(lines, 1):
        for index, (pattern, strict) in enumerate(others):
            match = pattern.match(line)
            if not match:
                continue
            named = match.group(1).decode(errors="replace")
            if named == name:
                carried[index] += 1
            elif strict or named == original:
                faults.append(f"{path} line {number} names {named}: {line.decode(errors='replace').strip()[:80]}")
    for (pattern, _), count in zip(others, carried):
        if not count:
            keyword = re.search(rb"[A-Z]+", pattern.pattern).group().decode()
            faults.append(f"{path}: no {keyword} line names {name}")
    return found, faults


def check_gds(path, name, original):
    """Top cell of a GDS and its faults. The original name is compared without case, because some LVS and
    merge tools fold it."""
    with open(path, "rb") as handle:
        records = gds_names(handle.read(), path)
    top, defined = gds_top(records, path)
    top = top.decode(errors="replace")
    faults = [] if top == name else [f"{path} has the top cell {top}, expected {name}"]
    if original != name:
        named = sorted({record[3].decode(errors="replace") for record in records
                        if record[3].decode(errors="replace").lower() == original.lower()})
        for found in named:
            state = "holds" if found.encode() in defined else "references"
            faults.append(f"{path} {state} a structure {found}, the database's name")
    return top, len(defined), faults


def check_folder(folder, name, original):
    folder = Path(folder)
    views = [("netlist", "verilog", folder / f"{name}.v"), ("supply netlist", "verilog", folder / f"{name}_supply.v"),
             ("LEF", "lef", folder / f"{name}.lef")]
    libraries = sorted((folder / "lib").glob("*.lib"))
    views += [("Liberty", "liberty", path) for path in libraries]
    faults = []
    if not libraries:
        faults.append(f"{folder / 'lib'} holds no Liberty file")
    for label, kind, path in views + [("GDS", "gds", folder / f"{name}.gds")]:
        if not path.is_file():
            faults.append(f"{label} {path} is missing")
            continue
        try:
            if kind == "gds":
                found, count, view_faults = check_gds(path, name, original)
                print(f"NAMES: {label} {path}: top cell {found} of {count} structures")
            else:
                found, view_faults = check_text(kind, path, name, original)
                print(f"NAMES: {label} {path}: {found}")
        except ViewError as error:
            view_faults = [str(error)]
        faults += view_faults
    return len(libraries), faults


def check_main(arguments):
    parser = argparse.ArgumentParser(prog="handoff_name.py check",
                                     description="Check that every view of a hand-off folder carries one cell "
                                                 "name: the netlists' module, the LEF's macro, each Liberty "
                                                 "file's cell and the GDS's top cell.")
    parser.add_argument("folder")
    parser.add_argument("--name", required=True, help="cell name of the views, which also names their files")
    parser.add_argument("--original", default="cabac_enc",
                        help="the database's cell name, which a renamed view must not keep")
    args = parser.parse_args(arguments)

    libraries, faults = check_folder(args.folder, args.name, args.original)
    for fault in faults[:40]:
        print(f"NAMES FAULT: {fault}")
    if len(faults) > 40:
        print(f"NAMES FAULT: and {len(faults) - 40} more")
    if faults:
        print(f"HANDOFF NAMES FAIL {args.name} ({len(faults)} faults)")
        sys.exit(1)
    print(f"HANDOFF NAMES PASS {args.name}: netlist, supply netlist, LEF, {libraries} Liberty files, GDS")


def main():
    if sys.argv[1:2] == ["check"]:
        check_main(sys.argv[2:])
        return

    parser = argparse.ArgumentParser(description="Copy a hand-off view from what the tools wrote under the "
                                                 "database's name, with the cell renamed and nothing else changed.")
    parser.add_argument("kind", choices=KINDS)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--name", required=True, help="cell name of the view")
    args = parser.parse_args()

    with open(args.source, "rb") as handle:
        data = handle.read()
    try:
        if args.kind == "gds":
            old, count, result = rename_gds(data, args.name.encode(), args.source)
        else:
            old, count, result = rename_text(args.kind, data, args.name.encode(), args.source)
    except ViewError as error:
        sys.exit(f"handoff_name: {error}")

    # A view that keeps the database's name is a plain copy.
    if old.decode() == args.name:
        shutil.copyfile(args.source, args.out + ".part")
    else:
        with open(args.out + ".part", "wb") as handle:
            handle.write(result)
        print(f"handoff_name: {args.out}: {old.decode()} renamed {args.name} in {count} "
              f"{'records' if args.kind == 'gds' else 'lines'}")
    shutil.move(args.out + ".part", args.out)


if __name__ == "__main__":
    main()
