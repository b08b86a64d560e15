#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    engine = re.fullmatch(r"g_engine\[(\d+)\]", parts[0])
    if engine:
        if parts[1] == "u_engine":
            return f"engine {engine.group(1)}"
        if parts[1] == "u_iso":
            return "clamps"
        return f"g_engine[{engine.group(1)}] other"
    if parts[0] in ("u_init_gate", "u_rate_ctrl_gate"):
        return "root clock gates"
    return parts[0].removeprefix("u_")


def read_cells(path, top):
    cells = []
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                in_top = re.match(r"module\s+\\?(\S+?)\s*[(;#]", stripped + " ;").group(1) == top
                continue
            if stripped.startswith("endmodule"):
                in_top = False
                continue
            if not in_top:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.append((match.group(1), match.group(2).lstrip("\\").strip()))
    return cells


def vt_of(cell):
    for suffix, vt in VT_SUFFIX.items():
        if cell.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by unit and threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cabac_enc")
    parser.add_argument("--max-slvt-pct", type=float, help="fail if SLVT cells exceed this share of all cells")
    args = parser.parse_args()

    cells = read_cells(args.netlist, args.top)
    if not cells:
        sys.exit(f"{args.netlist}: no cell instances found in module {args.top}")

    by_unit = defaultdict(Counter)
    macros = Counter()
    for cell, name in cells:
        vt = vt_of(cell)
        if vt is None:
            macros[cell] += 1
            continue
        if PHYSICAL_ONLY.match(cell):
            continue
        unit = unit_of(name)
        by_unit[unit][vt] += 1
        by_unit[unit]["cells"] += 1
        if re.match(r"DFF|SDF", cell):
            by_unit[unit]["registers"] += 1

    columns = ["cells", "registers", "LVT", "RVT", "SLVT"]
    print(f"{'unit':<22}" + "".join(f"{column:>10}" for column in columns))
    total = Counter()
    for unit in sorted(by_unit, key=lambda name: (not name.startswith("engine"), name)):
        counts = by_unit[unit]
        total.update(counts)
        print(f"{unit:<22}" + "".join(f"{counts[column]:>10}" for column in columns))
    print(f"{'total':<22}" + "".join(f"{total[column]:>10}" for column in columns))
    for macro, count in sorted(macros.items()):
        print(f"macro {macro}: {count}")

    slvt_pct = 100.0 * total["SLVT"] / total["cells"]
    print(f"SLVT share: {slvt_pct:.1f}% of {total['cells']} cells")
    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        sys.exit(f"SLVT share {slvt_pct:.1f}% exceeds {args.max_slvt_pct}%")


if __name__ == "__main__":
    main()
