#!/usr/bin/env python3
"""IR drop of the two levels added, against the specification's budget per rail."""

import argparse
import json
import sys


def drop_pct(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_ir_sum: FAIL {level}: {path} cannot be read ({error})")
    # A configuration of its own, such as an engineering change's, names the level's design as its top
    design = report.get("top", report.get("name"))
    if design != level:
        sys.exit(f"check_ir_sum: FAIL {path} is the report of {design}, not {level}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        sys.exit(f"check_ir_sum: FAIL {level}: {path} gives no ir_drop_pct")
    checks = report.get("checks")
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not isinstance(check, dict) or check.get("status") not in ("pass", "open", "fail"):
        sys.exit(f"check_ir_sum: FAIL {level}: {path} has no ir check that ran")
    print(f"check_ir_sum: {level} {figure:.3f}% from {path}")
    return float(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="budget per rail in percent")
    args = parser.parse_args()

    part = drop_pct(args.part, "cpe_part")
    top = drop_pct(args.top, "cpe_top")
    total = part + top
    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"check_ir_sum: {verdict} {part:.3f}% + {top:.3f}% = {total:.3f}%, at most {args.limit:.1f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
