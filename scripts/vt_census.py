#!/usr/bin/env python3
"""Threshold-voltage census by level and by role."""

import argparse
import collections
import hashlib
import os
import re
import sys

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM-Vt"}
VTS = ("RVT", "LVT", "SLVT", "SRAM-Vt")
RVT_SHARE_MIN = 30.0
PARTITION = "cpe_part"

ROLES = ("logic", "tie cells", "clock tree", "axi_clk delay chain", "hold buffers", "repeaters",
         "timing repair", "port buffers", "spares")
OUTSIDE = ("taps", "fillers")
MACROS = ("SRAM macros", "hardened partitions")

BUFFER = r"^(BUF|HB|INV|CKINV)"
SEQUENTIAL = r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)"
BUS_PORTS = re.compile(r"^sym_(in|out)_")
BUS_REGISTERS = re.compile(r"^u_pass_through\.")


class Rule:
    def __init__(self, role, label, name=None, master=None, stage=None, levels=None, used=False):
        self.role = role
        self.used = used
        self.label = label
        self.name = re.compile(name) if name else None
        self.master = re.compile(master) if master else None
        self.stage = stage
        self.levels = levels

    def matches(self, name, master, driving=()):
        return ((self.name is None or self.name.search(name))
                and (self.master is None or self.master.search(master))
                and (not self.used or name in driving))

    def required(self, level, stage):
        if self.stage is None or stage is None or stage < self.stage:
            return False
        return self.levels is None or level in self.levels


# The first rule that matches an instance gives its role. A rule with a stage must match at least one
# instance in a DEF written at that stage of the flow or later, because that stage always inserts such cells.
RULES = (
    Rule("fillers", "FILLER or DECAP master (filler_placement)", master=r"^(FILLER|DECAP)", stage=8),
    Rule("taps", "TAP_TAPCELL_ROW_ or PHY_EDGE_ROW_ name, TAPCELL master (tapcell)",
         name=r"^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)", master=r"^TAPCELL", stage=2),
    Rule("SRAM macros", "fakeram master", master=r"^fakeram", stage=2),
    Rule("hardened partitions", f"{PARTITION} master", master=rf"^{PARTITION}$", stage=2, levels=("cpe_top",)),
    Rule("logic", "spare_ name with its output connected (a spare that an engineering change used)",
         name=r"^spare_(?!tie_)", master=r"_ASAP7_75t_", used=True),
    Rule("spares", "spare_tie_ name, TIE master (spare tie cells)", name=r"^spare_tie_", master=r"^TIE", stage=4),
    Rule("spares", "spare_ name (spare cells)", name=r"^spare_", master=r"_ASAP7_75t_", stage=4),
    Rule("tie cells", "TIEHI or TIELO master (synthesis, repair_design tie fan-out)", master=r"^TIE(HI|LO)"),
    Rule("clock tree", "clkbuf_, clkload or delaybuf_ name, buffer master (clock tree builder)",
         name=r"^(clkbuf_|clkload|delaybuf_)", master=BUFFER, stage=6),
    Rule("clock tree", "sram_clock_buffer_N, buffer master (SRAM leaf buffers, cts.tcl)",
         name=r"^sram_clock_buffer_\d+$", master=BUFFER, stage=6),
    Rule("clock tree", "u_partN_clock_match_N, buffer master (partition clock-pin match, the grade's top eco.tcl)",
         name=r"^u_part\d+_clock_match_\d+$", master=BUFFER, levels=("cpe_top",)),
    Rule("axi_clk delay chain", "axi_clk_delay_N, buffer master (cts.tcl)",
         name=r"^axi_clk_delay_\d+$", master=BUFFER, stage=6, levels=("cpe_top",)),
    Rule("hold buffers", "holdN, buffer master (repair_timing -hold)", name=r"^hold\d+$", master=BUFFER),
    Rule("repeaters", "wireN, max_lengthN, load_slewN, max_capN or fanoutN, buffer master (repair_design)",
         name=r"^(wire|max_length|load_slew|max_cap|fanout)\d+$", master=BUFFER),
    Rule("timing repair", "rebufferN or splitN, buffer master (repair_timing)",
         name=r"^(rebuffer|split)\d+$", master=BUFFER),
    Rule("timing repair", "cloneN or clone_N (repair_timing gate cloning)", name=r"^clone_?\d+$"),
    Rule("timing repair", "remapN (logic rebuilt by repair_timing)", name=r"^remap\d+$"),
    Rule("port buffers", "inputN or outputN, buffer master (buffer_ports)",
         name=r"^(input|output)\d+$", master=BUFFER, stage=4),
    Rule("logic", "u_pass_through. name, register or clock gate master (pass-through bus stages)",
         name=r"^u_pass_through\.", master=SEQUENTIAL, stage=2, levels=("cpe_top",)),
    Rule("logic", "register or clock gate master, RTL name (synthesis)", master=SEQUENTIAL, stage=2),
    Rule("logic", "_N_ name (synthesis)", name=r"^_\d+_$", stage=2),
)


def read_def(path):
    """Read the components and the nets' connections of a DEF."""
    components = []
    nets = {}
    design = None
    section = None
    expected = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    section = "components"
                    expected = int(words[1])
                elif words[0] == "NETS":
                    section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1].lower() == section:
                section = None
                continue
            if section == "components":
                if words[0] == "-":
                    if len(words) < 3:
                        raise ValueError(f"unparsed component line: {line.strip()}")
                    components.append((words[1], words[2]))
                continue

            # Keep the connections, which stand before the net's first + or its ;
            if words[0] == "-":
                net = nets.setdefault(words[1], [])
                words = words[2:]
            if net is None:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("+", ";"):
                    net = None
                    break
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    net.append((words[index + 1], words[index + 2]))
                    index += 4
                    continue
                raise ValueError(f"unparsed net line: {line.strip()}")
    if expected is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if len(components) != expected:
        raise ValueError(f"{path} declares {expected} components and lists {len(components)}")
    return design, components, nets


def classify(components, driving=()):
    """Give each instance a role and a threshold voltage, and count the instances of each rule."""
    table = collections.defaultdict(collections.Counter)
    rule_counts = collections.Counter()
    rules = {}
    unclassified = []
    for name, master in components:
        match = CELL.match(master)
        vt = VT_SUFFIX[match.group(2)] if match else "macro"
        role = "unclassified"
        for rule in RULES:
            if rule.matches(name, master, driving) and (rule.role in MACROS) == (vt == "macro"):
                role = rule.role
                rule_counts[rule] += 1
                rules[name] = rule
                break
        if role == "unclassified":
            unclassified.append((name, master))
        table[role][vt] += 1
    return table, rule_counts, rules, unclassified


def bus_buffers(nets, rules, masters):
    """Buffers and inverters on the pass-through bus, traced from its ports and its registers' data pins."""
    pins = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[inst].append((pin, net))
    start = []
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN" and BUS_PORTS.search(pin):
                start.append(net)
            elif BUS_REGISTERS.search(inst) and pin in ("D", "QN", "Q"):
                start.append(net)
    found = collections.Counter()
    seen_nets = set()
    seen_cells = set()
    while start:
        net = start.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN" or inst in seen_cells or not re.search(BUFFER, masters.get(inst, "")):
                continue
            seen_cells.add(inst)
            if inst in rules:
                found[rules[inst]] += 1
            start.extend(other for _, other in pins[inst] if other != net)
    return found


def checksum(path):
    # The layout is named by its content, so that a rebuild of the same layout writes the same report.
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def stage_of(path, given):
    if given is not None:
        return given
    match = re.match(r"^(\d+)_", os.path.basename(path))
    return int(match.group(1)) if match else None


class Census:
    def __init__(self, level, source, table, rule_counts=None, unclassified=(), stage=None, bus=None):
        self.level = level
        self.source = source
        self.table = table
        self.rule_counts = rule_counts
        self.unclassified = list(unclassified)
        self.stage = stage
        self.bus = bus

    def count(self, role, vt=None):
        if vt:
            return self.table[role][vt]
        return sum(self.table[role].values())

    def shares_total(self, vt=None):
        return sum(self.count(role, vt) for role in ROLES + ("unclassified",))

    def lines(self):
        out = [f"{self.level}: {self.source}"]
        out.append(f"{'role':<28}" + "".join(f"{vt:>9}" for vt in VTS) + f"{'cells':>9}")
        for role in ROLES + ("unclassified",):
            out.append(f"{role:<28}" + "".join(f"{self.count(role, vt):>9}" for vt in VTS)
                       + f"{self.count(role):>9}")
        total = self.shares_total()
        out.append(f"{'in the Vt shares':<28}" + "".join(f"{self.shares_total(vt):>9}" for vt in VTS)
                   + f"{total:>9}")
        out.append(f"{'share':<28}" + "".join(
            f"{100.0 * self.shares_total(vt) / total if total else 0.0:>8.1f}%" for vt in VTS))
        out.append(f"{'without spares':<28}" + "".join(
            f"{self.shares_total(vt) - self.count('spares', vt):>9}" for vt in VTS)
            + f"{total - self.count('spares'):>9}")
        for role in OUTSIDE:
            out.append(f"{role + ' (not in the shares)':<28}" + "".join(
                f"{self.count(role, vt):>9}" for vt in VTS) + f"{self.count(role):>9}")
        for role in MACROS:
            out.append(f"{role:<28}" + " " * 9 * len(VTS) + f"{self.count(role):>9}")
        if self.rule_counts is not None:
            out.append("")
            bus_title = f"{'on the bus':>12}" if self.bus is not None else ""
            out.append(f"{'rule':<92}{'instances':>10}{bus_title}")
            for rule in RULES:
                if rule.levels and self.level not in rule.levels:
                    continue
                bus = f"{self.bus[rule]:>12}" if self.bus is not None else ""
                note = ""
                if rule.required(self.level, self.stage):
                    note = "  required" if self.rule_counts[rule] else "  MISSING"
                out.append(f"{rule.role + ': ' + rule.label:<92}{self.rule_counts[rule]:>10}{bus}{note}")
            if self.bus is not None:
                inserted = sum(count for rule, count in self.bus.items() if rule.role not in ("logic", "tie cells"))
                out.append(f"buffers and inverters on the pass-through bus: {sum(self.bus.values())}, "
                           f"{inserted} of them inserted by the flow")
        for name, master in self.unclassified[:10]:
            out.append(f"unclassified: {name} {master}")
        if len(self.unclassified) > 10:
            out.append(f"unclassified: {len(self.unclassified) - 10} more")
        return out

    def failures(self):
        failures = []
        slvt = sum(self.table[role]["SLVT"] for role in self.table)
        if slvt:
            failures.append(f"{slvt} SLVT instances")
        total = self.shares_total()
        rvt_share = 100.0 * self.shares_total("RVT") / total if total else 0.0
        if rvt_share < RVT_SHARE_MIN:
            failures.append(f"RVT at {rvt_share:.1f}% of cells, under {RVT_SHARE_MIN:.0f}%")
        if self.unclassified:
            failures.append(f"{len(self.unclassified)} unclassified instances")
        if self.rule_counts is not None:
            for rule in RULES:
                if rule.required(self.level, self.stage) and not self.rule_counts[rule]:
                    failures.append(f"no instance of {rule.role}: {rule.label}")
        return failures, rvt_share


def count_level(level, path, stage):
    design, components, nets = read_def(path)
    if not components:
        raise ValueError(f"{path} has no instance")
    if design and design != level:
        raise ValueError(f"{path} holds design {design}, not {level}")
    # Spares whose output drives a net serve the function
    driving = {inst for connections in nets.values() for inst, pin in connections
               if pin == "Y" and inst.startswith("spare_")}
    table, rule_counts, rules, unclassified = classify(components, driving)
    stage = stage_of(path, stage)
    stage_note = f"stage {stage}" if stage is not None else "stage unknown, no rule required"
    source = f"{path}, SHA-256 {checksum(path)}, {stage_note}"
    bus = None
    if any(inst == "PIN" and BUS_PORTS.search(pin) for connections in nets.values() for inst, pin in connections):
        bus = bus_buffers(nets, rules, dict(components))
    return Census(level, source, table, rule_counts, unclassified, stage, bus)


def assemble(top, part):
    copies = top.count("hardened partitions")
    table = collections.defaultdict(collections.Counter)
    for role in ROLES + OUTSIDE + ("SRAM macros", "unclassified"):
        for vt in VTS + ("macro",):
            table[role][vt] = top.table[role][vt] + copies * part.table[role][vt]
    source = f"cpe_top's own cells and {copies} x cpe_part"
    return Census("cpe_top assembled", source, table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("cpe_part", "cpe_top"))
    parser.add_argument("--part", help="the partition's DEF, to count the assembled design with cpe_top")
    parser.add_argument("--stage", type=int, help="flow stage of the DEF, when its name does not give it")
    parser.add_argument("--report", help="file to write the tables to")
    parser.add_argument("layout", help="the level's DEF")
    args = parser.parse_args()
    if args.part and args.level != "cpe_top":
        parser.error("--part goes with --level cpe_top")

    print(f"census: {args.level} from {args.layout}")
    try:
        censuses = []
        if args.part:
            censuses.append(count_level("cpe_part", args.part, None))
        censuses.append(count_level(args.level, args.layout, args.stage))
        if args.part:
            censuses.append(assemble(censuses[1], censuses[0]))
            if censuses[1].count("hardened partitions") == 0:
                raise ValueError(f"{args.layout} holds no {PARTITION} instance")
    except (OSError, ValueError) as error:
        print(f"census: FAIL, {error}")
        return 1

    # Print each level's tables and verdict
    output = []
    verdicts = []
    for census in censuses:
        output.extend(census.lines())
        failures, rvt_share = census.failures()
        if failures:
            verdicts.append(f"census: {census.level} FAIL, " + ", ".join(failures))
        else:
            verdicts.append(f"census: {census.level} PASS, no SLVT, RVT {rvt_share:.1f}%, every instance classified")
        output.append(verdicts[-1])
        output.append("")
    print("\n".join(output).rstrip())

    # Write the report, its first line naming the command
    if args.report:
        command = " ".join(["scripts/vt_census.py"] + sys.argv[1:])
        with open(args.report, "w") as handle:
            handle.write(f"Written by {command}\n\n")
            handle.write("\n".join(output).rstrip() + "\n")
        print(f"census: report in {args.report}")
    return 1 if any(" FAIL, " in verdict for verdict in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
