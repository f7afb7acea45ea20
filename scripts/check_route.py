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


def count_markers(text):
    """Markers of a violation report, or None where it has text but none."""
    markers = len(re.findall(r"^\s*violation type", text, re.MULTILINE))
    if text.strip() and not markers:
        return None
    return markers


def check_eco(args, keys):
    """Failures of the ECO stage, or None where its log or report can't be read.

    The ECO times both modes at SS and FF the way sign-off does, on the database that goes on to
    finishing, so its final figures judge the slack. Where it routed, its route is held to zero
    violations and antennas as well."""
    print(f"check_route: {args.level} ECO from {args.eco_log}")
    try:
        with open(args.eco_log) as handle:
            log = handle.read()
    except OSError as error:
        print(f"check_route: FAIL, {error}")
        return None

    failures = []
    repaired = "\neco: repaired" in "\n" + log
    untouched = "\neco: nothing to repair" in "\n" + log
    if repaired == untouched:
        print("check_route: FAIL, the ECO log says neither that it repaired nor that nothing was to repair")
        return None
    if repaired:
        print("  ECO: repaired and routed again")
    else:
        print("  ECO: nothing to repair, the routed database is copied")

    # Hold the ECO's route to zero violations and antennas
    if repaired:
        try:
            with open(args.eco_drc) as handle:
                markers = count_markers(handle.read())
        except OSError as error:
            print(f"check_route: FAIL, {error}")
            return None
        if markers is None:
            print("check_route: FAIL, the ECO's violation report has text but no marker that this script can read")
            return None
        routing_ok = markers == 0 or listed(keys, args.level, "routing")
        print(f"  {'pass' if routing_ok else 'FAIL'} ECO router violations: {markers}")
        if not routing_ok:
            failures.append("ECO router violations")
        antennas = re.findall(r"ANT-0002\] Found (\d+) net violations", log)
        if not antennas:
            print("check_route: FAIL, no antenna result in the ECO log")
            return None
        antenna_ok = int(antennas[-1]) == 0 or listed(keys, args.level, "antenna")
        print(f"  {'pass' if antenna_ok else 'FAIL'} ECO antenna nets: {antennas[-1]}")
        if not antenna_ok:
            failures.append("ECO antenna")

    # Read the final slack of each mode and corner
    pattern = (r"^eco after (\w+) (\w+): setup (-?[\d.]+) ps, tns (-?[\d.]+) ps, "
               r"hold (-?[\d.]+) ps, hold tns (-?[\d.]+) ps$")
    figures = re.findall(pattern, log, re.MULTILINE)
    if len({(mode, corner) for mode, corner, *rest in figures}) < 4:
        print("check_route: FAIL, the ECO log lacks final slack for both modes at both corners")
        return None
    slack_listed = listed(keys, args.level, "slack")
    for mode, corner, setup, tns, hold, hold_tns in figures:
        good = float(setup) >= 0 and float(hold) >= 0
        verdict = "pass" if good else ("listed" if slack_listed else "FAIL")
        print(f"  {verdict} ECO slack {mode} {corner}: setup {setup} ps, tns {tns} ps, hold {hold} ps")
        if not good and not slack_listed:
            failures.append(f"ECO slack {mode} {corner}")

    # Read the final slew, capacitance and fanout violators of each mode
    limits = re.findall(r"^eco after (\w+): (\d+) slew, (\d+) capacitance, (\d+) fanout violators$", log, re.MULTILINE)
    if len({mode for mode, *rest in limits}) < 2:
        print("check_route: FAIL, the ECO log lacks final violator counts for both modes")
        return None
    electrical_listed = listed(keys, args.level, "electrical")
    for mode, slew, capacitance, fanout in limits:
        good = int(slew) + int(capacitance) + int(fanout) == 0
        verdict = "pass" if good else ("listed" if electrical_listed else "FAIL")
        print(f"  {verdict} ECO limits {mode}: {slew} slew, {capacitance} capacitance, {fanout} fanout violators")
        if not good and not electrical_listed:
            failures.append(f"ECO limits {mode}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="the routing stage's log")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", default="7_route")
    parser.add_argument("--eco-log", help="the ECO stage's log; its final figures then judge the slack")
    parser.add_argument("--eco-drc", help="the violation report of the ECO's detailed route")
    parser.add_argument("--max-overflow", type=int,
                        help="most tracks of global-route overflow allowed where detailed routing starts")
    args = parser.parse_args()
    if bool(args.eco_log) != bool(args.eco_drc):
        print("check_route: FAIL, --eco-log and --eco-drc go together")
        return 1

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
    markers = count_markers(drc_text)
    if markers is None:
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

    # Read the overflow of the last global route ahead of detailed routing
    if args.max_overflow is not None:
        routes = re.findall(r"^route: (global|repaired|rerouted) overflow (\d+) tracks$", log, re.MULTILINE)
        if not routes:
            print("check_route: FAIL, no global-route overflow line in the log")
            return 1
        stage, tracks = routes[-1]
        overflow_ok = int(tracks) <= args.max_overflow or listed(keys, args.level, "overflow")
        print(f"  {'pass' if overflow_ok else 'FAIL'} overflow into detailed routing: {tracks} tracks after the "
              f"{stage} route (at most {args.max_overflow})")
        if not overflow_ok:
            failures.append("global-route overflow")

    # Read the slack of each corner on extracted wires
    pattern = rf"^{re.escape(args.stage)} (\w+): setup (-?[\d.]+) ps, tns (-?[\d.]+) ps, hold (-?[\d.]+) ps$"
    corners = re.findall(pattern, log, re.MULTILINE)
    if not corners:
        print(f"check_route: FAIL, no slack line of stage {args.stage} in the log")
        return 1
    slack_listed = listed(keys, args.level, "slack")
    for corner, setup, tns, hold in corners:
        good = float(setup) >= 0 and float(hold) >= 0
        if args.eco_log:
            verdict = "info"
        else:
            verdict = "pass" if good else ("listed" if slack_listed else "FAIL")
        judged = ", judged after the ECO" if args.eco_log else ""
        print(f"  {verdict} slack {corner}: setup {setup} ps, tns {tns} ps, hold {hold} ps{judged}")
        if not good and not slack_listed and not args.eco_log:
            failures.append(f"slack {corner}")

    if args.eco_log:
        result = check_eco(args, keys)
        if result is None:
            return 1
        failures += result

    if failures:
        print(f"check_route: {args.level} FAIL ({', '.join(failures)})")
        return 1
    print(f"check_route: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
