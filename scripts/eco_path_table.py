#!/usr/bin/env python3
"""Setup at SS and hold at FF into each register that an ECO feeds, before and after it."""
import argparse
import csv
import sys


def read(stem, corner, column):
    path = f"{stem}.{corner}.csv"
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        return {row["register"]: (float(row[column]), row[column.replace("_ps", "_startpoint")]) for row in rows}
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"eco_path_table: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="stem of the start database's reports")
    parser.add_argument("--after", required=True, help="stem of the ECO database's reports")
    args = parser.parse_args()
    tables = {(side, check): read(stem, corner, f"{check}_ps") for side, stem in (("before", args.before),
              ("after", args.after)) for check, corner in (("setup", "slow"), ("hold", "fast"))}
    registers = sorted(tables[("before", "setup")])
    if not registers or any(sorted(table) != registers for table in tables.values()):
        sys.exit("eco_path_table: the reports name different registers")
    print(f"{'register':42s} {'setup SS before':>15s} {'after':>8s} {'hold FF before':>15s} {'after':>8s}  startpoint after (setup)")
    for register in registers:
        print(f"{register:42s} {tables[('before', 'setup')][register][0]:15.1f} {tables[('after', 'setup')][register][0]:8.1f} "
              f"{tables[('before', 'hold')][register][0]:15.1f} {tables[('after', 'hold')][register][0]:8.1f}  "
              f"{tables[('after', 'setup')][register][1]}")
    worst = {key: min(value[0] for value in table.values()) for key, table in tables.items()}
    print(f"worst setup at SS {worst[('before', 'setup')]:.1f} ps before, {worst[('after', 'setup')]:.1f} ps after; "
          f"worst hold at FF {worst[('before', 'hold')]:.1f} ps before, {worst[('after', 'hold')]:.1f} ps after")
    if worst[("after", "setup")] < 0 or worst[("after", "hold")] < 0:
        sys.exit("eco_path_table: a path through the change fails")


if __name__ == "__main__":
    main()
