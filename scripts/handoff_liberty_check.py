#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from handoff_name import compare

KINDS = ("setup", "hold", "late", "early")

# A model figure is optimistic where it asks less of the top than the flat timing. Setup and hold figures are
# required times at the input, so a later latest time (setup) or an earlier earliest time (hold) is optimistic.
# Output figures are arrivals, so an earlier late arrival or a later early arrival is.
OPTIMISTIC_SIGN = {"setup": 1, "hold": -1, "late": -1, "early": 1}


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "arrival":
            continue
        if fields[0] not in KINDS or len(fields) < 4:
            sys.exit(f"FAIL: cannot parse {path} line {number}: {line}")
        figures[(fields[0], fields[1])] = (float(fields[2]), fields[4] == "1" if len(fields) > 4 else False)
    if not figures:
        sys.exit(f"FAIL: no figure in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="figures of the flat timing")
    parser.add_argument("--model", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--optimistic", type=float, required=True, help="largest optimistic difference, ps")
    parser.add_argument("--pessimistic", type=float, required=True, help="largest pessimistic difference, ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", help="cell of a derivative's model, which must equal --source apart from that name")
    parser.add_argument("--source", help="the model as written, under the database's cell name")
    args = parser.parse_args()
    if args.name and not args.source:
        sys.exit("FAIL: --name needs --source")

    for path in [args.flat, args.model, args.wrapper, args.constraints, *args.cell_libs]:
        if not Path(path).is_file():
            sys.exit(f"FAIL: {path} not found")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    figures = work / "wrapper.tsv"
    figures.unlink(missing_ok=True)
    top = re.match(r"module (\w+) ", Path(args.wrapper).read_text())
    if not top:
        sys.exit(f"FAIL: no module in {args.wrapper}")
    script = Path(__file__).resolve().parent.parent / "flow" / "handoff_timing_wrapper.tcl"
    environment = {
        "HANDOFF_CELL_LIBS": " ".join(args.cell_libs), "HANDOFF_MODEL": args.model, "HANDOFF_WRAPPER": args.wrapper,
        "HANDOFF_TOP": top.group(1), "HANDOFF_WRAPPER_CONSTRAINTS": args.constraints,
        "HANDOFF_FIGURES": str(figures),
    }
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True, env={**os.environ, **environment}, timeout=1800)
    (work / "wrapper.log").write_text(run.stdout)
    problems = []
    if run.returncode:
        problems.append(f"sta exited with {run.returncode}")
    problems += [line for line in run.stdout.splitlines() if re.search(r"warning|error", line, re.I)]
    if problems or not figures.is_file():
        print(f"FAIL {args.model}: the wrapper was not timed")
        for problem in problems or ["no figures written"]:
            print(f"  {problem}")
        sys.exit(1)

    flat = read_figures(args.flat)
    model = read_figures(figures)
    missing = sorted(set(flat) - set(model))
    extra = sorted(set(model) - set(flat))

    # Each difference is signed so that a positive one is optimistic.
    groups = defaultdict(list)
    for key in set(flat) & set(model):
        kind, port = key
        difference = (model[key][0] - flat[key][0]) * OPTIMISTIC_SIGN[kind]
        groups[(kind, re.sub(r"\[\d+\]$", "", port))].append((difference, port, flat[key][1]))

    print(f"Model {args.model} against the flat timing {args.flat}, tolerance {args.optimistic:g} ps optimistic, "
          f"{args.pessimistic:g} ps pessimistic")

    # A derivative's model differs from the one written only in its cell's name, and its library is named
    # as its file.
    renaming = []
    if args.name:
        old, renamed, renaming = compare("liberty", args.source, args.model, args.name)
        library = re.search(r"^library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", Path(args.model).read_text(), re.M)
        if not library or library.group(1) != Path(args.model).stem:
            renaming.append(f"library {library.group(1) if library else 'not found'}, expected {Path(args.model).stem}")
        print(f"Library {library.group(1) if library else 'not found'}: the model "
              f"{'DIFFERS FROM' if renaming else 'equals'} {args.source} apart from the cell's name ({old} there, "
              f"renamed {args.name} in {renamed} lines)")

    print(f"{'figure':7s} {'group':16s} {'ports':>5s} {'optimistic ps':>14s}  {'port':16s} "
          f"{'pessimistic ps':>15s}  port")
    worst = {"optimistic": (0.0, ""), "pessimistic": (0.0, "")}
    over = []
    for (kind, group), entries in sorted(groups.items()):
        high, high_port, _ = max(entries)
        low, low_port, _ = min(entries)
        mark = " SRAM" if any(entry[2] for entry in entries) else ""
        print(f"{kind:7s} {group:16s} {len(entries):5d} {max(high, 0):14.2f}  {high_port if high > 0 else '-':16s} "
              f"{max(-low, 0):15.2f}  {low_port if low < 0 else '-'}{mark}")
        if high > worst["optimistic"][0]:
            worst["optimistic"] = (high, f"{kind} of {high_port}")
        if -low > worst["pessimistic"][0]:
            worst["pessimistic"] = (-low, f"{kind} of {low_port}")
        for difference, port, _ in entries:
            if difference > args.optimistic or -difference > args.pessimistic:
                over.append((kind, port, difference))
    print(f"Worst optimistic {worst['optimistic'][0]:.2f} ps ({worst['optimistic'][1] or 'none'}), worst pessimistic "
          f"{worst['pessimistic'][0]:.2f} ps ({worst['pessimistic'][1] or 'none'}), {len(over)} figures over the "
          f"tolerance, {len(missing)} only in the flat timing, {len(extra)} only in the model")

    if over or missing or extra or renaming:
        print(f"FAIL {args.model}")
        for fault in renaming:
            print(f"  {fault}")
        for kind, port, difference in sorted(over, key=lambda entry: -abs(entry[2])):
            side = "optimistic" if difference > 0 else "pessimistic"
            print(f"  {kind} of {port}: {abs(difference):.2f} ps {side}")
        for kind, port in missing:
            print(f"  {kind} of {port}: no figure in the model")
        for kind, port in extra:
            print(f"  {kind} of {port}: no figure in the flat timing")
        sys.exit(1)
    print(f"PASS {args.model}")


if __name__ == "__main__":
    main()
