#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.rate import RateController, Settings  # noqa: E402

MAX_BITS = (1 << 24) - 1


def row(complexity, bits, refresh_bits=0, extras=()):
    return ("row", complexity, bits, refresh_bits, tuple(extras))


# Row bits that take stream 3 from 2^23 - 1 through the bands of the buffer term (B = T = 2^23) down to 0.
DRAIN_LEVELS = (7000000, 6000000, 5000000, 3000000, 1500000, 500000, 0)
DRAIN_BITS = [level - previous + (1 << 23) for previous, level in zip(((1 << 23) - 1,) + DRAIN_LEVELS, DRAIN_LEVELS)]


# STREAM PLANS
# Stream 0 lands exactly on the limit and then pushes past it. Stream 1 saturates with B far below V, falls
# from the limit and is restarted. Stream 2 reaches the limit through saturated extra bits in two-row frames,
# so its QPs also take the previous-frame correction and the refresh offset. Stream 3 saturates and then
# drains to 0 through every band of the buffer term. Streams 0 and 2 send each complexity ahead of the
# previous row end, so the row end issues the QP itself; streams 1 and 3 send it after the row end.
PLANS = [
    (Settings(0, MAX_BITS, 34, 20 | 10 << 8 | 24 << 16, 0), True,
     [row(1000, MAX_BITS)] * 4 + [row(1000, 3), row(1000, 1), row(1000, 0)]),
    (Settings(1 << 16, 1 << 20, 34, 30 | 0 << 8 | 51 << 16, 0), False,
     [row(4000, MAX_BITS)] * 6 + [row(4000, 0), row(4000, 0), ("restart",), row(5000, 5000), row(6000, 70000)]),
    (Settings(1000, MAX_BITS, 2, 26 | 0 << 8 | 51 << 16, 4000), True,
     [row(3000, MAX_BITS, 100, (MAX_BITS, MAX_BITS)), row(9000, MAX_BITS, 50000, (MAX_BITS, MAX_BITS)),
      row(2000, MAX_BITS, 3000, (5000,)), row(40000, 200, 9000), row(700, 0, 0), row(12000, 0, 600000),
      row(3000, 0, 20)]),
    (Settings(1 << 23, 1 << 23, 3, 32 | 12 << 8 | 45 << 16, 0), False,
     [row(20000, MAX_BITS, 0, (MAX_BITS,))] * 4 + [row(20000, 0)] * 7 + [row(20000, bits) for bits in DRAIN_BITS]),
]


# Actions of one stream, grouped by step. Row numbers count from 0 again after a restart.
def stream_groups(stream, settings, ahead, steps):
    numbered = []
    count = 0
    for step in steps:
        if step[0] == "restart":
            assert not ahead
            count = 0
            numbered.append((None, step))
        else:
            numbered.append((count % settings.rows, step))
            count += 1
    groups = []
    for index, (number, step) in enumerate(numbered):
        if number is None:
            groups.append([("R", stream)])
            continue
        _, complexity, bits, refresh_bits, extras = step
        group = []
        if not ahead or index == 0:
            group.append(("C", stream, number, complexity))
        if ahead and index + 1 < len(numbered):
            next_number, next_step = numbered[index + 1]
            group.append(("C", stream, next_number, next_step[1]))
        group += [("X", stream, extra) for extra in extras]
        group.append(("B", stream, number, bits, refresh_bits))
        groups.append(group)
    return groups


# One line an action, in the order the testbench plays them, with the streams taking turns step by step.
# A QP field is 1 and the word when the model issues a QP at that action, else 0 and 00000.
def plan_lines():
    controller = RateController()
    lines = []
    streams = []
    for stream, (settings, ahead, steps) in enumerate(PLANS):
        controller.write_settings(stream, settings)
        lines.append("S %d %d %d %d %d %d" % (stream, *settings.registers()))
        streams.append(stream_groups(stream, settings, ahead, steps))
    actions = []
    for index in range(max(len(groups) for groups in streams)):
        for groups in streams:
            if index < len(groups):
                actions += groups[index]
    for action in actions:
        kind, stream = action[:2]
        issued = len(controller.results[stream])
        if kind == "C":
            controller.complexity(stream, action[2], action[3])
        elif kind == "X":
            controller.extra_bits(stream, action[2])
        elif kind == "B":
            controller.overflow[stream] = False
            controller.row_bits(stream, *action[2:])
        else:
            controller.restart(stream)
        qp = "1 %05x" % controller.results[stream][-1] if len(controller.results[stream]) > issued else "0 00000"
        levels = " ".join(str(state.v) for state in controller.streams)
        if kind == "C":
            lines.append("C %d %d %d %s" % (*action[1:], qp))
        elif kind == "X":
            lines.append("X %d %d" % action[1:])
        elif kind == "B":
            lines.append("B %d %d %d %d %s %d %s" % (*action[1:], levels, controller.overflow[stream], qp))
        else:
            lines.append("R %d %s" % (stream, levels))
    lines.append("E %d" % len(lines))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the row plan and the model's figures for rc_level_tb")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = plan_lines()
    text = "// generated by tests/rc_level_cases.py from model/rate.py; do not edit\n" + "\n".join(lines) + "\n"
    Path(arguments.out).write_text(text)
    ends = [line.split() for line in lines if line.startswith("B")]
    saturated = sum(1 for fields in ends if int(fields[5 + int(fields[1])]) == (1 << 26) - 1)
    print("rc_level_cases: %d steps, %d row ends leave a stream at the limit, written to %s"
          % (len(lines) - 1, saturated, arguments.out))


if __name__ == "__main__":
    main()
