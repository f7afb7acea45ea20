#!/usr/bin/env python3
"""Clock insertion against a reference."""

import argparse
import re
import sys

LINE = re.compile(r"^clock (cpe_part|cpe_top) (registers|gates|srams|partitions): (\d+) pins, mean ([-\d.]+) ps")
PART_BAR_PS = 2.0
MATCH_BAR_PS = 5.0


def read(path):
    figures = {}
    with open(path) as file:
        for line in file:
            match = LINE.match(line)
            if match:
                figures[(match.group(1), match.group(2))] = float(match.group(4))
    for key in (("cpe_part", "registers"), ("cpe_part", "gates"), ("cpe_top", "registers"), ("cpe_top", "partitions")):
        if key not in figures:
            sys.exit(f"check_clock_insertion: FAIL {path} has no line for the {key[0]} {key[1]}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="figures of the released layouts")
    parser.add_argument("--figures", required=True, help="figures of the layouts at hand")
    args = parser.parse_args()
    reference = read(args.reference)
    figures = read(args.figures)

    # Compare the partition's insertion to its registers and clock gates
    moved = 0.0
    for kind in ("registers", "gates"):
        change = figures[("cpe_part", kind)] - reference[("cpe_part", kind)]
        moved = max(moved, abs(change))
        print(f"check_clock_insertion: cpe_part {kind} {figures[('cpe_part', kind)]:.1f} ps, "
              f"{change:+.1f} ps against the reference")

    # Compare the top's registers with a partition register's arrival through the top
    inside = figures[("cpe_top", "partitions")] + figures[("cpe_part", "registers")]
    mismatch = inside - figures[("cpe_top", "registers")]
    print(f"check_clock_insertion: partition registers at {inside:.1f} ps through the top, top registers at "
          f"{figures[('cpe_top', 'registers')]:.1f} ps, {mismatch:+.1f} ps apart")
    if moved <= PART_BAR_PS:
        print(f"check_clock_insertion: PASS the partition's insertion is within {PART_BAR_PS:.0f} ps of the reference")
    elif abs(mismatch) <= MATCH_BAR_PS:
        print(f"check_clock_insertion: PASS the partition's insertion moved by up to {moved:.1f} ps, and the top's "
              f"tree meets it within {MATCH_BAR_PS:.0f} ps")
    else:
        print(f"check_clock_insertion: FAIL the partition's insertion moved by {moved:.1f} ps, and the top's tree "
              f"misses it by {mismatch:+.1f} ps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
