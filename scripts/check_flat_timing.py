#!/usr/bin/env python3
"""Flat timing of cpe_top across its partitions."""

import argparse
import math
import re
import sys

PARTS = ["u_part0", "u_part1", "u_part2", "u_part3"]
SECTIONS = ["parasitics", "slack", "checks", "levels", "crossings", "ports", "pairs", "clocks", "paths", "end"]
CROSSINGS = ["sum", "coef", "reset", "pe", "corr", "scan"]
PORTS = [("pe", "in"), ("corr", "out"), ("sym_in", "in"), ("sym_out", "out"), ("cd_upd", "in"), ("cd_upd", "out"),
         ("s_axi", "in"), ("s_axi", "out"), ("rst_n", "in"), ("scan_in", "in"), ("scan_out", "out")]
PAIRS = ["sum", "coef"]
PATHS = ["sum max", "sum min", "coef max", "coef min"]
CHECK_LINE = re.compile(r"Warning: There (?:is|are) (\d+) (.+?)\.$")


class Unreadable(Exception):
    """A report section that is missing or can't be read."""


def number(text, item):
    try:
        figure = float(text)
    except ValueError:
        figure = math.nan
    if math.isnan(figure):
        raise Unreadable(f"{item}: '{text}' is no number")
    return figure


def split_sections(text):
    """Header lines and the lines of each [section], in order."""
    header = []
    sections = {}
    order = []
    current = header
    for line in text.splitlines():
        match = re.fullmatch(r"\[(\w+)\]", line.strip())
        if match:
            name = match.group(1)
            if name in sections:
                raise Unreadable(f"section [{name}] appears twice")
            sections[name] = []
            order.append(name)
            current = sections[name]
        elif line.strip():
            current.append(line)
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise Unreadable(f"section [{missing[0]}] is missing" + (" (report cut short)" if "end" in missing else ""))
    if order != SECTIONS:
        raise Unreadable(f"sections out of order: {' '.join(order)}")
    return header, sections


def fields(lines):
    """Lines of the form 'key: value' as a dictionary."""
    found = {}
    for line in lines:
        key, colon, value = line.partition(":")
        if colon:
            found[key.strip()] = value.strip()
    return found


def value(found, key, section):
    if key not in found:
        raise Unreadable(f"[{section}] has no '{key}'")
    return number(found[key], f"[{section}] {key}")


def table(lines, section, width):
    """Rows of a table after its heading, each with at least so many columns."""
    if not lines:
        raise Unreadable(f"[{section}] is empty")
    rows = []
    for line in lines[1:]:
        words = line.split()
        if len(words) < width:
            raise Unreadable(f"[{section}] row '{line.strip()}' has {len(words)} columns, not {width}")
        rows.append(words)
    return rows


def check_report(path, top_figures, failures):
    """Print one report's figures and add its failures to the list."""
    with open(path) as handle:
        text = handle.read()
    header, sections = split_sections(text)
    info = fields(header)
    for key in ("corner", "mode", "instances"):
        if key not in info:
            raise Unreadable(f"header has no '{key}'")
    name = f"{info['corner']} {info['mode']}"
    parts = info["instances"].split()
    if parts != PARTS:
        raise Unreadable(f"instances are '{info['instances']}', not {' '.join(PARTS)}")
    print(f"check_flat_timing: {name} from {path}")

    def judge(ok, item, figure):
        print(f"  {'pass' if ok else 'FAIL'} {item}: {figure}")
        if not ok:
            failures.append(f"{name}: {item} {figure}")

    # Parasitics
    found = fields(sections["parasitics"])
    loaded = value(found, "unannotated drivers with loads", "parasitics")
    partial = value(found, "partially annotated drivers", "parasitics")
    unloaded = value(found, "unannotated drivers", "parasitics") - loaded
    judge(loaded == 0 and partial == 0, "drivers without parasitics",
          f"{loaded:.0f} with loads, {partial:.0f} partial ({unloaded:.0f} without loads left out)")

    # Slack
    found = fields(sections["slack"])
    figures = {key: value(found, key, "slack") for key in ("setup worst", "setup total", "hold worst", "hold total")}
    judge(figures["setup worst"] >= 0, "setup", f"WNS {figures['setup worst']:.1f} ps, TNS {figures['setup total']:.1f} ps")
    judge(figures["hold worst"] >= 0, "hold", f"WNS {figures['hold worst']:.1f} ps, TNS {figures['hold total']:.1f} ps")
    for label in ("setup path", "hold path"):
        if label not in found:
            raise Unreadable(f"[slack] has no '{label}'")
        print(f"  info worst {label}: {found[label]}")
    for key in sorted(found):
        if "mean arrival" in key:
            print(f"  info {key}: {number(found[key], key):.1f} ps")
    own = top_figures.get(info["corner"])
    if own and info["mode"] == "func":
        print(f"  info top alone on the partition's Liberty view: setup {own[0]:.1f} ps, TNS {own[1]:.1f} ps, "
              f"hold {own[2]:.1f} ps; flat less alone: setup {figures['setup worst'] - own[0]:+.1f} ps, "
              f"hold {figures['hold worst'] - own[2]:+.1f} ps")

    # Constraint checks
    lines = sections["checks"]
    if not lines or lines[-1].strip() != "end of checks":
        raise Unreadable("[checks] does not end with 'end of checks'")
    counts = {}
    for line in lines[:-1]:
        match = CHECK_LINE.fullmatch(line.strip())
        if not match:
            raise Unreadable(f"[checks] line '{line.strip()}' is not a check result")
        counts[match.group(2)] = int(match.group(1))
    unconstrained = sum(count for what, count in counts.items() if what.startswith("unconstrained endpoint"))
    judge(unconstrained == 0, "unconstrained endpoints", str(unconstrained))
    for what, count in counts.items():
        if not what.startswith("unconstrained endpoint"):
            judge(False, "constraint check", f"{count} {what}")

    # Register-to-register slack inside each level
    rows = {row[0]: row for row in table(sections["levels"], "levels", 3)}
    for level in PARTS + ["top"]:
        if level not in rows:
            raise Unreadable(f"[levels] has no row for {level}")
        setup = number(rows[level][1], f"[levels] {level} setup")
        hold = number(rows[level][2], f"[levels] {level} hold")
        judge(setup >= 0 and hold >= 0, f"inside {level}", f"setup {setup:.1f} ps, hold {hold:.1f} ps")

    # Paths through the partition pins
    rows = {(row[0], row[1]): row for row in table(sections["crossings"], "crossings", 5)}
    for part in PARTS:
        for group in CROSSINGS:
            row = rows.get((part, group))
            if not row:
                raise Unreadable(f"[crossings] has no row for {part} {group}")
            setup = number(row[3], f"[crossings] {part} {group} setup")
            hold = number(row[4], f"[crossings] {part} {group} hold")
            route = " ".join(row[5:])
            judge(setup >= 0 and hold >= 0, f"through {part} {group}",
                  f"setup {setup:.1f} ps, hold {hold:.1f} ps ({route})")

    # Clock arrival behind the top's ports
    rows = {}
    for row in table(sections["ports"], "ports", 8):
        rows.setdefault((row[0], row[1]), []).append(row)
    for group, direction in PORTS:
        if (group, direction) not in rows:
            raise Unreadable(f"[ports] has no row for {group} {direction}")
        for row in rows[(group, direction)]:
            count = number(row[3], f"[ports] {group} {direction} count")
            low, mean, high, offset = (number(word, f"[ports] {group} {direction}") for word in row[4:8])
            if count <= 0:
                raise Unreadable(f"[ports] {group} {direction} has no register")
            print(f"  info {group} {direction} registers on {row[2]}: {count:.0f}, arrival {low:.1f} to {high:.1f} ps, "
                  f"mean {mean:.1f} ps ({offset:+.1f} ps against the clock's mean)")

    # Clock arrival and skew of the registers on both sides of a crossing
    lines = [line for line in sections["pairs"] if not line.startswith("skew ")]
    rows = {(row[0], row[1]): row for row in table(lines, "pairs", 10)}
    for part in PARTS:
        for group in PAIRS:
            row = rows.get((part, group))
            if not row:
                raise Unreadable(f"[pairs] has no row for {part} {group}")
            pairs = number(row[6], f"[pairs] {part} {group} pairs")
            if pairs <= 0:
                raise Unreadable(f"[pairs] {part} {group} has no register pair")
            launch = [number(word, f"[pairs] {part} {group} launch") for word in row[4].split("/")]
            capture = [number(word, f"[pairs] {part} {group} capture") for word in row[5].split("/")]
            skew = [number(word, f"[pairs] {part} {group} skew") for word in row[7:10]]
            print(f"  info {part} {group} pairs: {pairs:.0f}, launch {launch[0]:.1f} to {launch[1]:.1f} ps, "
                  f"capture {capture[0]:.1f} to {capture[1]:.1f} ps, skew {skew[0]:+.1f} to {skew[2]:+.1f} ps "
                  f"(mean {skew[1]:+.1f})")

    # Full paths
    text = "\n".join(sections["paths"])
    for label in PATHS:
        match = re.search(rf"^path: {label}\n(.*?)(?=^path: |\Z)", text, re.MULTILINE | re.DOTALL)
        if not match or not re.search(r"slack \((MET|VIOLATED)\)", match.group(1)):
            raise Unreadable(f"[paths] has no full path for {label}")


def top_alone(path):
    """The top's own figures per corner from its routing log."""
    figures = {}
    with open(path) as handle:
        for match in re.finditer(r"^7_route (\w+): setup (\S+) ps, tns (\S+) ps, hold (\S+) ps", handle.read(),
                                 re.MULTILINE):
            figures[match.group(1)] = tuple(float(word) for word in match.groups()[1:])
    if not figures:
        raise Unreadable(f"{path} has no '7_route' figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of the flat timing sessions")
    parser.add_argument("--top-log", help="the top's routing log, for its own figures beside the flat ones")
    args = parser.parse_args()

    failures = []
    try:
        top_figures = top_alone(args.top_log) if args.top_log else {}
    except (OSError, Unreadable) as error:
        print(f"check_flat_timing: FAIL {error}")
        return 1
    for path in args.reports:
        try:
            check_report(path, top_figures, failures)
        except OSError as error:
            print(f"check_flat_timing: FAIL {error}")
            failures.append(str(error))
        except Unreadable as error:
            print(f"check_flat_timing: FAIL {path}: {error}")
            failures.append(f"{path}: {error}")

    if failures:
        print(f"check_flat_timing: FAIL {len(failures)} item(s)")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"check_flat_timing: PASS {len(args.reports)} report(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
