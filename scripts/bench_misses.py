#!/usr/bin/env python3
"""Holds the testbench's run logs of a run that must fail to the misses it expects: every log has at least one
ERROR line, and every ERROR line matches the expected pattern."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="searched for the runs' logs")
    parser.add_argument("--logs", default="run.*.log", help="file pattern of the run logs")
    parser.add_argument("--expect", required=True, help="pattern that every ERROR line must match")
    parser.add_argument("--min-logs", type=int, default=1)
    args = parser.parse_args()

    logs = sorted(Path(args.folder).rglob(args.logs))
    if len(logs) < args.min_logs:
        print(f"MISSES FAIL: {len(logs)} logs in {args.folder}, at least {args.min_logs} expected")
        return 1
    expected = re.compile(args.expect)
    faults, kinds = [], Counter()
    for log in logs:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("ERROR")]
        if not errors:
            faults.append(f"{log.relative_to(args.folder)}: no ERROR line")
        for line in errors:
            if expected.search(line):
                kinds[re.sub(r"^ERROR cycle \d+ \([\d.]+ ns\): ", "", line)] += 1
            else:
                faults.append(f"{log.relative_to(args.folder)}: {line}")
    for kind, count in kinds.most_common():
        print(f"{count:6d}  {kind}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    total = sum(kinds.values())
    print(f"MISSES {'FAIL' if faults else 'PASS'}: {len(logs)} logs, {total} expected misses, "
          f"{len(faults)} other faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
