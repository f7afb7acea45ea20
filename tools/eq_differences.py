#!/usr/bin/env python3
"""Judge a failed equivalence run whose first difference must lie at one point."""
import json
import sys

# Where each verdict names the point at which the designs were seen to differ
POINT_TEXT = {
    "NOT-EQUIVALENT": "the designs differ at ",
    "INCONCLUSIVE": "a difference was seen under a guessed pairing only: ",
}


def main():
    # With --within, the point must be one of the names given or lie inside one of them, and a difference seen under
    # a guessed pairing counts as well, since it fails the proof too
    within = "--within" in sys.argv[1:]
    arguments = [argument for argument in sys.argv[1:] if argument != "--within"]
    report_path, expected = arguments[0], arguments[1]
    names = arguments[1:]
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    why = report.get("why", "")
    print(f"equivalence: verdict {verdict}: {why}")
    verdicts = POINT_TEXT if within else {"NOT-EQUIVALENT": POINT_TEXT["NOT-EQUIVALENT"]}
    if verdict not in verdicts:
        print(f"equivalence: FAIL, expected {' or '.join(verdicts)}, got {verdict}")
        return 1
    text = verdicts[verdict]
    if within:
        point = why[len(text):].split(" ")[0] if why.startswith(text) else ""
        if not any(point == name or point.startswith(name + ".") for name in names):
            print(f"equivalence: FAIL, the first difference is not at or inside {' or '.join(names)}")
            return 1
        print(f"equivalence: PASS, the designs differ first at {point}, at or inside {' or '.join(names)}, as expected")
        return 0
    if not why.startswith(f"{text}{expected} "):
        print(f"equivalence: FAIL, the first difference is not at {expected}")
        return 1
    print(f"equivalence: PASS, the designs differ first at {expected}, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
