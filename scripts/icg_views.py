#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# The kit's clock gates pass CLK to GCLK only "when (ENA) + (!ENA * SE)". OpenSTA then propagates no
# clock edge through a gate whose SE is held at 1 (every gate in scan shift), and the registers behind it
# go untimed. The copies drop that condition on the gates' clock arcs alone.
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r"^\s*cell\s*\(\s*(\w+)\s*\)")


def strip_conditions(lines):
    kept = []
    cell = None
    removed = 0
    for line in lines:
        match = CELL.match(line)
        if match:
            cell = match.group(1)
        if cell and cell.startswith("ICG") and CONDITION.match(line):
            removed += 1
            continue
        kept.append(line)
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description="Write run-time copies of the kit's sequential views whose "
                                                 "clock gates pass the clock unconditionally.")
    default_kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    parser.add_argument("--kit", default=default_kit)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_SEQ_*VT_[FS][FS]_nldm_*.lib")))
    if not sources:
        sys.exit("icg_views: no sequential view in %s" % args.kit)
    os.makedirs(args.out, exist_ok=True)
    for source in sources:
        with open(source) as handle:
            lines = handle.readlines()
        gates = sum(1 for line in lines if CELL.match(line) and CELL.match(line).group(1).startswith("ICG"))
        kept, removed = strip_conditions(lines)
        if gates == 0 or removed != 4 * gates:
            sys.exit("icg_views: %s has %d clock gates and %d conditions removed, 4 a gate expected"
                     % (source, gates, removed))
        target = os.path.join(args.out, os.path.basename(source))
        with open(target + ".tmp", "w") as handle:
            handle.writelines(kept)
        os.replace(target + ".tmp", target)
        print("icg_views: %s, %d clock gates, %d conditions removed" % (target, gates, removed))


if __name__ == "__main__":
    main()
