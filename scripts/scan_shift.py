#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys
import time

KIT_CELLS = "verilog/stdcell"
REPO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
HARNESS = "tb/scan/scan_tb.sv"
PART_CHAIN = "tb/scan/scan_part_chain.sv"
CLOCK_TO_Q = 0.05
EXTRA_CYCLES = 256
CLOCK_TREE = r"(BUF|HB|CKBUF|INV|CKINV)"
CLOCK_DEAD_ENDS = r"(SDF|DFF|DHL|DLL|TIE|fakeram|cpe_part)"

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
CHAIN_COUNT = re.compile(r"scan: chain (\d+) has (\d+) flops")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")


class ScanError(Exception):
    pass


def log(tag, message):
    print(f"{tag}: {message}", flush=True)


def net_name(text):
    return text.strip().replace(" ", "")


# Split a netlist module into its ports and its statements
def read_module(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(";") + 1
    ports = {}
    cells = {}
    assigns = {}
    for statement in text[start:].split(";"):
        statement = statement.strip()
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, name = port.groups()
            ports[name] = (direction, None if msb is None else (int(msb), int(lsb)))
            continue
        if not statement or statement.startswith(("wire", "endmodule", "module")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ScanError(f"{path}: unparsed statement {statement[:80]!r}")
        master, name, body = match.groups()
        cells[name.strip()] = (master, dict(expand_pins(body)))
    return ports, cells, assigns


# Give each bit of a bus pin its own entry, the first net of a concatenation being the top bit
def expand_pins(body):
    for pin, net in PIN.findall(body):
        net = net.strip()
        if net.startswith("{"):
            bits = [net_name(bit) for bit in net[1:-1].split(",")]
            for offset, bit in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - offset}]", bit
        else:
            yield pin, net_name(net)


# Read the kit's cell models, keyed by master, with their output pins
def read_kit_models(kit):
    folder = os.path.join(kit, KIT_CELLS)
    if not os.path.isdir(folder):
        raise ScanError(f"missing {folder}")
    blocks = {}
    for file in sorted(os.listdir(folder)):
        if not file.startswith("asap7sc7p5t_"):
            continue
        with open(os.path.join(folder, file)) as handle:
            text = handle.read()
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.S | re.M):
            blocks.setdefault(match.group(2), match.group(0))
    return blocks


def output_pins(text):
    pins = set()
    for declaration in re.findall(r"\boutput\b([^;]*);", text):
        declaration = re.sub(r"\b(logic|reg|wire)\b|\[[^]]*\]", " ", declaration)
        pins.update(name for name in re.findall(r"\w+", declaration))
    return pins


# Map each master to its outputs, the partition and the project's own models included
def master_outputs(kit_blocks, masters, part_ports):
    outputs = {}
    for path in REPO_MODELS:
        with open(path) as handle:
            text = handle.read()
        outputs[re.search(r"module\s+(\w+)", text).group(1)] = output_pins(text)
    for master in masters:
        if master in outputs:
            continue
        if master == "cpe_part":
            if part_ports is None:
                raise ScanError("the netlist holds cpe_part, and no partition netlist was given")
            pins = set()
            for name, (direction, bits) in part_ports.items():
                if direction == "output":
                    pins.update([name] if bits is None else
                                [f"{name}[{bit}]" for bit in range(min(bits), max(bits) + 1)])
            outputs[master] = pins
            continue
        rvt = re.sub(r"_L$", "_R", master)
        if rvt not in kit_blocks:
            raise ScanError(f"no model for {master}")
        outputs[master] = output_pins(kit_blocks[rvt])
    return outputs


# Find the cell and pin that drive each net
def drivers(cells, outputs):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                driven[net] = (name, master, pin)
    return driven


class Netlist:
    def __init__(self, path, kit_blocks, part_chains=None, part_ports=None):
        self.path = path
        self.ports, self.cells, self.assigns = read_module(path)
        self.masters = {master for master, _ in self.cells.values()}
        self.outputs = master_outputs(kit_blocks, self.masters, part_ports)
        self.driven = drivers(self.cells, self.outputs)
        self.part_chains = part_chains or {}
        self.clock_cones = {}

    def resolve(self, net):
        while net in self.assigns:
            net = self.assigns[net]
        return net

    def input_port(self, net):
        port = self.ports.get(re.sub(r"\[\d+\]$", "", net))
        return port is not None and port[0] == "input"

    # Step back from a clock net through the cell that drives it
    # Clock-tree cells pass one input on. Any other gate passes all of them, so that a clock mux shows both clocks.
    def clock_step(self, net):
        if self.input_port(net):
            return [], ({net}, set())
        if net not in self.driven:
            return [], (set(), {f"undriven net {net}"})
        name, master, _ = self.driven[net]
        pins = self.cells[name][1]
        if master.startswith("ICG"):
            inputs = ["CLK"]
        elif re.match(CLOCK_TREE, master):
            inputs = ["A"]
        elif re.match(CLOCK_DEAD_ENDS, master):
            return [], (set(), {f"{name} ({master})"})
        else:
            inputs = sorted(pin for pin in pins if pin not in self.outputs[master])
        missing = [pin for pin in inputs if pin not in pins]
        if missing or not inputs:
            return [], (set(), {f"{name} ({master}), whose {missing[0] if missing else 'input'} is open"})
        return [self.resolve(pins[pin]) for pin in inputs], None

    # Collect the ports and the dead ends that a clock net is reached from
    def clock_sources(self, net):
        net = self.resolve(net)
        pending = [net]
        visiting = set()
        while pending:
            current = pending[-1]
            if current in self.clock_cones:
                pending.pop()
                continue
            inputs, leaf = self.clock_step(current)
            if leaf is not None:
                self.clock_cones[current] = leaf
                pending.pop()
                continue
            if current not in visiting:
                visiting.add(current)
                pending.extend(onward for onward in inputs if onward not in self.clock_cones and onward not in visiting)
                continue
            ports = set()
            stops = set()
            for onward in inputs:
                if onward in self.clock_cones:
                    ports |= self.clock_cones[onward][0]
                    stops |= self.clock_cones[onward][1]
                else:
                    stops.add(f"a loop at net {onward}")
            self.clock_cones[current] = (ports, stops)
            pending.pop()
        return self.clock_cones[net]

    # Follow a net back through buffers to its port, if it has one
    def buffered_root(self, net):
        while net is not None:
            net = self.resolve(net)
            if net in self.ports:
                return net
            if net not in self.driven:
                return None
            name, master, _ = self.driven[net]
            if not re.match(r"(BUF|HB)", master):
                return None
            net = self.cells[name][1].get("A")
        return None

    # Trace one chain from its output port back to its input port
    def trace(self, index):
        net = f"scan_out[{index}]"
        flops = []
        parts = []
        length = 0
        inversions = 0
        seen = set()
        while True:
            net = self.resolve(net)
            if net == f"scan_in[{index}]":
                flops.reverse()
                return {"length": length, "invert": inversions % 2, "flops": flops, "parts": parts[::-1]}
            if net in self.ports:
                raise ScanError(f"chain {index} reaches port {net}")
            if net not in self.driven:
                raise ScanError(f"chain {index} is cut at net {net} after {length} flops")
            name, master, pin = self.driven[net]
            if name in seen and master != "cpe_part":
                raise ScanError(f"chain {index} loops at {name}")
            seen.add(name)
            pins = self.cells[name][1]
            if master.startswith("SDF"):
                if "SI" not in pins:
                    raise ScanError(f"chain {index} is cut at {name}, whose SI is open")
                if self.buffered_root(pins.get("SE")) != "scan_en":
                    raise ScanError(f"chain {index}: the scan enable of {name} does not come from scan_en")
                flops.append(name)
                length += 1
                inversions += 1
                net = pins["SI"]
            elif master == "cpe_part":
                bit = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not bit or int(bit.group(1)) not in self.part_chains:
                    raise ScanError(f"chain {index} leaves partition {name} at {pin}")
                inner = self.part_chains[int(bit.group(1))]
                if self.buffered_root(pins.get("scan_en")) != "scan_en":
                    raise ScanError(f"chain {index}: the scan enable of {name} does not come from scan_en")
                parts.append((name, int(bit.group(1))))
                length += inner["length"]
                inversions += inner["invert"]
                net = pins[f"scan_in[{bit.group(1)}]"]
            elif re.match(r"(BUF|HB|CKBUF)", master):
                net = pins["A"]
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = pins["A"]
            else:
                raise ScanError(f"chain {index} passes {master} ({name}) at net {net}")

    def scan_flops(self):
        return {name for name, (master, _) in self.cells.items() if master.startswith("SDF")}


# Trace every chain of a level and hold it to full coverage
def trace_level(netlist, chain_count):
    chains = {}
    owner = {}
    for index in range(chain_count):
        chain = netlist.trace(index)
        for flop in chain["flops"]:
            if flop in owner:
                raise ScanError(f"{flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index
        chains[index] = chain
    missing = netlist.scan_flops() - set(owner)
    if missing:
        raise ScanError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return chains


# Name a set of chains by their runs of indices
def chain_list(indices):
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    text = ", ".join(f"{first} to {last}" if last > first else f"{first}" for first, last in runs)
    return f"chain{'s' if len(indices) > 1 else ''} {text}"


# Judge one clock pin by the ports and dead ends of its cone
def clock_fault(ports, stops, expected):
    if ports == {expected} and not stops:
        return None, None
    if not ports:
        return "no port", f"reaches no port (stops at {sorted(stops)[0]})"
    if len(ports) > 1:
        return "more than one port", f"reaches both {' and '.join(sorted(ports))}"
    if ports != {expected}:
        return "another port", f"reaches {next(iter(ports))}, not {expected}"
    return "a dead end", f"reaches {expected} but also stops at {sorted(stops)[0]}"


# Trace the clock pin of every flop on a chain, and of every partition that a chain enters, to its port
def check_clocks(netlist, chains, domain_of, tag):
    unknown = set(domain_of) - set(chains)
    if unknown:
        raise ScanError(f"a clock is given for {chain_list(unknown)}, which the netlist lacks")
    faults = []
    kinds = {}
    flops = {}
    partitions = {}
    for index, chain in chains.items():
        expected = domain_of.get(index, "clk")
        chain["domain"] = expected
        pins = [(flop, "CLK") for flop in chain["flops"]] + [(name, "clk") for name, _ in chain["parts"]]
        for name, pin in pins:
            net = netlist.cells[name][1].get(pin)
            if net is None:
                kind, fault = "no port", "has no clock"
            else:
                kind, fault = clock_fault(*netlist.clock_sources(net), expected)
            cell = "partition" if pin == "clk" else "flop"
            if fault:
                faults.append(f"chain {index} {cell} {name} {fault}")
                kinds[kind] = kinds.get(kind, 0) + 1
            elif cell == "flop":
                flops.setdefault(expected, {}).setdefault(index, 0)
                flops[expected][index] += 1
            else:
                partitions.setdefault(expected, {}).setdefault(name, set()).add(index)
    total = sum(len(chain["flops"]) + len(chain["parts"]) for chain in chains.values())
    if faults:
        for fault in faults[:20]:
            log(tag, f"clock: {fault}")
        tally = ", ".join(f"{count} from {kind}" for kind, count in sorted(kinds.items()))
        return [f"{len(faults)} of {total} clock pins on the chains are off their chain's clock ({tally}), "
                f"first {faults[0]}"], None
    groups = []
    for port in sorted(set(flops) | set(partitions)):
        if port in flops:
            groups.append(f"{sum(flops[port].values())} flops of {chain_list(flops[port])} on {port}")
        if port in partitions:
            entered = set().union(*partitions[port].values())
            groups.append(f"{len(partitions[port])} partitions entered by {chain_list(entered)} on {port}")
    return [], f"clocks: {', '.join(groups)}"


# Read the chain counts that scan insertion printed into a placement log
def read_place_counts(path):
    if not os.path.isfile(path):
        raise ScanError(f"missing placement log {path}")
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.search(r"\bscan:\s*chain\b", line):
                continue
            match = CHAIN_COUNT.fullmatch(line.strip())
            if not match:
                raise ScanError(f"{path} line {number}: unparsed chain count {line.strip()!r}")
            index, count = (int(value) for value in match.groups())
            if index in counts:
                raise ScanError(f"{path} line {number}: chain {index} counted twice")
            counts[index] = count
    if not counts:
        raise ScanError(f"{path} holds no scan chain counts")
    return counts


# Hold each traced chain to its own count plus those of the partition chains that it passes through
def check_counts(chains, log_path, counts, part_counts):
    faults = []
    for index, chain in sorted(chains.items()):
        own = len(chain["flops"])
        logged = counts.get(index)
        if logged is None and (own or not chain["parts"]):
            faults.append(f"chain {index} has {own} flops of its own and no count in the log")
            chain["expected"] = None
            continue
        expected = logged or 0
        for _, bit in chain["parts"]:
            if part_counts is None or bit not in part_counts:
                raise ScanError(f"chain {index} passes partition chain {bit}, which no partition log counts")
            expected += part_counts[bit]
        chain["expected"] = expected
        if expected != chain["length"]:
            faults.append(f"chain {index} traced {chain['length']}, logged {expected}")
    messages = []
    if faults:
        messages.append(f"{len(faults)} of {len(chains)} chains differ from the placement log {log_path}: "
                        + ", ".join(faults))
    extra = set(counts) - set(chains)
    if extra:
        messages.append(f"the placement log {log_path} counts {chain_list(extra)}, which the netlist lacks")
    if messages:
        return messages, None
    logs = f"{log_path} and the partition's log" if part_counts else log_path
    return [], f"counts: the {len(chains)} chain lengths match {logs}"


def report_chains(chains, tag):
    for index, chain in sorted(chains.items()):
        through = "".join(f", through {name} chain {bit}" for name, bit in chain["parts"])
        logged = "no count" if chain.get("expected") is None else f"{chain['expected']} logged"
        log(tag, f"chain {index}: {chain['length']} flops ({len(chain['flops'])} own{through}), "
                 f"{'inverting' if chain['invert'] else 'not inverting'}, on {chain['domain']}, {logged}")


# Trace one level's chains and check them against their clocks and the placement log
def check_level(netlist, domain_of, log_path, part_counts, tag):
    chains = trace_level(netlist, chain_count_of(netlist))
    counts = read_place_counts(log_path)
    clock_faults, clock_summary = check_clocks(netlist, chains, domain_of, tag)
    count_faults, count_summary = check_counts(chains, log_path, counts, part_counts)
    report_chains(chains, tag)
    for summary in (clock_summary, count_summary):
        if summary:
            log(tag, summary)
    return chains, counts, clock_faults + count_faults


def chain_count_of(netlist):
    ports = netlist.ports
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            raise ScanError(f"{netlist.path} has no port {name}")
    msb, lsb = ports["scan_in"][1]
    if ports["scan_out"][1] != (msb, lsb) or lsb != 0:
        raise ScanError("scan_in and scan_out differ in width")
    return msb + 1


# Take the kit's models of the cells in use, with LVT twins of the RVT models
def write_cell_models(kit_blocks, used, path):
    own = {"fakeram_256x64", "ICGx1_ASAP7_75t_R", "cpe_part"}
    wanted = []
    for master in sorted(used - own):
        rvt = re.sub(r"_L$", "_R", master)
        model = kit_blocks[rvt].replace(rvt, master, 1)

        # Delay flop outputs by a clock-to-Q time, because the clock tree's buffers have no delay in
        # the models and a flop would otherwise race its neighbour on a later clock leaf
        if re.match(r"(SDF|DFF)", master):
            model = re.sub(r"buf \((QN?), (\w+)\);", rf"assign #{CLOCK_TO_Q} \1 = \2;", model)
        wanted.append(model)
    primitives = [text for text in kit_blocks.values() if text.startswith("primitive")]
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        handle.write("\n\n".join(primitives + wanted))
        handle.write("\n`endcelldefine\n")


def declaration(name, bits):
    return name if bits is None else f"[{bits[0]}:{bits[1]}] {name}"


# Write the level's shell for the testbench, tying every port that scan does not use
# Resets are held inactive and every other functional input low.
def write_dut_shell(netlist, level, path):
    scan_ports = {"clk", "axi_clk", "scan_en", "scan_in", "scan_out"}
    lines = ["`timescale 1ns/10ps", "",
             "module scan_dut (input clk, input axi_clk, input scan_en,",
             f"  input {declaration('scan_in', netlist.ports['scan_in'][1])},",
             f"  output {declaration('scan_out', netlist.ports['scan_out'][1])});", "",
             f"  {level} dut ("]
    connections = []
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if name in scan_ports:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = "'1" if re.search(r"(rst_n|resetn)$", name) else "'0"
            connections.append(f"    .{name}({value})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Write the partition as a stub whose chains are shift registers of the routed partition's lengths
def write_part_stub(part_ports, part_chains, path):
    lines = ["`timescale 1ns/10ps", "", "module cpe_part ("]
    lines.append(",\n".join(f"  {direction} {declaration(name, bits)}"
                            for name, (direction, bits) in sorted(part_ports.items())))
    lines += [");", ""]
    for name, (direction, bits) in sorted(part_ports.items()):
        if direction == "output" and name != "scan_out":
            lines.append(f"  assign {name} = '0;")
    lines.append("")
    for index, chain in sorted(part_chains.items()):
        lines.append(f"  scan_part_chain #(.Length({chain['length']}), .Invert({chain['invert']})) chain{index} "
                     f"(.clk(clk), .scan_en(scan_en), .scan_in(scan_in[{index}]), .scan_out(scan_out[{index}]));")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def parse_domains(text):
    domains = {}
    for item in text.split():
        index, port = item.split("=")
        domains[int(index)] = port
    return domains


# Trace the chains and write the simulation's inputs
def prepare(args):
    tag = f"scan-sim {args.level}"
    os.makedirs(args.work, exist_ok=True)
    for path in [args.netlist, HARNESS, PART_CHAIN] + REPO_MODELS + [path for path in (args.part_netlist,
                                                                                        args.reference) if path]:
        if not os.path.isfile(path):
            raise ScanError(f"missing {path}")
    start = time.time()
    kit_blocks = read_kit_models(args.kit)

    # Trace and check the partition's own chains for the stubs
    part_ports = None
    part_chains = None
    part_counts = None
    faults = []
    if args.part_netlist:
        if not args.part_place_log:
            raise ScanError("a partition netlist needs the partition's placement log")
        log(tag, f"tracing the partition chains in {args.part_netlist}")
        part = Netlist(args.part_netlist, kit_blocks)
        part_ports = part.ports
        part_chains, part_counts, part_faults = check_level(part, {}, args.part_place_log, None, f"{tag} partition")
        faults += [f"partition: {fault}" for fault in part_faults]

    # Trace and check the level's chains, from the reference netlist when one is given
    domains = parse_domains(args.domains)
    traced = args.reference or args.netlist
    log(tag, f"tracing the chains in {traced}")
    netlist = Netlist(traced, kit_blocks, part_chains, part_ports)
    chains, _, level_faults = check_level(netlist, domains, args.place_log, part_counts, tag)
    faults += level_faults
    log(tag, f"traced {len(chains)} chains in {len(netlist.cells)} cells, {time.time() - start:.1f} s")
    if faults:
        raise ScanError("; ".join(faults))
    if args.reference:
        log(tag, f"simulating {args.netlist} against the chains of {args.reference}")
        netlist = Netlist(args.netlist, kit_blocks, part_chains, part_ports)
        chain_count_of(netlist)

    # Write the chain table, one chain a line: index, length, inversion, clock
    with open(os.path.join(args.work, "chains.txt"), "w") as handle:
        for index, chain in sorted(chains.items()):
            clock = 1 if chain["domain"] == "axi_clk" else 0
            handle.write(f"{index} {chain['length']} {chain['invert']} {clock}\n")
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        for index, chain in sorted(chains.items()):
            handle.write(f"{index} {chain['length']} {len(chain['flops'])} {len(chain['parts'])} {chain['domain']}\n")

    # Write the models, the shell and the file list
    models = os.path.join(args.work, "cells.v")
    write_cell_models(kit_blocks, netlist.masters, models)
    shell = os.path.join(args.work, "scan_dut.sv")
    write_dut_shell(netlist, args.level, shell)
    sources = [models] + REPO_MODELS
    if "cpe_part" in netlist.masters:
        stub = os.path.join(args.work, "cpe_part_stub.sv")
        write_part_stub(part_ports, part_chains, stub)
        sources += [PART_CHAIN, stub]
    sources += [args.netlist, shell, HARNESS]
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    with open(os.path.join(args.work, "sources.f"), "w") as handle:
        handle.write(f"+define+SCAN_WIDTH={len(chains)}\n+define+SCAN_CYCLES={cycles}\n")
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    log(tag, f"wrote {args.work}/sources.f, {cycles} shift cycles")


# Read the simulation's verdicts and give the level's result
def judge(args):
    tag = f"scan-sim {args.level}"
    summary = os.path.join(args.work, "summary.txt")
    if not os.path.isfile(summary) or not os.path.isfile(args.log):
        raise ScanError(f"missing {summary} or {args.log}")
    chains = {}
    with open(summary) as handle:
        for line in handle:
            index, length, own, parts, domain = line.split()
            chains[int(index)] = (int(length), int(own), int(parts), domain)
    with open(args.log) as handle:
        text = handle.read()
    verdicts = {int(index): verdict for index, verdict in re.findall(r"^chain (\d+): (PASS|FAIL)", text, re.M)}
    failed = sorted(index for index in chains if verdicts.get(index) != "PASS")
    unjudged = sorted(index for index in chains if index not in verdicts)

    # Group the chains by clock and length for the result line
    groups = {}
    for index, (length, own, parts, domain) in sorted(chains.items()):
        kind = "through partition" if parts else domain
        groups.setdefault(kind, []).append(length)
    counts = ", ".join(f"{len(lengths)} {kind} of {min(lengths)}"
                       + (f" to {max(lengths)}" if max(lengths) != min(lengths) else "")
                       for kind, lengths in groups.items())
    passed = args.status == 0 and not failed and "scan_tb: done" in text
    if passed:
        log(tag, f"PASS {len(chains)} chains: {counts}")
    else:
        named = ", ".join(str(index) for index in failed) or "none named"
        reason = f"simulator exit {args.status}" if args.status else "the bench did not finish"
        if unjudged and len(unjudged) < len(chains):
            named += f" (no verdict for {', '.join(str(index) for index in unjudged)})"
        log(tag, f"FAIL {len(failed)} of {len(chains)} chains fail: {named}; {reason}; chains: {counts}")
    if args.expect_fail is None:
        return 0 if passed else 1

    # Pass a broken netlist only when its own chain fails and every other chain passes
    tag = f"scan-sim-selftest {args.level}"
    if passed:
        log(tag, f"FAIL the simulation passes a netlist whose chain {args.expect_fail} is broken")
        return 1
    if args.status == 0 or failed != [args.expect_fail] or unjudged:
        log(tag, f"FAIL the simulation should fail on chain {args.expect_fail} alone (exit {args.status}, "
                 f"failed {failed or 'none'})")
        return 1
    log(tag, f"PASS the simulation fails on the broken chain {args.expect_fail} alone, exit {args.status}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True, help="netlist to simulate")
    setup.add_argument("--reference", help="netlist whose chains are expected, when it differs")
    setup.add_argument("--level", choices=["cpe_part", "cpe_top"], required=True)
    setup.add_argument("--part-netlist", help="routed partition netlist, for the top's stubs")
    setup.add_argument("--place-log", required=True, help="placement log with the level's chain counts")
    setup.add_argument("--part-place-log", help="the partition's placement log, with a partition netlist")
    setup.add_argument("--domains", default="", help="chains on another clock than clk, as INDEX=PORT")
    setup.add_argument("--kit", required=True, help="ASAP7 platform folder")
    setup.add_argument("--work", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--level", choices=["cpe_part", "cpe_top"], required=True)
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="the simulator's exit code")
    verdict.add_argument("--expect-fail", type=int, help="chain that a broken netlist must fail on")
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return judge(args)
    except ScanError as error:
        log(f"scan-sim {args.level}", f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
