#!/usr/bin/env python3
"""Inputs of the RTL-to-RTL equivalence check."""
import argparse
import re
import sys


def read_boxes(path):
    boxes = {}
    text = open(path).read()
    for match in re.finditer(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        name, _, body = match.groups()
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;\s]+)\s*;", body, re.M):
            direction, width, pin = declaration.groups()
            pins[pin] = (direction, width or "")
        boxes[name] = pins
    return boxes


# Pair the boxes of both designs, and tie the new pin in the reference
def reference(arguments):
    released = read_boxes(arguments.reference_boxes)
    changed = read_boxes(arguments.changed_boxes)
    if set(released) != set(changed):
        print(f"eq-rtl: FAIL, boxes {sorted(released)} in the reference, {sorted(changed)} in the changed design")
        return 1
    tied = []
    for name in sorted(changed):
        extra = set(changed[name]) - set(released[name])
        missing = set(released[name]) - set(changed[name])
        common = set(released[name]) & set(changed[name])
        if missing or any(released[name][pin] != changed[name][pin] for pin in common):
            print(f"eq-rtl: FAIL, box {name} has other pins in the changed design")
            return 1
        if not extra:
            print(f"eq-rtl: box {name} has the same {len(common)} pins in both designs")
            continue
        if extra != {arguments.pin} or changed[name][arguments.pin][0] != "input":
            print(f"eq-rtl: FAIL, box {name} gains pins {sorted(extra)} in the changed design")
            return 1
        tied.append(name)
        print(f"eq-rtl: box {name} gains input {arguments.pin}, tied to 0 in the reference")

    # Tie the pin at each instance, after its first connection
    count = 0
    lines = []
    pending = False
    for line in open(arguments.reference):
        lines.append(line)
        if re.match(r"\s*(\S+)\s+\S+\s*\($", line) and line.split()[0] in tied:
            pending = True
        elif pending and re.match(r"\s*\.\w+\(", line):
            lines.append(f"    .{arguments.pin}(1'b0),\n")
            pending = False
            count += 1
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"eq-rtl: {count} instances of {' '.join(tied) or 'no box'} tied in the reference")
    return 0


# Name the bits of packed arrays as the reference names its words
# The changed RTL packs some arrays that the reference keeps as arrays of words. Names guide the search, and bit 15
# of a packed array took word 15 of the reference for its partner, so no relation between the registers was found.
def rename(arguments):
    reference_text = open(arguments.reference).read()
    text = open(arguments.netlist).read()
    total = 0
    for name in arguments.words:
        widths = {}
        pattern = r"wire \[(\d+):0\] \\(\S+\." + re.escape(name) + r")\[(\d+)\] ;"
        for high, prefix, _ in re.findall(pattern, reference_text):
            widths[prefix] = int(high) + 1
        for prefix, width in sorted(widths.items()):
            bit = re.compile(re.escape("\\" + prefix) + r"\[(\d+)\](?=[ $])")
            text, count = bit.subn(lambda match: f"\\{prefix}[{int(match.group(1)) // width}]"
                                   f"[{int(match.group(1)) % width}]", text)
            total += count
        print(f"eq-rtl: {name} named by word in {len(widths)} places")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"eq-rtl: {total} names of bits changed")
    return 0


# Replace one line of a copy of the RTL, for the self-test
# Without --occurrence the line must be there once. With it, that many times at least, and the given one is replaced.
def damage(arguments):
    text = open(arguments.file).read()
    count = text.count(arguments.old)
    occurrence = arguments.occurrence or 1
    if count < occurrence or (not arguments.occurrence and count != 1):
        wanted = f"{occurrence} times at least" if arguments.occurrence else "once"
        print(f"eq-rtl: FAIL, {arguments.file} holds '{arguments.old}' {count} times, not {wanted}")
        return 1
    start = -1
    for _ in range(occurrence):
        start = text.index(arguments.old, start + 1)
    text = text[:start] + arguments.new + text[start + len(arguments.old):]
    with open(arguments.file, "w") as handle:
        handle.write(text)
    print(f"eq-rtl: {arguments.file}: '{arguments.old}' (occurrence {occurrence} of {count}) now reads '{arguments.new}'")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("reference")
    command.add_argument("reference")
    command.add_argument("reference_boxes")
    command.add_argument("changed_boxes")
    command.add_argument("--pin", default="scan_en")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=reference)
    command = commands.add_parser("rename")
    command.add_argument("reference")
    command.add_argument("netlist")
    command.add_argument("--words", nargs="*", default=[])
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=rename)
    command = commands.add_parser("damage")
    command.add_argument("file")
    command.add_argument("old")
    command.add_argument("new")
    command.add_argument("--occurrence", type=int)
    command.set_defaults(run=damage)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
