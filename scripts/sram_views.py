#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The kit's views charge placeholder energy on every pin and a leakage figure.
# Sign-off adds the specification's macro power on top of what Liberty reports,
# so the copies carry no power groups and the macros count exactly once.

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x64"]
POWER_GROUP = re.compile(r"^\s*(internal_power|leakage_power)\s*\(")
POWER_ATTRIBUTE = re.compile(r"^\s*cell_leakage_power\s*:")
PIN = re.compile(r"^\s*(pin|bus)\s*\(")


def strip_power(lines):
    kept = []
    depth = 0
    for number, line in enumerate(lines, 1):
        if depth:
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise ValueError(f"line {number}: unbalanced braces inside a power group")
            continue
        if POWER_GROUP.match(line):
            depth = line.count("{") - line.count("}")
            if depth <= 0:
                raise ValueError(f"line {number}: power group does not open a block")
            continue
        if POWER_ATTRIBUTE.match(line):
            continue
        kept.append(line)
    if depth:
        raise ValueError("file ends inside a power group")
    return kept


def check(name, original, stripped):
    text = "".join(stripped)
    if text.count("{") != text.count("}"):
        raise ValueError(f"{name}: braces do not balance after stripping")
    if re.search(r"internal_power\s*\(|(?<!\w)leakage_power\s*\(|(?<!\w)cell_leakage_power", text):
        raise ValueError(f"{name}: power data left in the copy")
    pins_before = sum(1 for line in original if PIN.match(line))
    pins_after = sum(1 for line in stripped if PIN.match(line))
    if pins_before == 0 or pins_before != pins_after:
        raise ValueError(f"{name}: {pins_before} pins in the kit view, {pins_after} in the copy")


def main():
    parser = argparse.ArgumentParser(description="Write run-time copies of the SRAM views without their power data.")
    default_kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    parser.add_argument("--kit", default=default_kit, help="folder of the kit's SRAM Liberty views")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in MACROS:
        source = os.path.join(args.kit, f"{name}.lib")
        with open(source) as handle:
            original = handle.readlines()
        stripped = strip_power(original)
        check(name, original, stripped)
        target = os.path.join(args.out, f"{name}.lib")
        with open(target + ".tmp", "w") as handle:
            handle.write(f"/* {name} from {source}, power groups removed by scripts/sram_views.py */\n")
            handle.writelines(stripped)
        os.replace(target + ".tmp", target)
        print(f"{target}: {len(original) - len(stripped)} lines of power data removed")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"sram_views: {error}")
