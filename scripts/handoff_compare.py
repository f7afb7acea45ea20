"""Print the partition's timing view against its routed netlist, by group of ports."""
import argparse
import sys

FIGURES = {
    "in": ("setup", "hold"),
    "out": ("clock-to-output max", "clock-to-output min"),
}


def read_report(path):
    """Figures of one compare report as {(group, direction): (late, early)}."""
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        sys.exit(f"compare: {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        sys.exit(f"compare: {path} is cut short")
    figures = {}
    for line in lines:
        if line.startswith(("side:", "corner:")) or line == "end":
            continue
        fields = line.split()
        if len(fields) != 5 or fields[1] not in FIGURES:
            sys.exit(f"compare: {path}: unreadable line '{line}'")
        group, direction, late, early, ports = fields
        if late == "none":
            sys.exit(f"compare: {path}: no timed path through the {group} {direction}puts ({ports} ports)")
        figures[(group, direction)] = (float(late), float(early))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("CORNER", "MODEL", "NETLIST"), required=True)
    parser.add_argument("--output-limit", nargs=2, metavar=("CORNER", "PS"),
                        help="largest difference allowed on the outputs' clock-to-output at one corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = [(name, read_report(model), read_report(netlist)) for name, model, netlist in args.corner]
    keys = list(corners[0][2])
    header = f"{'group':<6} {'dir':<4} {'figure':<20}"
    for name, _, _ in corners:
        header += f" {name + ' view':>9} {name + ' routed':>10} {'diff':>6}"
    rows = [header, "-" * len(header)]
    worst = 0.0
    outputs = {}
    for key in keys:
        for index, figure in enumerate(FIGURES[key[1]]):
            row = f"{key[0]:<6} {key[1]:<4} {figure:<20}"
            for name, model, netlist in corners:
                if key not in model:
                    sys.exit(f"compare: the {name} view has no figures for {key[0]} {key[1]}")
                view = model[key][index]
                routed = netlist[key][index]
                worst = max(worst, abs(view - routed))
                if key[1] == "out" and abs(view - routed) >= outputs.get(name, (0.0, ""))[0]:
                    outputs[name] = (abs(view - routed), f"{key[0]} {figure}")
                row += f" {view:>9.1f} {routed:>10.1f} {view - routed:>+6.1f}"
            rows.append(row)
    rows.append("")
    rows.append(f"largest difference: {worst:.1f} ps")

    # Hold every output's clock-to-output at one corner to the limit
    failed = False
    if args.output_limit:
        corner, limit = args.output_limit[0], float(args.output_limit[1])
        if corner not in outputs:
            sys.exit(f"compare: no {corner} figures of the outputs to hold to {limit:g} ps")
        difference, figure = outputs[corner]
        failed = difference > limit
        rows.append(f"outputs at {corner}: largest difference {difference:.1f} ps ({figure}),"
                    f" {'FAIL more than' if failed else 'within'} {limit:g} ps")
    text = "\n".join(rows) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
