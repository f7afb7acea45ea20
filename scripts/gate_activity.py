#!/usr/bin/env python3
"""Share of the clock's cycles in which each clock gate opens, from sign-off's workload activity."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(text):
    print(f"gate_activity: FAIL, {text}", flush=True)
    sys.exit(1)


def read_activity(path):
    """Toggle rate of each pin or port in sign-off's activity script."""
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number} is not an activity line: {line[:80]}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, type=Path, help="sign-off's activity/activity.tcl of a run")
    parser.add_argument("--clock", default="clk", help="the clock port")
    parser.add_argument("--gate", default="u_icg", help="name of the gate cell's instance in the wrapper")
    parser.add_argument("--out", type=Path, help="table to write")
    args = parser.parse_args()

    rates = read_activity(args.activity)
    if args.clock not in rates or rates[args.clock] <= 0:
        fail(f"{args.activity} gives no toggles of {args.clock}")
    clock = rates[args.clock]

    # group the gates by their place with the indices taken out
    groups = defaultdict(list)
    for name, rate in rates.items():
        if not name.endswith(f".{args.gate}.GCLK"):
            continue
        instance = name[:-len(f".{args.gate}.GCLK")]
        if rates.get(f"{instance}.{args.gate}.CLK", 0) != clock:
            fail(f"{instance} is not clocked by {args.clock} at its full rate")
        groups[re.sub(r"\[\d+\]", "[*]", instance)].append(rate / clock)
    if not groups:
        fail(f"{args.activity} holds no clock gate named {args.gate}")

    lines = [f"Clock gates opened on the workload, from {args.activity}",
             f"{'gate':<60}{'gates':>6}{'open mean':>11}{'min':>8}{'max':>8}"]
    for group in sorted(groups):
        shares = groups[group]
        lines.append(f"{group:<60}{len(shares):>6}{100 * sum(shares) / len(shares):>10.2f}%"
                     f"{100 * min(shares):>7.2f}%{100 * max(shares):>7.2f}%")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)


if __name__ == "__main__":
    main()
