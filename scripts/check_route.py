#!/usr/bin/env python3
"""Router violations, antennas and slack of a routed level."""

import argparse
import fnmatch
import re
import sys


def pending_keys(path):
    """Keys of the pending list, one a line."""
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, level, check):
    return any(fnmatch.fnmatchcase(f"{level}:{check}", key) for key in keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="the routing stage's log")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", default="7_route")
    args = parser.parse_args()

    print(f"check_route: {args.level} from {args.log}")
    try:
        keys = pending_keys(args.pending)
        with open(args.drc) as handle:
            drc_text = handle.read()
        with open(args.log) as handle:
            log = handle.read()
    except OSError as error:
        print(f"check_route: FAIL, {error}")
        return 1

    failures = []

    # Count the router's markers
    markers = len(re.findall(r"^\s*violation type", drc_text, re.MULTILINE))
    if drc_text.strip() and not markers:
        print("check_route: FAIL, the violation report has text but no marker that this script can read")
        return 1
    routing_ok = markers == 0 or listed(keys, args.level, "routing")
    print(f"  {'pass' if routing_ok else 'FAIL'} router violations: {markers}")
    if not routing_ok:
        failures.append("router violations")

    # Read the antenna result of the routed wires
    antennas = re.findall(r"ANT-0002\] Found (\d+) net violations", log)
    if not antennas:
        print("check_route: FAIL, no antenna result in the log")
        return 1
    antenna_ok = int(antennas[-1]) == 0 or listed(keys, args.level, "antenna")
    print(f"  {'pass' if antenna_ok else 'FAIL'} antenna nets: {antennas[-1]}")
    if not antenna_ok:
        failures.append("antenna")

    # Read the slack of each corner on extracted wires
    pattern = rf"^{re.escape(args.stage)} (\w+): setup (-?[\d.]+) ps, tns (-?[\d.]+) ps, hold (-?[\d.]+) ps$"
    corners = re.findall(pattern, log, re.MULTILINE)
    if not corners:
        print(f"check_route: FAIL, no slack line of stage {args.stage} in the log")
        return 1
    slack_listed = listed(keys, args.level, "slack")
    for corner, setup, tns, hold in corners:
        good = float(setup) >= 0 and float(hold) >= 0
        verdict = "pass" if good else ("listed" if slack_listed else "FAIL")
        print(f"  {verdict} slack {corner}: setup {setup} ps, tns {tns} ps, hold {hold} ps")
        if not good and not slack_listed:
            failures.append(f"slack {corner}")

    if failures:
        print(f"check_route: {args.level} FAIL ({', '.join(failures)})")
        return 1
    print(f"check_route: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
