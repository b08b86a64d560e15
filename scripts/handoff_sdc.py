#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import grade

DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay "
    r"-reference_pin \[get_pins \{[^}]+\}\] (\[get_ports \{[^}]+\}\])$")
CASE = re.compile(r"^set_case_analysis (\S+) \[(get_ports|get_pins) (?:\{([^}]+)\}|([^\s\]]+))\]$")

SECTIONS = [
    ("CLOCKS", ("create_clock", "set_clock_uncertainty", "set_propagated_clock")),
    ("MODE", ("set_case_analysis",)),
    ("ON-CHIP VARIATION", ("set_timing_derate",)),
    ("DRIVERS AND LOADS", ("set_driving_cell", "set_load")),
    ("PORT DELAYS", ("set_input_delay", "set_output_delay")),
]


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "arrival":
            arrivals[fields[1]] = float(fields[2])
    if not arrivals:
        fail(f"no clock arrival in {path}")
    return arrivals


def case_comments(committed):
    """Comment block above each set_case_analysis of the mode's own SDC, with its object pattern."""
    found = []
    block = []
    for line in Path(committed).read_text().splitlines():
        text = line.strip()
        if text.startswith("#"):
            block.append(text)
            continue
        match = CASE.match(text)
        if match:
            pattern = re.escape(match.group(3) or match.group(4)).replace(r"\*", ".*")
            found.append((match.group(1), re.compile(pattern + "$"), [c for c in block if c != "#" and not c.isupper()]))
        block = []
    return found


def committed_periods(committed, grade_name):
    """Clock periods in ps of the mode's own SDC: the grade's where it sources the grade script, else its own."""
    text = Path(committed).read_text()
    if grade.sources_grade(text):
        try:
            return grade.periods(grade_name)
        except grade.GradeError as error:
            fail(str(error))
    periods = {}
    for match in re.finditer(r"^set (\w+)_period (\d+(?:\.\d+)?)$", text, re.M):
        periods[match.group(1) + "_clk"] = float(match.group(2))
    if not periods:
        fail(f"{committed} neither sources the grade script nor sets its periods")
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--grade", required=True, choices=grade.GRADES)
    parser.add_argument("--effective", required=True, help="write_sdc of the slow session")
    parser.add_argument("--slow", required=True, help="arrivals of the slow session")
    parser.add_argument("--fast", required=True, help="arrivals of the fast session")
    parser.add_argument("--committed", required=True, help="the mode's own SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model-out", required=True, help="the same without drivers, for the timing model")
    args = parser.parse_args()

    slow = read_arrivals(args.slow)
    fast = read_arrivals(args.fast)
    if set(slow) != set(fast):
        fail(f"clocks differ between corners: {sorted(slow)} and {sorted(fast)}")
    periods = committed_periods(args.committed, args.grade)
    cases = case_comments(args.committed)

    grouped = {title: [] for title, _ in SECTIONS}
    delays = 0
    for line in Path(args.effective).read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        command = line.split()[0]
        title = next((t for t, commands in SECTIONS if command in commands), None)
        if title is None:
            fail(f"unexpected line in {args.effective}: {line}")

        if command == "create_clock":
            match = re.match(r"create_clock -name (\w+) -period ([\d.]+) ", line)
            if not match or match.group(1) not in periods:
                fail(f"clock not in {args.committed}: {line}")
            # The period doubles as a check of the time unit.
            if abs(float(match.group(2)) - periods[match.group(1)]) > 1e-3:
                fail(f"period of {match.group(1)} is {match.group(2)}, the constraints give {periods[match.group(1)]}")

        if command in ("set_input_delay", "set_output_delay"):
            match = DELAY.match(line)
            if not match:
                fail(f"port delay without a reference pin or in an unknown form: {line}")
            command, budget, clock, side, ports = match.groups()
            arrival = slow[clock] if side == "max" else fast[clock]
            number = float(budget) + arrival if command == "set_input_delay" else float(budget) - arrival
            line = f"{command} {number:.2f} -clock [get_clocks {{{clock}}}] -{side} -add_delay {ports}"
            delays += 1

        if command == "set_case_analysis":
            match = CASE.match(line)
            known = [c for c in cases if match and c[0] == match.group(1) and c[1].match(match.group(3) or match.group(4))]
            if not known:
                fail(f"case analysis not in {args.committed}: {line}")
            for comment in known[0][2]:
                if comment not in grouped[title]:
                    grouped[title].append(comment)

        grouped[title].append(line)

    if not delays:
        fail(f"no port delay in {args.effective}")

    source = Path(args.committed).name
    head = [
        f"# Generated by scripts/handoff_sdc.py from constraints/{source} on the routed layout. Do not edit.",
        f"# Speed grade {args.grade}, mode {args.mode}, clock periods "
        + " and ".join(f"{clock} {periods[clock]:g} ps" for clock in sorted(periods)) + ".",
        "# Port delays count from the clock edge at the block's clock port. A maximum input delay is the budget",
        "# plus the mean clock arrival at the registers at the slow corner, a minimum one that arrival at the",
        "# fast corner. Output delays subtract the same arrivals. Mean arrivals in ps (slow, fast):",
    ]
    head += [f"#   {clock} {slow[clock]:.2f} {fast[clock]:.2f}" for clock in sorted(slow)]
    body = ["current_design cabac_enc"]
    for title, _ in SECTIONS:
        if grouped[title]:
            body += ["", f"# {title}"] + grouped[title]

    Path(args.out).write_text("\n".join(head + [""] + body) + "\n")
    model = [line for line in body if not line.startswith("set_driving_cell")]
    Path(args.model_out).write_text("\n".join([head[0], "# Without drivers, for the timing model.", ""] + model) + "\n")


if __name__ == "__main__":
    main()
