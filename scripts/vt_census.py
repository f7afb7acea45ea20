#!/usr/bin/env python3
"""Threshold-voltage census of one level."""

import argparse
import collections
import re
import sys

VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
RVT_SHARE_MIN = 30.0


def read_def_components(path):
    """Yield (instance, master) from the COMPONENTS section of a DEF."""
    inside = False
    expected = None
    found = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                found += 1
                yield words[1], words[2]
    if expected is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if found != expected:
        raise ValueError(f"{path} declares {expected} components and lists {found}")


def read_verilog_instances(path):
    """Yield (instance, cell) from a structural netlist."""
    statement = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as handle:
        for line in handle:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                yield match.group(2), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("layout", help="a DEF or a structural Verilog netlist")
    args = parser.parse_args()

    print(f"census: {args.level} from {args.layout}")
    try:
        if args.layout.endswith(".def"):
            instances = list(read_def_components(args.layout))
        else:
            instances = list(read_verilog_instances(args.layout))
    except (OSError, ValueError) as error:
        print(f"census: FAIL, {error}")
        return 1
    if not instances:
        print("census: FAIL, no instance found")
        return 1

    logic = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    for _, master in instances:
        match = CELL.match(master)
        if not match:
            macros[master] += 1
            continue
        vt = VT_SUFFIX[match.group(2)]
        if PHYSICAL.match(match.group(1)):
            physical[vt] += 1
        else:
            logic[vt] += 1

    cells = sum(logic.values())
    print(f"{'class':<10}{'cells':>10}{'share':>9}")
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * logic[vt] / cells if cells else 0.0
        print(f"{vt:<10}{logic[vt]:>10}{share:>8.1f}%")
    print(f"{'total':<10}{cells:>10}")
    for vt, count in sorted(physical.items()):
        print(f"physical {vt}: {count} (taps, fill and decap, not in the share)")
    for master, count in sorted(macros.items()):
        print(f"macro {master}: {count}")

    failures = []
    slvt = logic["SLVT"] + physical["SLVT"]
    if slvt:
        failures.append(f"{slvt} SLVT instances")
    rvt_share = 100.0 * logic["RVT"] / cells if cells else 0.0
    if rvt_share < RVT_SHARE_MIN:
        failures.append(f"RVT at {rvt_share:.1f}% of cells, under {RVT_SHARE_MIN:.0f}%")
    if failures:
        print(f"census: {args.level} FAIL, " + ", ".join(failures))
        return 1
    print(f"census: {args.level} PASS, no SLVT, RVT {rvt_share:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
