#!/usr/bin/env python3
"""Power breakdown by class and function."""

import argparse
import collections
import csv
import gzip
import json
import re
import sys
import time
import tomllib
from pathlib import Path

PARTITION = "cpe_part"
TOLERANCE_MW = 0.01
PASS_THROUGH_ESTIMATE_MW = 13.0

# key of the pending list for a missed bound on the top's own instances, without a colon as it is no sign-off item
TOP_OWN_KEY = "power_breakdown_top_own"

CORDIC = "Lane CORDIC"
UNWRAP = "Lane phase unwrap"
WEIGHTS = "Lane evaluators and weights"
SUMS = "Lane running sums"
LANE_OTHER = "Lane other registers"
HISTORY = "Lane history"
HISTORY_SRAMS = "Lane history SRAMs, Liberty"
REDUCTION = "Reduction"
COEFFICIENTS = "Coefficient path"
CONTROL = "Partition control"
SOLVE = "Solvers, x and y"
FAST = "Fast loop"
SLOW = "Slow loop"
SLOW_SRAMS = "Slow loop SRAM windows, Liberty"
PASS = "Pass-through"
REGISTERS = "Register file and status"
PAIRS = "Sum pairs and combine"
BROADCAST = "Coefficient broadcast"
DISPERSION = "Dispersion update port"
RESET = "Reset"
WIRING = "Partition and scan wiring"
CLOCK_TREE = "Clock tree"
REPAIR = "Hold and repair buffers"
SPARES = "Unused spare cells"
UNREAD = "Logic that nothing reads"
ASSUMED = "SRAMs, assumed power"
PARTITIONS = "Partitions"

ROWS = {
    "cpe_part": (CORDIC, UNWRAP, WEIGHTS, SUMS, LANE_OTHER, HISTORY, HISTORY_SRAMS, REDUCTION, COEFFICIENTS,
                 CONTROL, CLOCK_TREE, REPAIR, SPARES, UNREAD),
    "cpe_top": (SOLVE, FAST, SLOW, SLOW_SRAMS, PASS, REGISTERS, PAIRS, BROADCAST, DISPERSION, RESET, WIRING,
                CLOCK_TREE, REPAIR, SPARES, UNREAD),
}

# Instances by name, first match first. CONE sends a logic cell to the row of the endpoints that it feeds.
CONE = "cone"
LANE = r"^g_lane\[\d+\]\.u_lane\."
FLOW_RULES = (
    (r"^(clkbuf_|clkinv_|clkload|delaybuf_|sram_clock_buffer_\d+$|axi_clk_delay_\d+$|u_part\d+_clock_match_\d+$)",
     CLOCK_TREE),
    (r"^(rebuffer|split|hold|input|output|wire|max_length|load_slew|max_cap|fanout|clone_?)\d+$", REPAIR),
    (r"^(_\d+_|remap\d+)$", CONE),
)
NAME_RULES = {
    "cpe_part": (
        (LANE + r"u_history\.g_bank\[\d+\]\.u_sram\.", HISTORY_SRAMS),
        (LANE + r"u_history\.", HISTORY),
        (LANE + r"u_cordic\.", CORDIC),
        (LANE + r"(prediction_delay|residual)\[", UNWRAP),
        (LANE + r"(u_unwrap_eval|u_correction_eval)\.", WEIGHTS),
        (LANE + r"(unwrap_frequency_sq|rotation_frequency_sq|correction_base|residual_e1[34]|linear_e1[34]"
         r"|quadratic_e14)\[", WEIGHTS),
        (LANE + r"sum_[xy][012]\[", SUMS),
        (LANE, LANE_OTHER),
        (r"^in_data\[", LANE_OTHER),
        (r"^u_reduce\.", REDUCTION),
        (r"^(coef|latched|unwrap_e[12]|correction_s1)\[", COEFFICIENTS),
        (r"^(u_coef_gate|u_latch_gate)\.", COEFFICIENTS),
        (r"^(u_framer|u_history_control)\.", CONTROL),
        (r"^(taken_tag|cycle_tag|hold_tag|offset_tag|part_index|rotation|rotation_s1)\[", CONTROL),
        (r"^(in_valid|in_sob|group_write|block_write|corr_valid|corr_first)\$", CONTROL),
    ) + FLOW_RULES,
    "cpe_top": (
        (r"^u_solve_[xy]\.", SOLVE),
        (r"^u_fast_loop\.", FAST),
        (r"^u_slow_loop\.u_window_[xy]\.", SLOW_SRAMS),
        (r"^u_slow_loop\.", SLOW),
        (r"^u_pass_through\.", PASS),
        (r"^(u_axi_regs|u_status)\.", REGISTERS),
        (r"^(u_pair_low|u_pair_high|u_combine)\.", PAIRS),
        (r"^u_coef_bcast\.", BROADCAST),
        (r"^u_cd_upd_slice\.", DISPERSION),
        (r"^u_reset\.", RESET),
    ) + FLOW_RULES,
}

# The logic in front of an SRAM belongs to the SRAM's owner, not to the row of its Liberty power
SRAM_OWNERS = {HISTORY_SRAMS: HISTORY, SLOW_SRAMS: SLOW}

# Ports of the level and pins of the partitions, by name
PORT_RULES = {
    "cpe_part": (
        (r"^clk$", CLOCK_TREE),
        (r"^(pe_data|corr_data)$", LANE_OTHER),
        (r"^coef_", COEFFICIENTS),
        (r"^sum_", REDUCTION),
        (r"^(rst_n|part_id|pe_valid|pe_sob|corr_valid|corr_first|frame_err|hist_full|scan_en|scan_in|scan_out)$",
         CONTROL),
    ),
    "cpe_top": (
        (r"^(clk|axi_clk)$", CLOCK_TREE),
        (r"^rst_n$", RESET),
        (r"^s_axi_", REGISTERS),
        (r"^sym_", PASS),
        (r"^cd_upd_", DISPERSION),
        (r"^coef_", BROADCAST),
        (r"^(pe_valid|pe_sob|pe_data|corr_valid|corr_first|corr_data|part_id|scan_en|scan_in|scan_out)$", WIRING),
    ),
}

CLASSES = ("clock", "sequential", "combinational", "macro")
CLASS_ROWS = {"clock": "Clock network", "sequential": "Sequential", "combinational": "Combinational",
              "macro": "SRAMs, Liberty"}
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def read_power(path):
    """Instances of nonzero power, each with its cell and internal, switching, leakage and total mW."""
    power = {}
    skipped = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} does not have the columns instance, cell, internal_w, switching_w, leakage_w, total_w")
        for line in handle:
            # Skip the fillers and taps before splitting, because they are most of the rows
            if line.endswith("\t0.0\n"):
                skipped += 1
                continue
            fields = line.rstrip("\n").split("\t")
            values = [float(field) * 1e3 for field in fields[2:6]]
            if values[3] == 0.0:
                skipped += 1
                continue
            power[fields[0]] = (fields[1], values)
    return power, skipped


def read_lefs(paths):
    """Each macro's class, pin directions and clock pins."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if macro is None:
                    if line.startswith("MACRO "):
                        name = words[1]
                        macro = macros[name] = {"class": None, "pins": {}, "clocks": set()}
                elif line.startswith("END ") and words[1] == name:
                    macro = pin = None
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1].split("[")[0] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[:2] == ["USE", "CLOCK"]:
                    macro["clocks"].add(pin)
    return macros


def read_liberty(paths):
    """Names of the cells, of those with a flip-flop or latch, and of the clock gates."""
    cells = set()
    registers = set()
    gates = set()
    group = re.compile(r'^\s*(?:cell\s*\(\s*"?(\w+)|(ff|latch)\s*\(|(clock_gating_integrated_cell)\s*:)', re.M)
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        for match in group.finditer(text):
            if match[1]:
                cell = match[1]
                cells.add(cell)
            elif match[2]:
                registers.add(cell)
            else:
                gates.add(cell)
    return cells, registers - gates, gates


def plain(name):
    """A name as the power table prints it, without the escape."""
    name = name.strip()
    return name[1:].replace(" ", "") if name.startswith("\\") else name


def read_netlist(path):
    """The module's name, each instance's cell and (pin, net) pairs, and the port bits by direction."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    declaration = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
    buses = {}
    ports = {"input": [], "output": [], "inout": []}
    instances = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            if module is not None:
                fail(f"{path} holds more than one module")
            module = statement.split()[1].split("(")[0]
            continue

        # declare the ports and buses
        if match := declaration.match(statement):
            for name in (plain(name) for name in match[4].split(",")):
                if match[2]:
                    high, low = int(match[2]), int(match[3])
                    buses[name] = range(max(high, low), min(high, low) - 1, -1)
                    bits = [f"{name}[{index}]" for index in buses[name]]
                else:
                    bits = [name]
                if match[1] != "wire":
                    ports[match[1]].extend(bits)
            continue
        if statement.startswith("assign "):
            fail(f"{path} has an assign statement, which is not traced: {statement[:80]}")

        # connect the instance's pins, bit by bit
        match = instance.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement {statement[:80]}")
        pins = []
        for pin, expression in connection.findall(match[3]):
            expression = expression.strip()
            items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            for item in (plain(item) for item in items):
                if not item or re.match(r"^\d*'[bhdo]", item):
                    continue
                if item in buses:
                    pins.extend((pin, f"{item}[{index}]") for index in buses[item])
                else:
                    pins.append((pin, item))
        instances[plain(match[2])] = (match[1], pins)
    if module is None:
        fail(f"{path} holds no module")
    return module, instances, ports


def first_rule(rules, name):
    return next((row for pattern, row in rules if pattern.search(name)), None)


class Design:
    """The level's netlist as cells and nets, with the direction of every pin."""

    def __init__(self, instances, ports, macros, liberty_cells, registers, gates):
        self.cells = {}
        self.kinds = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.input_ports = set(ports["input"])
        self.output_ports = set(ports["output"])
        self.clock_pins = {cell: macro["clocks"] for cell, macro in macros.items()}
        unknown = set()
        for name, (cell, pins) in instances.items():
            macro = macros.get(cell)
            if macro is None or (macro["class"] != "BLOCK" and cell not in liberty_cells):
                unknown.add(cell)
                continue
            self.cells[name] = cell
            if macro["class"] == "BLOCK":
                self.kinds[name] = "macro"
            elif cell in gates:
                self.kinds[name] = "gate"
            elif cell in registers:
                self.kinds[name] = "register"
            else:
                self.kinds[name] = "logic"
            for pin, net in pins:
                direction = macro["pins"].get(pin)
                if direction is None:
                    fail(f"the LEF of {cell} has no pin {pin}, which {name} connects")
                if direction == "OUTPUT":
                    self.outputs[name].append((pin, net))
                    self.driver[net] = name
                else:
                    self.inputs[name].append((pin, net))
                    self.loads[net].append((name, pin))
        if unknown:
            fail(f"the LEF and Liberty files given do not both describe {', '.join(sorted(unknown))}")

    def clocked(self, name, pin):
        return pin in self.clock_pins[self.cells[name]]

    def clock_nets(self):
        """The clock roots, and every net from them through buffers, logic and clock gates to the clock pins."""
        roots = set()
        seen = set()
        stack = [net for name, kind in self.kinds.items() if kind in ("register", "gate")
                 for pin, net in self.inputs[name] if self.clocked(name, pin)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net)
            kind = self.kinds.get(name)
            if kind == "logic" and len(self.inputs[name]) == 1:
                stack.append(self.inputs[name][0][1])
            elif kind == "gate":
                stack.extend(net for pin, net in self.inputs[name] if self.clocked(name, pin))
            else:
                roots.add(net)
        nets = set(roots)
        stack = list(roots)
        while stack:
            for name, pin in self.loads[stack.pop()]:
                kind = self.kinds[name]
                if kind == "logic" or (kind == "gate" and self.clocked(name, pin)):
                    for _, net in self.outputs[name]:
                        if net not in nets:
                            nets.add(net)
                            stack.append(net)
        return roots, nets

    def logic_order(self):
        """The logic cells, each after every logic cell that drives it."""
        waiting = {}
        for name, kind in self.kinds.items():
            if kind == "logic":
                waiting[name] = sum(1 for _, net in self.inputs[name]
                                    if self.kinds.get(self.driver.get(net)) == "logic")
        order = [name for name, count in waiting.items() if count == 0]
        for name in order:
            for _, net in self.outputs[name]:
                for load, _ in self.loads[net]:
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            order.append(load)
        if len(order) != len(waiting):
            looped = sorted(name for name, count in waiting.items() if count > 0)
            fail(f"{plural(len(looped), 'logic cell')} in combinational loops, for example {', '.join(looped[:5])}")
        return order


class Cones:
    """The endpoints that each logic cell feeds, and the sources that feed it."""

    def __init__(self, design, level, name_rules, port_rules):
        self.design = design

        # label the endpoints: registers, clock gates and SRAMs by name, ports and partition pins by name
        labels = collections.defaultdict(list)
        for name, kind in design.kinds.items():
            if kind == "macro" and design.cells[name] == PARTITION:
                for pin, _ in design.inputs[name]:
                    labels[self.port_row(port_rules, pin, f"the partition pin {name}/{pin}")].append((name, pin))
            elif kind != "logic":
                row = first_rule(name_rules, name)
                if row in (None, CONE):
                    fail(f"no rule places the {kind} {name}")
                labels[SRAM_OWNERS.get(row, row)].append((name, None))
        self.port_rows = {port: self.port_row(port_rules, port.split("[")[0], f"the port {port}")
                          for port in design.input_ports | design.output_ports}
        for port in design.output_ports:
            labels[self.port_rows[port]].append((None, port))

        # number the endpoints row by row, so that each row's endpoints are one range of bits
        bit_of = {}
        self.ranges = []
        for row in [row for row in ROWS[level] if row in labels] + sorted(set(labels) - set(ROWS[level])):
            start = len(bit_of)
            for label in labels[row]:
                bit_of[label] = len(bit_of)
            self.ranges.append((row, start, (1 << (len(bit_of) - start)) - 1))

        # gather each net's endpoints
        net_bits = collections.defaultdict(int)
        for net, loads in design.loads.items():
            for name, pin in loads:
                kind = design.kinds[name]
                if kind == "macro" and design.cells[name] == PARTITION:
                    net_bits[net] |= 1 << bit_of[(name, pin)]
                elif kind != "logic":
                    net_bits[net] |= 1 << bit_of[(name, None)]
        for port in design.output_ports:
            net_bits[port] |= 1 << bit_of[(None, port)]

        # gather the cones from the endpoints back
        order = design.logic_order()
        self.cone = {}
        for name in reversed(order):
            mask = 0
            for _, net in design.outputs[name]:
                mask |= net_bits.get(net, 0)
                for load, _ in design.loads[net]:
                    mask |= self.cone.get(load, 0)
            self.cone[name] = mask

        # gather the sources from the inputs on: bit 0 for a register or macro, one bit for each port row
        self.port_bits = {row: 2 << index for index, row in enumerate(ROWS[level])}
        self.sources = {}
        for name in order:
            mask = 0
            for _, net in design.inputs[name]:
                driver = design.driver.get(net)
                if driver in self.sources:
                    mask |= self.sources[driver]
                elif driver is not None:
                    mask |= 1
                elif net in design.input_ports:
                    mask |= self.port_bits[self.port_rows[net]]
            self.sources[name] = mask

    @staticmethod
    def port_row(port_rules, name, what):
        row = first_rule(port_rules, name)
        if row is None:
            fail(f"no rule places {what}")
        return row

    def reached(self, name):
        """{row: endpoints} of the cell's cone."""
        mask = self.cone[name]
        return {row: count for row, start, width in self.ranges if (count := ((mask >> start) & width).bit_count())}

    def row_of(self, name, by_port=True):
        """The cell's row, the number of rows that its cone reaches, and how it was found."""
        fed = self.sources[name]
        if by_port and fed and not fed & 1:
            rows = [row for row, bit in self.port_bits.items() if fed & bit]
            if len(rows) == 1:
                return rows[0], 1, "port"
        reached = self.reached(name)
        if not reached:
            return None, 0, None
        most = max(reached.values())
        return next(row for row, count in reached.items() if count == most), len(reached), "cone"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's run folder of the level")
    parser.add_argument("--limits", required=True, type=Path, help="the level's limits, with [power] macro_mw")
    parser.add_argument("--netlist", required=True, type=Path, help="the level's routed netlist")
    parser.add_argument("--lef", required=True, nargs="+", type=Path, help="LEF files of the cells and macros")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="Liberty files of the cells")
    parser.add_argument("--part-report", type=Path, help="the partition's report.json, for the top")
    parser.add_argument("--power", type=Path, help="instance power table, instead of the run's power/instances.tsv")
    parser.add_argument("--report", type=Path, help="sign-off report, instead of the run's report.json")
    parser.add_argument("--text", type=Path, help="copy of the printed tables to write")
    parser.add_argument("--rst", type=Path, help="reStructuredText tables to write")
    parser.add_argument("--csv", type=Path, help="power by group and class to write")
    parser.add_argument("--placement", type=Path, help="each instance's row and how it was found, to write")
    parser.add_argument("--compare", type=Path, help="an earlier CSV to compare with")
    parser.add_argument("--top-own-max", type=float,
                        help="bound in mW on the top's own instances, apart from its partitions and assumed SRAMs")
    parser.add_argument("--pending", type=Path, help="the pending list, which names a missed --top-own-max")
    parser.add_argument("--pass-through-estimate", type=float, default=PASS_THROUGH_ESTIMATE_MW,
                        help="estimate in mW of the pass-through with its wire buffers")
    args = parser.parse_args()
    started = time.monotonic()

    # read sign-off's figures and the assumed SRAM power
    report_path = args.report or args.signoff / "report.json"
    report = json.loads(report_path.read_text())
    run, level, figures = report["name"], report["top"], report["figures"]
    if level not in ROWS:
        fail(f"{report_path} signs off {level}, and only {' and '.join(ROWS)} have rules")
    if "power_mw" not in figures or "power" not in report["checks"]:
        fail(f"{report_path} has no power figures")
    assumed_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    say(f"{run}: sign-off's power_mw is {figures['power_mw']:.3f} mW; {args.limits} assumes "
        + (", ".join(f"{milliwatts} mW per {cell}" for cell, milliwatts in assumed_mw.items()) or "no macro power"))

    # read the instance power
    power_path = args.power or args.signoff / "power" / "instances.tsv"
    say(f"reading {power_path}")
    power, skipped = read_power(power_path)
    say(f"{len(power)} instances draw power, {skipped} rows of zero power skipped")

    # read the cells and the netlist
    say(f"reading {len(args.lef)} LEF and {len(args.liberty)} Liberty files")
    macros = read_lefs(args.lef)
    liberty_cells, registers, gates = read_liberty(args.liberty)
    say(f"{len(liberty_cells)} Liberty cells, {len(registers)} of them registers and {len(gates)} clock gates")
    say(f"reading {args.netlist}")
    module, instances, ports = read_netlist(args.netlist)
    if module != level:
        fail(f"{args.netlist} holds {module}, and {report_path} signs off {level}")
    design = Design(instances, ports, macros, liberty_cells, registers, gates)
    say(f"{len(instances)} instances, {len(design.input_ports)} input and {len(design.output_ports)} output port "
        "bits")
    missing = sorted(name for name in power if name not in design.cells)
    if missing:
        fail(f"{plural(len(missing), 'instance')} of the power table not in the netlist, for example "
             f"{', '.join(missing[:5])}")
    for name, (cell, _) in power.items():
        if design.cells[name] != cell:
            fail(f"{name} is a {cell} in the power table and a {design.cells[name]} in the netlist")

    # sort the instances into classes
    roots, clock_nets = design.clock_nets()
    say(f"clock network: {len(clock_nets)} nets from {', '.join(sorted(roots))}")
    classes = {}
    for name in power:
        kind = design.kinds[name]
        if kind == "macro":
            classes[name] = "macro"
        elif kind == "gate" or (kind == "logic" and any(net in clock_nets for _, net in design.outputs[name])):
            classes[name] = "clock"
        elif kind == "register":
            classes[name] = "sequential"
        else:
            classes[name] = "combinational"

    # place the instances by name
    name_rules = [(re.compile(pattern), row) for pattern, row in NAME_RULES[level]]
    port_rules = [(re.compile(pattern), row) for pattern, row in PORT_RULES[level]]
    rows = {}
    unplaced = []
    for name in power:
        row = first_rule(name_rules, name)
        if row is None and name.startswith("spare_"):
            # A spare that an engineering change connected works as logic
            used = any(net in design.output_ports or any(not load.startswith("spare_") for load, _ in design.loads[net])
                       for _, net in design.outputs[name])
            row = CONE if used else SPARES
        if row is None and re.match(r"^TIE(HI|LO)", design.cells[name]):
            row = CONE
        if row is None or (row == CONE and design.kinds[name] != "logic"):
            unplaced.append(name)
        else:
            rows[name] = row

    # place the logic cells by their cones
    say("tracing the logic cones")
    cones = Cones(design, level, name_rules, port_rules)
    found = {name: "name" for name in rows}
    split = 0
    for name in [name for name, row in rows.items() if row == CONE]:
        row, reached, how = cones.row_of(name)
        if row is None and not cones.reached(name):
            # a synthesized cell whose outputs reach no register, macro or port, such as an adder's unused carry
            rows[name], found[name] = UNREAD, "unread"
            continue
        if row is None:
            unplaced.append(name)
            continue
        rows[name], found[name] = row, how
        split += reached > 1
    by_port = sum(1 for how in found.values() if how == "port")
    by_cone = sum(1 for how in found.values() if how == "cone")
    say(f"{by_cone + by_port} logic cells placed: {by_cone} by their cones, {split} of which reach several rows "
        f"and go to the row with most endpoints, and {by_port} fed by one row's input ports alone, by the port")
    if unplaced:
        for name in sorted(unplaced)[:50]:
            say(f"no rule places {name} ({power[name][0]}, {power[name][1][3]:.6f} mW)")
        fail(f"no rule places {plural(len(unplaced), 'instance')} of nonzero power")

    # sum by row and class
    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = collections.Counter()
    for name, (cell, values) in power.items():
        key = (rows[name], classes[name])
        counts[key] += 1
        table[key] = [summed + value for summed, value in zip(table[key], values)]
    own = [sum(values[column] for values in table.values()) for column in range(4)]
    own_cells = sum(counts.values())

    # add the assumed SRAM power
    srams = collections.Counter(cell for cell in design.cells.values() if cell in assumed_mw)
    for cell in assumed_mw:
        if not srams[cell]:
            fail(f"{args.limits} assumes power for {cell}, which {args.netlist} does not hold")
    assumed_total = sum(assumed_mw[cell] * count for cell, count in srams.items())
    assumed_text = ", ".join(f"{count} x {assumed_mw[cell]}" for cell, count in srams.items())

    # add the partitions at their own run's power, and see whether sign-off counted them
    # Sign-off counts a partition only when it finds the partition's own run passing on the same GDS, and says in
    # a note of its power check which way it went.
    partitions = sum(1 for cell in design.cells.values() if cell == PARTITION)
    partition_mw = 0.0
    included = True
    if partitions:
        if args.part_report is None:
            fail(f"{level} holds {partitions} partitions, so --part-report is needed")
        partition_mw = json.loads(args.part_report.read_text())["figures"]["power_mw"]
        say(f"each of the {partitions} partitions draws {partition_mw:.3f} mW by {args.part_report}")
        notes = report["checks"]["power"].get("notes", [])
        stated = [float(match[1]) for note in notes
                  if (match := re.search(rf"each {PARTITION} counts with the (\S+) mW of its own run", note))]
        if stated:
            if f"{partition_mw:.4g}" != f"{stated[0]:.4g}":
                fail(f"sign-off counted each partition at {stated[0]} mW, and {args.part_report} gives "
                     f"{partition_mw:.4f} mW")
        elif any(re.search(rf"the power of .*\b{PARTITION}\b.* is only what Liberty", note) for note in notes):
            included = False
            levels = report["checks"].get("levels", {}).get("items", [])
            reason = "; ".join(item["text"] for item in levels if item["status"] != "pass")
            say(f"NOTE, sign-off's power_mw of {run} leaves the partitions out"
                + (f" (levels: {reason})" if reason else "") + ", so the sums are checked without them")
        else:
            fail(f"{report_path} does not say whether it counted the partitions")
    partitions_total = partitions * partition_mw
    included_total = partitions_total if included else 0.0
    total = own[3] + assumed_total + partitions_total

    # check the sums against sign-off
    class_sums = {cls: [sum(values[column] for (_, c), values in table.items() if c == cls) for column in range(4)]
                  for cls in CLASSES}
    ours = dict(zip(FIGURES, (own[3] + assumed_total + included_total, own[0], own[1], own[2],
                              class_sums["clock"][3], class_sums["sequential"][3], class_sums["combinational"][3],
                              class_sums["macro"][3] + assumed_total + included_total)))
    difference = ours["power_mw"] - figures["power_mw"]
    matched = abs(difference) <= TOLERANCE_MW

    # print the class table and sign-off's figures
    partition_row = f"{PARTITIONS} ({partitions} x {partition_mw:.3f})"
    lines = [f"Power of {run} by class (mW)"]
    class_table = [(CLASS_ROWS[cls], class_sums[cls], sum(n for (_, c), n in counts.items() if c == cls))
                   for cls in CLASSES]
    class_table.append((f"{ASSUMED} ({assumed_text})", [None, None, None, assumed_total], sum(srams.values())))
    if partitions:
        class_table.append((partition_row, [None, None, None, partitions_total], partitions))
    class_table.append(("Total", own[:3] + [total], own_cells + partitions))
    lines += text_table(class_table, total)
    lines += ["", f"{run} against sign-off's figures (mW)"
              + ("" if included else ", without the partitions, as sign-off counted them"),
              f"{'figure':<26}{'sign-off':>11}{'breakdown':>11}{'difference':>12}"]
    for figure, value in ours.items():
        theirs = figures.get(figure)
        if theirs is None:
            lines.append(f"{figure:<26}{'-':>11}{value:>11.3f}")
        else:
            lines.append(f"{figure:<26}{theirs:>11.3f}{value:>11.3f}{round(value - theirs, 3) + 0.0:>+12.3f}")

    # print the function table
    function_table = []
    for row in ROWS[level]:
        values = [sum(values[column] for (r, _), values in table.items() if r == row) for column in range(4)]
        function_table.append((row, values, sum(n for (r, _), n in counts.items() if r == row)))
    function_table.append((f"Instances of {level}", own, own_cells))
    function_table.append((f"{ASSUMED} ({assumed_text})", [None, None, None, assumed_total], sum(srams.values())))
    if partitions:
        function_table.append((partition_row, [None, None, None, partitions_total], partitions))
    function_table.append(("Total", own[:3] + [total], own_cells + partitions))
    lines += ["", f"Power of {run} by function (mW)"] + text_table(function_table, total)
    if partitions:
        lines.append(f"The top's own instances draw {own[3]:.3f} mW, apart from the {assumed_total:.3f} mW assumed "
                     f"for its SRAMs and the {partitions_total:.3f} mW of its partitions.")

    # find the pass-through's share of the buffers
    if level == "cpe_top":
        shares = {}
        for group in (REPAIR, CLOCK_TREE):
            mostly = alone = 0.0
            cells = 0
            for name, row in rows.items():
                if row == group and found[name] == "name" and name in cones.cone:
                    target, reached, _ = cones.row_of(name, by_port=False)
                    if target == PASS:
                        cells += 1
                        mostly += power[name][1][3]
                        alone += power[name][1][3] if reached == 1 else 0.0
            shares[group] = (mostly, alone, cells)
        own_pass = sum(values[3] for (row, _), values in table.items() if row == PASS)
        mostly, alone, cells = shares[REPAIR]
        lines += ["", f"Pass-through with its wire buffers: {own_pass:.3f} mW in its own cells and {mostly:.3f} mW in "
                  f"the {cells} hold and repair buffers on its nets ({alone:.3f} mW on its nets alone), "
                  f"{own_pass + mostly:.3f} mW against the estimate of {args.pass_through_estimate:.1f} mW "
                  f"({own_pass + mostly - args.pass_through_estimate:+.3f} mW)"]
        mostly, alone, cells = shares[CLOCK_TREE]
        lines.append(f"The {cells} clock tree cells that clock mainly the pass-through draw {mostly:.3f} mW more "
                     f"({alone:.3f} mW for it alone), which the line above leaves out.")
    text = "\n".join(lines) + "\n"
    print(text, flush=True)

    # compare with an earlier CSV
    csv_rows = [[level, row, cls, counts[(row, cls)]] + [f"{value:.6f}" for value in table[(row, cls)]]
                for row in ROWS[level] for cls in CLASSES if (row, cls) in table]
    csv_rows.append([level, ASSUMED, "assumed", sum(srams.values()), "", "", "", f"{assumed_total:.6f}"])
    if partitions:
        csv_rows.append([level, PARTITIONS, "partition", partitions, "", "", "", f"{partitions_total:.6f}"])
    if args.compare:
        print(compare(args.compare, csv_rows), flush=True)

    if not matched:
        fail(f"the sum {ours['power_mw']:.3f} mW differs from sign-off's power_mw {figures['power_mw']:.3f} mW "
             f"by {difference:+.3f} mW, more than {TOLERANCE_MW} mW")

    # hold the top's own instances to their bound
    # Sign-off's block goal counts each partition at its own run's figure, so a top's own miss could hide behind
    # partitions under their goal. A miss fails here, and the pending list says why it stands.
    if args.top_own_max is not None:
        if not partitions:
            fail(f"--top-own-max bounds a top's own instances, and {run} has no partitions")
        if own[3] > args.top_own_max:
            listed = args.pending is not None and TOP_OWN_KEY in pending_keys(args.pending)
            fail(f"the top's own instances draw {own[3]:.3f} mW, above {args.top_own_max:.1f} mW"
                 + (f" ({TOP_OWN_KEY} is in {args.pending})" if listed else ""))
        say(f"the top's own instances draw {own[3]:.3f} mW, within {args.top_own_max:.1f} mW")

    # write the files
    if args.text:
        args.text.write_text(text)
    if args.rst:
        args.rst.write_text(rst_table(f"Power of {run} by class (mW)", class_table, total) + "\n"
                            + rst_table(f"Power of {run} by function (mW)", function_table, total))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "group", "class", "cells", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw"])
            writer.writerows(csv_rows)
    if args.placement:
        with open(args.placement, "w") as handle:
            handle.write("instance\tcell\tclass\trow\tplaced_by\tendpoints\ttotal_mw\n")
            for name in sorted(power):
                reached = ";".join(f"{row}:{count}" for row, count in cones.reached(name).items()) \
                    if name in cones.cone else ""
                handle.write(f"{name}\t{power[name][0]}\t{classes[name]}\t{rows[name]}\t{found[name]}\t{reached}\t"
                             f"{power[name][1][3]:.6g}\n")
    written = [str(path) for path in (args.text, args.rst, args.csv, args.placement) if path]
    say(f"PASS, {ours['power_mw']:.3f} mW against sign-off's {figures['power_mw']:.3f} mW"
        + (f"; wrote {', '.join(written)}" if written else "") + f" ({time.monotonic() - started:.0f} s)")


def pending_keys(path):
    """Keys of the pending list, the first word of each line."""
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def text_table(rows, total):
    lines = [f"{'':<40}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}{'cells':>8}"]
    for name, values, cells in rows:
        numbers = "".join(f"{value:>{width}.3f}" if value is not None else " " * width
                          for value, width in zip(values, (10, 11, 10, 10)))
        lines.append(f"{name:<40}{numbers}{100 * values[3] / total:>7.1f}%{cells:>8}")
    return lines


def rst_table(title, rows, total):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 40 12 12 12 12 10 10", "",
             "   * - Group", "     - Internal", "     - Switching", "     - Leakage", "     - Total", "     - Share",
             "     - Cells"]
    for name, values, cells in rows:
        lines.append(f"   * - {name}")
        lines += [f"     - {value:.3f}" if value is not None else "     -" for value in values]
        lines += [f"     - {100 * values[3] / total:.1f} %", f"     - {cells}"]
    return "\n".join(lines) + "\n"


def compare(path, rows):
    """Each group's and each class's total against an earlier CSV."""
    with open(path, newline="") as handle:
        earlier = list(csv.DictReader(handle))
    later = [dict(zip(("level", "group", "class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"),
                      row)) for row in rows]
    lines = [f"Change against {path} (mW)", f"{'':<40}{'before':>10}{'after':>10}{'change':>10}"]
    for column in ("group", "class"):
        before = collections.defaultdict(float)
        after = collections.defaultdict(float)
        for sums, table in ((before, earlier), (after, later)):
            for row in table:
                sums[row[column]] += float(row["total_mw"])
        for key in list(after) + [key for key in before if key not in after]:
            old = f"{before[key]:>10.3f}" if key in before else f"{'-':>10}"
            new = f"{after[key]:>10.3f}" if key in after else f"{'-':>10}"
            lines.append(f"{key:<40}{old}{new}{after.get(key, 0.0) - before.get(key, 0.0):>+10.3f}")
        old, new = sum(before.values()), sum(after.values())
        lines += [f"{'Total':<40}{old:>10.3f}{new:>10.3f}{new - old:>+10.3f}", ""]
    return "\n".join(lines)


if __name__ == "__main__":
    main()
