#!/usr/bin/env python3
"""Compare two timing models of one block, arc by arc: every table of every timing group of every pin,
with its indices, and the pins' capacitances. Prints the arcs that moved and by how much, and exits 1 if
an arc of a pin that --allow does not name moved by more than --tolerance ps (or fF), if a pin or arc
is in one model only, or if the cells' names differ other than as --cells pairs them."""
import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")


def blocks(text, start):
    """Yields (header, body) for each group directly inside the braces that open at start."""
    depth, position = 0, start
    header_start = start + 1
    while position < len(text):
        char = text[position]
        if char == "{":
            depth += 1
            if depth == 2:
                body_start = position + 1
                header = text[header_start:position].strip().split(";")[-1].strip()
        elif char == "}":
            depth -= 1
            if depth == 1:
                yield header, text[body_start:position]
                header_start = position + 1
            elif depth == 0:
                return
        elif char == ";" and depth == 1:
            header_start = position + 1
        position += 1


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_model(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    library = text.index("{", text.index("library"))
    templates, cells = {}, []
    for header, body in blocks(text, library):
        match = re.match(r"lu_table_template\s*\(\s*(\w+)\s*\)", header)
        if match:
            templates[match.group(1)] = [numbers(index) for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
        elif header.startswith("cell"):
            cells.append((re.sub(r'^cell\s*\(\s*"?([^")]*?)"?\s*\)$', r"\1", header), body))
    if len(cells) != 1:
        sys.exit(f"liberty_diff: {path} holds {len(cells)} cells, not one")
    cell = cells[0][1]
    arcs = {}
    pins = []
    for header, body in blocks("{" + cell + "}", 0):
        if header.startswith("bus"):
            pins += list(blocks("{" + body + "}", 0))
        else:
            pins.append((header, body))
    for header, body in pins:
        pin = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", header)
        if not pin:
            continue
        name = pin.group(1)
        for attribute in CAPACITANCES:
            value = re.search(rf"^\s*{attribute}\s*:\s*([-\d.e]+)\s*;", body, re.M)
            if value:
                arcs[(name, attribute)] = ([], [float(value.group(1))])
            value = re.search(rf"^\s*{attribute}_range\s*\(([^)]*)\)\s*;", body, re.M)
            if value:
                arcs[(name, attribute + "_range")] = ([], numbers(value.group(1)))
        seen = {}
        pin_body = "{" + body + "}"
        for group, timing in blocks(pin_body, 0):
            if not group.startswith("timing"):
                continue
            keys = []
            for attribute in ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"):
                value = re.search(rf"^\s*{attribute}\s*:\s*\"?([^\";]*)\"?\s*;", timing, re.M)
                keys.append(value.group(1).strip() if value else "")
            key = " ".join(value for value in keys if value)
            seen[key] = seen.get(key, 0) + 1
            if seen[key] > 1:
                key += f" #{seen[key]}"
            for table, table_body in blocks("{" + timing + "}", 0):
                match = re.match(r"(\w+)\s*\(\s*(\w+)\s*\)", table)
                if not match or match.group(1) not in TABLES:
                    continue
                indices = templates.get(match.group(2), [])
                own = [numbers(index) for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", table_body)]
                values = numbers(" ".join(re.findall(r"values\s*\((.*?)\)\s*;", table_body, re.S)))
                arcs[(name, f"{key} {match.group(1)}")] = (own or indices, values)
    return cells[0][0], arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.0, help="largest change that counts as none")
    parser.add_argument("--allow", nargs="*", default=[], help="pins whose arcs may move by any amount")
    parser.add_argument("--unbounded", action="store_true",
                        help="every arc may move by any amount (two base-layer releases); the table lists them")
    parser.add_argument("--cells", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="names of the two models' cells, where a derivative's differs")
    args = parser.parse_args()
    (before_cell, before), (after_cell, after) = read_model(args.before), read_model(args.after)
    if not before or not after:
        sys.exit("liberty_diff: no arc read")
    faults, moved, resized = [], [], []
    if [before_cell, after_cell] != (args.cells or [before_cell, before_cell]):
        faults.append(f"cells {before_cell} and {after_cell}, expected "
                      f"{' and '.join(args.cells) if args.cells else 'the same name'}")
    elif args.cells:
        print(f"liberty_diff: cell {before_cell} of the first model paired with {after_cell} of the second")
    for pin in sorted({key[0] for key in before} ^ {key[0] for key in after}):
        faults.append(f"pin {pin}: only in the {'second' if pin not in {key[0] for key in before} else 'first'} model")
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            # Without a bound, an arc that a new layout adds or drops (a scan input whose first register is now
            # clocked by the other clock) is listed. A pin in one model only is always a fault.
            entry = f"{key[0]} {key[1]}: only in the {'second' if key not in before else 'first'} model"
            (resized if args.unbounded else faults).append(entry)
            continue
        (index_before, values_before), (index_after, values_after) = before[key], after[key]
        if len(values_before) != len(values_after):
            # A new layout may get a table of another size from the model writer.
            entry = f"{key[0]} {key[1]}: {len(values_before)} values against {len(values_after)}"
            (resized if args.unbounded else faults).append(entry)
            continue
        change = max((abs(a - b) for a, b in zip(values_before, values_after)), default=0.0)
        index_change = max((abs(a - b) for first, second in zip(index_before, index_after)
                            for a, b in zip(first, second)), default=0.0)
        if change > args.tolerance or index_change > args.tolerance:
            moved.append((change, index_change, key))
    allowed = (lambda pin: True) if args.unbounded else (lambda pin: pin in args.allow)
    over = [entry for entry in moved if not allowed(entry[2][0])]
    print(f"liberty_diff: {len(before)} arcs and capacitances compared, {len(moved)} moved by more than "
          f"{args.tolerance}, {len(moved) - len(over)} of them on "
          f"{'any pin' if args.unbounded else ' '.join(args.allow) or 'no pin'} as allowed, "
          f"{len(resized)} arcs in one model only or with tables of another size, listed without a bound, "
          f"{len(faults)} faults")
    for change, index_change, (pin, arc) in sorted(moved, reverse=True):
        mark = "moved" if args.unbounded else "allowed" if allowed(pin) else "FAIL"
        print(f"  {mark} {pin} {arc}: values up to {change:.2f}, indices up to {index_change:.2f}")
    for entry in resized:
        print(f"  changed {entry}")
    for fault in faults[:20]:
        print(f"  FAIL {fault}")
    sys.exit(1 if over or faults else 0)


if __name__ == "__main__":
    main()
