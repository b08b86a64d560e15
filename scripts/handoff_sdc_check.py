#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from handoff_name import compare


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--source", help="the SDC as written, which a derivative's must equal apart from "
                                         "current_design (--top)")
    args = parser.parse_args()

    for path in [args.sdc, args.netlist, args.spef, *args.libs]:
        if not Path(path).is_file():
            sys.exit(f"FAIL {args.sdc}: {path} not found")
    script = Path(__file__).resolve().parent.parent / "flow" / "handoff_sdc_read.tcl"
    environment = {
        "HANDOFF_SDC": args.sdc, "HANDOFF_NETLIST": args.netlist, "HANDOFF_SPEF": args.spef,
        "HANDOFF_TOP": args.top, "HANDOFF_LIBS": " ".join(args.libs),
    }
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True, env={**os.environ, **environment}, timeout=1800)
    output = run.stdout
    Path(args.log).write_text(output)

    problems = []
    if run.returncode:
        problems.append(f"sta exited with {run.returncode}")
    lines = output.splitlines()
    for marker in ("SDC READ BEGIN", "SDC READ END", "SDC DONE"):
        if marker not in lines:
            problems.append(f"no line '{marker}' in the log")
    if not problems:
        # The kit's own Liberty warnings come before the SDC and are not its concern.
        begin, end = lines.index("SDC READ BEGIN"), lines.index("SDC READ END")
        problems += [f"while reading: {line}" for line in lines[begin + 1:end] if line.strip()]
        problems += [f"after reading: {line}" for line in lines[end + 1:] if re.search(r"warning|error", line, re.I)]
        clocks = [line for line in lines if line.startswith("SDC CLOCKS ")]
        if not clocks or int(clocks[0].split()[2]) < 1:
            problems.append("no clock defined")
        if not any(re.search(r"\(\s*(MET|VIOLATED)\s*\)|\bMET\b|\bVIOLATED\b", line) for line in lines):
            problems.append("no timed endpoint after reading")

    # A derivative's SDC differs from the one written only in current_design.
    if args.source:
        old, renamed, differences = compare("sdc", args.source, args.sdc, args.top)
        print(f"{args.sdc} {'DIFFERS FROM' if differences else 'equals'} {args.source} apart from current_design "
              f"({old} there, renamed in {renamed} lines)")
        problems += differences

    if problems:
        print(f"FAIL {args.sdc}")
        for problem in problems:
            print(f"  {problem}")
        sys.exit(1)
    print(f"PASS {args.sdc}: read with no warning, {clocks[0].split()[2]} clocks")


if __name__ == "__main__":
    main()
