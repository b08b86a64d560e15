#!/usr/bin/env python3
import argparse
import difflib
import json
import os
import sys

import grade

CLOCKS = ("core_clk", "ctl_clk")


def fail(message):
    sys.exit(f"grade_design: {message}")


def clock_periods(grade_name):
    try:
        periods = grade.periods(grade_name)
    except grade.GradeError as error:
        fail(str(error))
    return {clock: periods[clock] / 1000.0 for clock in CLOCKS}


def main():
    parser = argparse.ArgumentParser(description="Write the design file of a speed grade or derivative: the base "
                                                 "design file with the grade's clock periods from "
                                                 "constraints/grade.tcl and, for a derivative, its own flow "
                                                 "configuration, sources, defines and macros, and nothing else changed.")
    parser.add_argument("base", help="design file of the 850mhz grade")
    parser.add_argument("--grade", required=True, choices=grade.GRADES)
    parser.add_argument("--flow-config", help="flow configuration of a derivative, in place of the base file's")
    parser.add_argument("--source", action="append", default=[], metavar="OLD=NEW",
                        help="a derivative's RTL file NEW in place of the base file's OLD, at the same place in the "
                             "list (the same module with other contents)")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define that the derivative's RTL reads")
    parser.add_argument("--macros", nargs="+", help="the derivative's SRAM macros, in place of the base file's")
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out", help="write the grade's design file here")
    output.add_argument("--check", help="fail where this committed file differs from what would be written")
    args = parser.parse_args()

    try:
        with open(args.base) as handle:
            text = handle.read()
        design = json.loads(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.base} ({error})")
    if json.dumps(design, indent=2) != text:
        fail(f"{args.base} is not in the layout that this script writes (json.dumps, indent 2)")

    # BASE CLOCKS
    # The base file must hold the 850mhz grade's clocks, so that both files follow the grade script.
    clocks = {clock["port"]: clock for clock in design.get("clocks") or []}
    if sorted(clocks) != sorted(CLOCKS):
        fail(f"{args.base} has the clocks {sorted(clocks)}, not {list(CLOCKS)}")
    for name, period in clock_periods("850mhz").items():
        for key in ("period_ns", "target_ns"):
            if clocks[name][key] != period:
                fail(f"{args.base}: {name} {key} is {clocks[name][key]}, the 850mhz grade gives {period}")

    # GRADE CLOCKS
    for name, period in clock_periods(args.grade).items():
        clocks[name]["period_ns"] = period
        clocks[name]["target_ns"] = period
    if args.flow_config:
        if not os.path.isfile(args.flow_config):
            fail(f"no flow configuration {args.flow_config}")
        design["flow"]["config"] = args.flow_config

    # DERIVATIVE SOURCES
    # A replaced file must be in the base list and the new one must exist; every define is NAME=VALUE.
    for pair in args.source:
        old, _, new = pair.partition("=")
        if not new or old not in design["files"]:
            fail(f"--source {pair}: {old} is not a file of {args.base}" if new else f"--source {pair} is not OLD=NEW")
        if not os.path.isfile(new):
            fail(f"--source {pair}: no file {new}")
        design["files"][design["files"].index(old)] = new
    if args.define:
        if design.get("defines"):
            fail(f"{args.base} has defines already")
        defines = {}
        for pair in args.define:
            name, _, value = pair.partition("=")
            if not name.isidentifier() or not value:
                fail(f"--define {pair} is not NAME=VALUE")
            defines[name] = value
        design["defines"] = defines
    if args.macros:
        design["macros"] = args.macros
    result = json.dumps(design, indent=2)

    if args.out:
        with open(args.out + ".tmp", "w") as handle:
            handle.write(result)
        os.replace(args.out + ".tmp", args.out)
        print(f"grade_design: wrote {args.out}")
        return
    what = " ".join([args.grade] + ([f"with {args.flow_config}"] if args.flow_config else [])
                    + [f"--source {pair}" for pair in args.source] + [f"--define {pair}" for pair in args.define]
                    + ([f"--macros {' '.join(args.macros)}"] if args.macros else []))
    try:
        with open(args.check) as handle:
            committed = handle.read()
    except OSError as error:
        fail(f"cannot read {args.check} ({error})")
    if committed != result:
        sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), result.splitlines(True),
                                                   args.check, "written by scripts/grade_design.py"))
        print()
        fail(f"{args.check} differs from what the generator writes from {args.base} for {what}")
    print(f"grade_design: {args.check} is what the generator writes from {args.base} for {what}")


if __name__ == "__main__":
    main()
