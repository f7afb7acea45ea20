#!/usr/bin/env python3
"""Judge a failed equivalence run whose first difference must lie at one point."""
import json
import sys


def main():
    report_path, expected = sys.argv[1:3]
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    why = report.get("why", "")
    print(f"equivalence: verdict {verdict}: {why}")
    if verdict != "NOT-EQUIVALENT":
        print(f"equivalence: FAIL, expected NOT-EQUIVALENT, got {verdict}")
        return 1
    if not why.startswith(f"the designs differ at {expected} "):
        print(f"equivalence: FAIL, the first difference is not at {expected}")
        return 1
    print(f"equivalence: PASS, the designs differ first at {expected}, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
