"""Refill the clock-to-output tables of the partition's timing view at every index point."""
import argparse
import re
import sys

# Agreement of the view's own points with the grid in ps
# The view is written to 0.01 ps, and its early rising tables were seen up to 0.09 ps above the grid at large
# loads. A grid timed under other settings than the view's (derates, corner, input slew) lies far outside.
TOLERANCE = 0.2

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', re.M | re.S)
TIMING = re.compile(r"^      timing\(\) \{\n(.*?)^      \}$", re.M | re.S)
TABLE = re.compile(r"^        (cell_rise|cell_fall)\((\w+)\) \{\n(.*?)^        \}$", re.M | re.S)
TEMPLATE = re.compile(r"^  lu_table_template\((\w+)\) \{\n(.*?)^  \}\n", re.M | re.S)


def fail(text):
    sys.exit(f"view_tables: FAIL {text}")


def read_view(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def read_templates(text):
    """Templates as {name: {variable: axis}}."""
    templates = {}
    for match in TEMPLATE.finditer(text):
        body = match.group(2)
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indices = dict(re.findall(r'index_(\d)\("([^"]*)"\);', body))
        templates[match.group(1)] = {
            variable: [float(value) for value in indices[number].split(",")] for number, variable in variables
        }
    return templates


def output_pins(text):
    """Name and text of every output pin."""
    return [(pin.group(1), pin.group(2)) for pin in PIN.finditer(text) if "direction : output;" in pin.group(2)]


def clock_arcs(text):
    """Clock-to-output tables of every output as (pin, [(side, edge, template, table span)])."""
    arcs = []
    for pin in PIN.finditer(text):
        if "direction : output;" not in pin.group(2):
            continue
        tables = []
        for timing in TIMING.finditer(pin.group(2)):
            body = timing.group(1)
            if 'related_pin : "clk";' not in body or "timing_type : rising_edge;" not in body:
                continue
            side = "early" if "sdf_cond" in body else "late"
            for table in TABLE.finditer(body):
                edge = "rise" if table.group(1) == "cell_rise" else "fall"
                start = pin.start(2) + timing.start(1) + table.start()
                end = pin.start(2) + timing.start(1) + table.end()
                tables.append((side, edge, table.group(2), (start, end)))
        if tables:
            arcs.append((pin.group(1), tables))
    return arcs


def find_axes(text):
    """Clock slews of every arc, and each output's loads: its own first point, then the points in use up to its last."""
    templates = read_templates(text)
    arcs = clock_arcs(text)
    if not arcs:
        fail("the view has no clock-to-output arcs")
    slews = set()
    loads = set()
    first = {}
    last = {}
    for name, tables in arcs:
        for side, edge, template, _ in tables:
            axes = templates.get(template)
            if axes is None or set(axes) != {"input_net_transition", "total_output_net_capacitance"}:
                fail(f"{name}: {side} {edge} table of template {template} is not over clock slew and load")
            slews.update(axes["input_net_transition"])
            own, *others = axes["total_output_net_capacitance"]
            loads.update(others)
            if first.setdefault(name, own) != own:
                fail(f"{name}: its tables start at different loads")
            last[name] = max(last.get(name, own), *others)

    # Take load points from the transition tables too, which keep more of them
    for name, body in output_pins(text):
        for template in re.findall(r"^        (?:rise|fall)_transition\((\w+)\) \{", body, re.M):
            if name in first and list(templates.get(template, {})) == ["total_output_net_capacitance"]:
                loads.update(templates[template]["total_output_net_capacitance"][1:])
    axes = {name: [own] + sorted(load for load in loads if own + 1e-6 < load <= last[name] + 1e-6)
            for name, own in first.items()}
    return sorted(slews), axes, arcs, templates


def write_axes(args):
    slews, axes, _, _ = find_axes(read_view(args.view))
    with open(args.out, "w") as out:
        out.write("slews\t" + "\t".join(f"{slew:g}" for slew in slews) + "\n")
        for name, loads in axes.items():
            out.write(f"port\t{name}\t" + "\t".join(f"{load:g}" for load in loads) + "\n")
    print(f"view_tables: {len(axes)} outputs, {len(slews)} clock slews, {max(map(len, axes.values()))} loads at most")


def read_grid(path):
    """Grid as {(port, slew, load): {(side, edge): ps}}."""
    grid = {}
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t")[0] != "port":
        fail(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}: unreadable line '{line}'")
        port, slew, load = fields[0], float(fields[1]), float(fields[2])
        values = [float(value) for value in fields[3:]]
        grid[(port, round(slew, 4), round(load, 4))] = {
            ("late", "rise"): values[0], ("early", "rise"): values[1],
            ("late", "fall"): values[2], ("early", "fall"): values[3],
        }
    return grid


def parse_values(body):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', body)]


def format_table(kind, template, rows):
    lines = [f"        {kind}({template}) {{"]
    text = ",\\\n".join(' "' + ",".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in row) + '"' for row in rows)
    lines.append(" values(" + text.lstrip() + ");")
    lines.append("        }")
    return "\n".join(lines)


def fill(args):
    text = read_view(args.view)
    slews, axes, arcs, templates = find_axes(text)
    grid = read_grid(args.grid)
    key = lambda port, slew, load: (port, round(slew, 4), round(load, 4))

    # Hold the view's own points against the grid: late ones may only lie above it, early ones below
    shifts = {}
    for name, tables in arcs:
        for side, edge, template, (start, end) in tables:
            own = templates[template]
            rows = parse_values(text[start:end])
            for row, slew in zip(rows, own["input_net_transition"]):
                for value, load in zip(row, own["total_output_net_capacitance"]):
                    point = grid.get(key(name, slew, load))
                    if point is None:
                        fail(f"{args.grid}: no point for {name} at slew {slew:g}, load {load:g}")
                    change = value - point[(side, edge)]
                    if (side == "late" and change < -TOLERANCE) or (side == "early" and change > TOLERANCE):
                        fail(f"{name} {side} {edge}: the view reads {value:g} ps at slew {slew:g}, load {load:g} "
                             f"where the grid reads {point[(side, edge)]:.3f} ps")
                    if (side, edge) not in shifts or abs(change) > abs(shifts[(side, edge)][0]):
                        shifts[(side, edge)] = (change, name)

    # Write one template a port over the full axes, and every clock-to-output table on it
    pieces = []
    position = 0
    definitions = []
    for number, (name, tables) in enumerate(arcs, start=1):
        template = f"view_grid_{number}"
        loads = axes[name]
        definitions.append(
            f"  lu_table_template({template}) {{\n"
            "    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n"
            f'    index_1("{",".join(f"{slew:g}" for slew in slews)}");\n'
            f'    index_2("{",".join(f"{load:g}" for load in loads)}");\n'
            "  }\n")
        for side, edge, _, (start, end) in tables:
            rows = []
            for slew in slews:
                row = []
                for load in loads:
                    point = grid.get(key(name, slew, load))
                    if point is None:
                        fail(f"{args.grid}: no point for {name} at slew {slew:g}, load {load:g}")
                    row.append(point[(side, edge)])
                rows.append(row)
            pieces.append(text[position:start])
            pieces.append(format_table("cell_rise" if edge == "rise" else "cell_fall", template, rows))
            position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    last = list(TEMPLATE.finditer(text))[-1]
    text = text[:last.end()] + "".join(definitions) + text[last.end():]
    with open(args.out, "w") as out:
        out.write(text)

    for (side, edge), (change, name) in sorted(shifts.items()):
        print(f"view_tables: {side} {edge}: largest shift {-change:+.3f} ps ({name})")
    print(f"view_tables: {sum(len(tables) for _, tables in arcs)} tables of {len(arcs)} outputs refilled "
          f"over {len(slews)} clock slews, wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    axes = commands.add_parser("axes")
    axes.add_argument("--view", required=True)
    axes.add_argument("--out", required=True)
    refill = commands.add_parser("fill")
    refill.add_argument("--view", required=True)
    refill.add_argument("--grid", required=True)
    refill.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "axes":
        write_axes(args)
    else:
        fill(args)


if __name__ == "__main__":
    main()
