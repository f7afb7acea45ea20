#!/usr/bin/env python3
"""Splice the routed nets of the change into the rewired DEF."""
import sys


def net_entries(lines):
    """Map each regular net's name to the span of its entry in the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return entries


def main():
    rewired_def, routed_def, nets_file, out_def = sys.argv[1:5]
    with open(nets_file) as file:
        names = [line.strip() for line in file if line.strip()]
    with open(rewired_def) as file:
        rewired = file.readlines()
    with open(routed_def) as file:
        routed = file.readlines()
    rewired_entries = net_entries(rewired)
    routed_entries = net_entries(routed)

    # Take each touched net's entry from the routed session
    replacement = {}
    for name in names:
        if name not in rewired_entries:
            sys.exit(f"splice: {name} is not a regular net of {rewired_def}")
        if name not in routed_entries:
            sys.exit(f"splice: {name} is not a regular net of {routed_def}")
        start, end = routed_entries[name]
        entry = routed[start:end]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: {name} has no wiring in {routed_def}")
        replacement[rewired_entries[name][0]] = (rewired_entries[name][1], entry)

    # Write the rewired DEF with those entries replaced
    spliced = []
    index = 0
    while index < len(rewired):
        if index in replacement:
            end, entry = replacement[index]
            spliced.extend(entry)
            index = end
        else:
            spliced.append(rewired[index])
            index += 1
    with open(out_def, "w") as file:
        file.writelines(spliced)
    print(f"splice: {len(names)} nets taken from {routed_def} into {out_def}")


if __name__ == "__main__":
    main()
