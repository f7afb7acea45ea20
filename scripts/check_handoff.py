"""Check the hand-off views and their read-back reports."""
import argparse
import csv
import filecmp
import re
import sys

LEVELS = ("cpe_part", "cpe_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SRAMS = {"cpe_part": 8, "cpe_top": 34}


class Check:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}", flush=True)

    def note(self, text):
        self.lines.append(text)
        print(text, flush=True)


def read_text(check, path):
    try:
        with open(path, errors="replace") as file:
            return file.read()
    except OSError as error:
        check.fail(f"{path}: {error.strerror}")
        return None


def report_lines(check, path):
    """Lines of a read-back report, which must end with its end line."""
    text = read_text(check, path)
    if text is None:
        return []
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        check.fail(f"{path}: the report is cut short")
        return []
    return lines


def parse_lef(text):
    """Macro name, size, pins as {name: (use, [(layer, box)])} and obstructions as [(layer, box)]."""
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size or not re.search(rf"^END {re.escape(macro.group(1))}$", text, re.M):
        return None
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = []
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                obstructions.append((layer, tuple(float(value) for value in found.groups())))
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, obstructions


def check_lef(check, path, level):
    text = read_text(check, path)
    if text is None:
        return
    parsed = parse_lef(text)
    if parsed is None:
        check.fail(f"{path}: no complete MACRO with a SIZE")
        return
    name, (width, height), pins, obstructions = parsed
    if name != level:
        check.fail(f"{path}: macro {name}, expected {level}")
    signal = {pin: shapes for pin, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    supply = {pin: shapes for pin, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    whole = [layer for layer, box in obstructions if box == (0.0, 0.0, width, height)]
    metals = sorted({layer for layer in whole if layer.startswith("M")}, key=lambda layer: int(layer[1:]))
    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    inside = []
    for pin, shapes in signal.items():
        sides = set()
        for _, (x0, y0, x1, y1) in shapes:
            if x0 <= 0.0:
                sides.add("west")
            if x1 >= width:
                sides.add("east")
            if y0 <= 0.0:
                sides.add("south")
            if y1 >= height:
                sides.add("north")
        if not sides:
            inside.append(pin)
        for side in sides:
            edges[side] += 1
    supply_layers = {pin: sorted({layer for layer, _ in shapes}) for pin, shapes in supply.items()}
    check.note(f"lef {level}: {width} x {height} um, {len(signal)} signal pins ("
               + ", ".join(f"{count} {side}" for side, count in edges.items()) + "), supply pins "
               + ", ".join(f"{pin} {len(supply[pin])} shapes on {'/'.join(layers)}" for pin, layers in supply_layers.items())
               + f", whole-die obstructions on {', '.join(metals) or 'no metal'}")
    if inside:
        check.fail(f"{path}: {len(inside)} signal pins off the edge, first {inside[0]}")
    wanted = [f"M{index}" for index in range(1, 7 if level == "cpe_part" else 10)]
    missing = [layer for layer in wanted if layer not in metals]
    if missing:
        check.fail(f"{path}: {', '.join(missing)} not blocked over the die")
    for pin in ("VDD", "VSS"):
        if pin not in supply:
            check.fail(f"{path}: no supply pin {pin}")
        elif level == "cpe_top" and supply_layers[pin] != ["M9"]:
            check.fail(f"{path}: {pin} has shapes on {', '.join(supply_layers[pin])}, expected M9 pad areas only")
    return len(signal), (width, height)


def check_def(check, path, level, abstract, components):
    """Header counts of a routed DEF against the level's abstract and its netlist with physical cells."""
    design = units = die = None
    counts = {}
    signal = 0
    last = ""
    section = None
    try:
        with open(path, errors="replace") as file:
            for line in file:
                if line.strip():
                    last = line.strip()
                if line.startswith(("DESIGN ", "UNITS ", "DIEAREA ", "COMPONENTS ", "PINS ", "NETS ", "END ")):
                    fields = line.split()
                    if fields[0] == "DESIGN":
                        design = fields[1]
                    elif fields[0] == "UNITS":
                        units = float(fields[3])
                    elif fields[0] == "DIEAREA":
                        die = [float(value) for value in re.findall(r"-?\d+", line)]
                    elif fields[0] == "END":
                        section = None
                    else:
                        counts[fields[0]] = int(fields[1])
                        section = fields[0]
                elif section == "PINS":
                    if line.lstrip().startswith("- "):
                        signal += 1
                    if re.search(r"\+ USE (POWER|GROUND)\b", line):
                        signal -= 1
    except OSError as error:
        check.fail(f"{path}: {error.strerror}")
        return
    if last != "END DESIGN":
        check.fail(f"{path}: no END DESIGN, the file is cut short")
        return
    if design != level or units is None or die is None or len(die) != 4 or set(counts) != {"COMPONENTS", "PINS", "NETS"}:
        check.fail(f"{path}: no DESIGN {level} with its UNITS, DIEAREA, COMPONENTS, PINS and NETS")
        return
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    check.note(f"def {level}: {width:g} x {height:g} um, {counts['COMPONENTS']} components, {counts['PINS']} pins"
               f" ({signal} signal), {counts['NETS']} nets")
    if abstract is not None:
        pins, size = abstract
        if abs(width - size[0]) > 0.001 or abs(height - size[1]) > 0.001:
            check.fail(f"{path}: die {width:g} x {height:g} um against {size[0]:g} x {size[1]:g} um in the abstract")
        if signal != pins:
            check.fail(f"{path}: {signal} signal pins against {pins} in the abstract")
    if components is not None and counts["COMPONENTS"] != components:
        check.fail(f"{path}: {counts['COMPONENTS']} components against {components} instances in the netlist with"
                   " physical cells")


def read_signoff(check, path, name):
    """Sign-off's recorded worst setup and hold slack of one level, in ps."""
    figures = {}
    try:
        with open(path, newline="") as file:
            for row in csv.reader(file):
                if len(row) == 3 and row[0] == name:
                    figures[row[1]] = row[2]
    except OSError as error:
        check.fail(f"{path}: {error.strerror}")
        return None
    slacks = {}
    for figure in ("setup_slack_ns", "hold_slack_ns"):
        try:
            slacks[figure] = 1000 * float(figures[figure])
        except (KeyError, ValueError):
            check.fail(f"{path}: no figure {figure} of {name}")
    return slacks if len(slacks) == 2 else None


def check_signoff(check, path, level, name, slacks, gap):
    """The read-back's worst setup and hold over every corner and mode against sign-off's recorded figures."""
    recorded = read_signoff(check, path, name)
    if recorded is None:
        return
    if not slacks:
        check.fail(f"{level}: no slack read back to compare with sign-off")
        return
    for side, figure in (("setup", "setup_slack_ns"), ("hold", "hold_slack_ns")):
        value, mode, corner = min((slack[side], mode, corner) for mode, corner, slack in slacks)
        difference = value - recorded[figure]
        text = (f"signoff {level}: {side} {value:.1f} ps read back ({mode} {corner}) against {recorded[figure]:.1f} ps"
                f" signed off ({name}), {difference:+.1f} ps")
        if abs(difference) > gap:
            check.fail(f"{text}, more than {gap:g} ps apart")
        else:
            check.note(text)


def check_sdc(check, path, level, mode):
    text = read_text(check, path)
    if text is None:
        return
    commands = [line.split()[0] for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if not commands:
        check.fail(f"{path}: no constraints")
        return
    if "source" in commands:
        check.fail(f"{path}: still uses 'source'")
    for word in ("at_mean_arrival", "mean_clock_arrival"):
        if re.search(rf"\b{word}\b", text):
            check.fail(f"{path}: still uses '{word}'")
    delays = re.findall(r"^set_(input|output)_delay (-?[\d.]+) .*?(-min|-max)", text, re.M)
    clocks = re.findall(r"^create_(?:generated_)?clock -name (\S+)", text, re.M)
    inter = re.findall(r"^set_clock_uncertainty -\w+_from \[get_clocks \{(\S+)\}\] -\w+_to \[get_clocks \{(\S+)\}\]\s+"
                       r"-(setup|hold) ([\d.]+)", text, re.M)
    latencies = len(re.findall(r"-reference_pin", text))
    cases = re.findall(r"^set_case_analysis \S+ \[get_(port|pin)s ", text, re.M)
    budgets = {}
    for direction, value, side in delays:
        budgets.setdefault((direction, side), set()).add(float(value))
    summary = ", ".join(f"{direction} {side[1:]} " + "/".join(f"{value:g}" for value in sorted(values))
                        for (direction, side), values in sorted(budgets.items()))
    check.note(f"sdc {level}.{mode}: clocks {', '.join(clocks)}, {len(delays)} port delays ({summary}),"
               f" {latencies} against a reference register, case values on "
               + ", ".join(f"{cases.count(kind)} {kind}{'' if cases.count(kind) == 1 else 's'}" for kind in ("port", "pin")))
    if not delays or not clocks:
        check.fail(f"{path}: no port delays or no clock")
    if level == "cpe_top":
        pairs = {(launch, capture, side, float(value)) for launch, capture, side, value in inter}
        for launch, capture in (("clk", "axi_clk"), ("axi_clk", "clk")):
            if not any(item[:2] == (launch, capture) for item in pairs):
                check.fail(f"{path}: no uncertainty from {launch} to {capture}")
        check.note(f"sdc {level}.{mode}: clk to axi_clk uncertainty "
                   + ", ".join(sorted({f"{side} {value:g}" for _, _, side, value in pairs})))


def check_readback(check, path, level, mode, ports):
    """Views of one read-back session, with every endpoint timed in both modes."""
    lines = report_lines(check, path)
    found = {"lef": 0, "lib": 0, "netlist": 0, "spef": 0, "sdc": 0, "slack": 0}
    slacks = []
    for line in lines:
        kind = line.split(" ", 1)[0]
        if kind == "untimed":
            check.note(f"readback {level} {mode}: {line}")
            continue
        if kind not in found or line.startswith("slack ") and " ss:" not in line and " ff:" not in line and " tt:" not in line:
            continue
        found[kind] += 1
        if kind in ("lef", "lib") and (": no " in line):
            check.fail(f"{path}: {line}")
        elif kind == "netlist":
            match = re.search(r"(\d+) instances, (\d+) cpe_part, (\d+) fakeram_256x64, (\d+) ports", line)
            if not match:
                check.fail(f"{path}: unreadable line '{line}'")
            elif level == "cpe_top" and (match.group(2) != "4" or match.group(3) != "2"):
                check.fail(f"{path}: the top links {match.group(2)} partitions and {match.group(3)} SRAMs")
            elif ports is not None and int(match.group(4)) != ports:
                check.fail(f"{path}: {match.group(4)} ports against {ports} signal pins in the abstract")
        elif kind == "spef" and not re.search(r": 0 unannotated", line):
            check.fail(f"{path}: {line}")
        elif kind == "sdc" and not re.search(r", 0 unconstrained endpoints$", line):
            check.fail(f"{path}: {line}")
        elif kind == "slack":
            values = re.findall(r"(setup|hold) (-?[\d.]+) ps", line)
            if len(values) != 2:
                check.fail(f"{path}: unreadable line '{line}'")
            for side, value in values:
                if float(value) < 0:
                    check.fail(f"{path}: {side} slack {value} ps")
            corner = re.match(r"slack \S+ (\w+):", line)
            if len(values) == 2 and corner:
                slacks.append((mode, corner.group(1), {side: float(value) for side, value in values}))
        if kind in ("slack", "spef", "sdc", "netlist") or kind == "lef" and level == "cpe_part":
            check.note(f"readback {level} {mode}: {line}")
    wanted = {"lef": 1 if level == "cpe_top" else 2, "lib": 3 if level == "cpe_top" else 6, "netlist": 1,
              "spef": 1, "sdc": 1, "slack": 3}
    for kind, count in wanted.items():
        if found[kind] != count:
            check.fail(f"{path}: {found[kind]} '{kind}' lines, expected {count}")
    return slacks


def check_power(check, path, level):
    lines = report_lines(check, path)
    text = "\n".join(lines)
    match = re.search(r"power \S+: (\d+) instances, VDD on (\d+) pins, VSS on (\d+) pins", text)
    opened = re.search(r"open supply pins: (.*)", text)
    if not match or not opened:
        check.fail(f"{path}: no supply counts")
        return
    check.note(f"readback {level} power: {match.group(0)}; open supply pins: {opened.group(1)}")
    # The SRAM's Liberty has no supply pins, so the reader drops its two supply connections.
    expected = f"fakeram_256x64 {2 * (SRAMS[level] if level == 'cpe_part' else 2)}"
    if opened.group(1) != expected:
        check.fail(f"{path}: open supply pins '{opened.group(1)}', expected '{expected}' from the SRAMs alone")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the read-back reports")
    parser.add_argument("--views", nargs="+", required=True, help="every view file the folder must hold")
    parser.add_argument("--signoff", help="sign-off's recorded figures, to hold the read-back's slacks to")
    parser.add_argument("--signoff-suffix", default="", help="suffix of the levels' names in the sign-off figures")
    parser.add_argument("--signoff-gap", type=float, help="largest difference from sign-off in ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.signoff and args.signoff_gap is None:
        parser.error("--signoff needs --signoff-gap")
    check = Check()

    # Every view present and not empty
    for name in args.views:
        path = f"{args.dir}/{name}"
        try:
            with open(path, "rb") as file:
                if not file.read(1):
                    check.fail(f"{path}: empty")
        except OSError as error:
            check.fail(f"{path}: {error.strerror}")

    # One set of parasitics stands for every corner, and the read-back checks the SS copy's annotation
    for level in LEVELS:
        first = f"{args.dir}/{level}_{CORNERS[0]}.spef"
        for corner in CORNERS[1:]:
            other = f"{args.dir}/{level}_{corner}.spef"
            try:
                same = filecmp.cmp(first, other, shallow=False)
            except OSError:
                continue
            if not same:
                check.fail(f"{other}: differs from {first}")

    abstracts = {}
    for level in LEVELS:
        abstracts[level] = check_lef(check, f"{args.dir}/{level}.lef", level)
        for mode in MODES:
            check_sdc(check, f"{args.dir}/{level}.{mode}.sdc", level, mode)
    components = {}
    slacks = {}
    for level in LEVELS:
        ports = abstracts[level][0] if abstracts[level] else None
        slacks[level] = []
        for mode in MODES:
            slacks[level] += check_readback(check, f"{args.work}/readback_{level}_{mode}.rpt", level, mode, ports)
        components[level] = check_power(check, f"{args.work}/power_{level}.rpt", level)
    for line in report_lines(check, f"{args.work}/gds.rpt"):
        if line.startswith("FAIL"):
            check.fail(f"{args.work}/gds.rpt: {line[5:]}")
        elif line.startswith("gds "):
            check.note(line)
    if sum(line.startswith("gds ") for line in check.lines) != len(LEVELS):
        check.fail(f"{args.work}/gds.rpt: not every GDS was read")

    # Routed DEF, where the hand-off delivers it
    for level in LEVELS:
        if f"{level}.def" in args.views:
            check_def(check, f"{args.dir}/{level}.def", level, abstracts[level], components[level])

    if args.signoff:
        for level in LEVELS:
            check_signoff(check, args.signoff, level, level + args.signoff_suffix, slacks[level], args.signoff_gap)

    with open(args.report, "w") as report:
        for line in check.lines:
            report.write(line + "\n")
        for failure in check.failures:
            report.write(f"FAIL {failure}\n")
        verdict = "FAIL" if check.failures else "PASS"
        report.write(f"handoff: {verdict}, {len(args.views)} views, {len(check.failures)} failures\n")
    print(f"handoff: {'FAIL' if check.failures else 'PASS'}, {len(args.views)} views, {len(check.failures)} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
