#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

CHECK = """read_lef {tech}
read_lef {abstract}
read_def {def_file}
drt::check_drc -output_file {report}
"""


def markers(report):
    kinds = Counter()
    for line in open(report):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif "on Layer" in line:
            kinds["%s on %s" % (kind, line.rsplit(" ", 1)[1].strip())] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description="OpenROAD's DRC check of a routed DEF with its gcell grid moved, "
                                                 "which moves the windows that the check works in.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--shifts", nargs="+", default=["0,0", "100,0", "0,100", "285,285"],
                        help="x,y offsets of the grid origin in DEF units")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    text = open(args.def_file).read()
    grids = re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;$", text, re.M)
    if sorted(axis for axis, *_ in grids) != ["X", "Y"]:
        sys.exit("top_drc_windows: %s: expected one GCELLGRID line for X and one for Y" % args.def_file)
    status = 0
    with tempfile.TemporaryDirectory() as work:
        for shift in args.shifts:
            dx, dy = (int(value) for value in shift.split(","))
            moved = text
            for axis, origin, count, step in grids:
                offset = dx if axis == "X" else dy
                moved = moved.replace("GCELLGRID %s %s DO %s STEP %s ;" % (axis, origin, count, step),
                                      "GCELLGRID %s %d DO %s STEP %s ;" % (axis, int(origin) + offset, count, step))
            def_file = os.path.join(work, "moved.def")
            report = os.path.join(work, "drc.rpt")
            script = os.path.join(work, "check.tcl")
            open(def_file, "w").write(moved)
            open(script, "w").write(CHECK.format(tech=args.tech_lef, abstract=args.abstract, def_file=def_file,
                                                 report=report))
            if os.path.exists(report):
                os.remove(report)
            run = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", script],
                                 capture_output=True, text=True)
            if run.returncode != 0 or not os.path.exists(report):
                print("WINDOWS grid moved by %d, %d: the check did not run (exit %d)" % (dx, dy, run.returncode))
                status = 1
                continue
            kinds = markers(report)
            print("WINDOWS grid moved by %d, %d: %d markers%s" % (dx, dy, sum(kinds.values()),
                  "".join(", %d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
    sys.exit(status)


if __name__ == "__main__":
    main()
