"""Read each hand-off GDS back and report its top cell and cell count."""
import argparse
import sys

import klayout.db as db


def count_instances(layout, top, name):
    """Instances of a cell anywhere below the top, counted flat."""
    cell = layout.cell(name)
    if cell is None:
        return 0
    counts = {top.cell_index(): 1}
    total = 0
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            copies = counts[index] * instance.size()
            if child == cell.cell_index():
                total += copies
            counts[child] = counts.get(child, 0) + copies
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="GDS:TOP[:CELL=COUNT,...]",
                        help="a GDS, its top cell and the flat count of some cells in it")
    args = parser.parse_args()

    failures = []
    lines = []
    for entry in args.expect:
        path, top_name, *rest = entry.split(":")
        wanted = dict(item.split("=") for item in rest[0].split(",")) if rest else {}
        print(f"gds: reading {path}", flush=True)
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            failures.append(f"{path}: unreadable ({str(error).splitlines()[0]})")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [top_name]:
            failures.append(f"{path}: top cells {', '.join(tops) or 'none'}, expected {top_name}")
            continue
        top = layout.top_cell()
        counts = {name: count_instances(layout, top, name) for name in wanted}
        found = ", ".join(f"{counts[name]} {name}" for name in wanted)
        lines.append(f"gds {path.rsplit('/', 1)[-1]}: top cell {top_name}, {layout.cells()} cells"
                     + (f", {found}" if found else ""))
        for name, count in wanted.items():
            if counts[name] != int(count):
                failures.append(f"{path}: {counts[name]} instances of {name}, expected {count}")

    with open(args.report, "w") as report:
        for line in lines:
            report.write(line + "\n")
            print(line)
        for failure in failures:
            report.write(f"FAIL {failure}\n")
            print(f"FAIL {failure}")
        report.write("end\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
