#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

KIT_CELLS = "verilog/stdcell"
REPO_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]
HARNESS = "tb/scan/scan_tb.sv"
STUB = "tb/scan/cpe_part_stub.sv"
CLOCK_TO_Q = 0.05

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def fail(message):
    print(f"scan-sim: FAIL {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"scan-sim: {message}", flush=True)


def net_name(text):
    return text.strip().replace(" ", "")


# Read the netlist's instances
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    cells = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "module")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, ports = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(ports) if not net.strip().startswith("{")}
        cells[name] = (master, pins)
    return cells, assigns


# Find the cell and pin that drive each net
def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                driven[net] = (name, master, pin)
    return driven


# Trace one chain from its output port back to its input port
def trace_chain(index, cells, driven, assigns):
    net = f"scan_out[{index}]"
    length = 0
    inversions = 0
    seen = set()
    while True:
        while net in assigns:
            net = assigns[net]
        if net == f"scan_in[{index}]":
            return length, inversions % 2
        if net.startswith("scan_in["):
            fail(f"chain {index} reaches {net}")
        if net not in driven:
            fail(f"chain {index} is cut at net {net} after {length} flops")
        name, master, _ = driven[net]
        if name in seen:
            fail(f"chain {index} loops at {name}")
        seen.add(name)
        pins = cells[name][1]
        if master.startswith("SDF"):
            if "SI" not in pins:
                fail(f"chain {index} is cut at {name}, whose SI is open")
            length += 1
            inversions += 1
            net = pins["SI"]
        elif re.match(r"(BUF|HB|CKBUF)", master):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = pins["A"]
        else:
            fail(f"chain {index} passes {master} ({name}) at net {net}")


# Take the kit's models of the cells in use, with LVT twins of the RVT models
def write_cell_models(kit, used, path):
    own = {"fakeram_256x64", "ICGx1_ASAP7_75t_R"}
    blocks = {}
    folder = os.path.join(kit, KIT_CELLS)
    for file in sorted(os.listdir(folder)):
        if not file.startswith("asap7sc7p5t_"):
            continue
        with open(os.path.join(folder, file)) as handle:
            text = handle.read()
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.S | re.M):
            blocks.setdefault(match.group(2), match.group(0))
    wanted = []
    for master in sorted(used):
        rvt = re.sub(r"_L$", "_R", master)
        if master in own:
            continue
        if rvt not in blocks:
            fail(f"no model for {master} in {folder}")
        model = blocks[rvt].replace(rvt, master, 1)

        # Delay flop outputs by a clock-to-Q time, because the clock tree's buffers have no delay in
        # the models and a flop would otherwise race its neighbour on a later clock leaf
        if re.match(r"(SDF|DFF)", master):
            model = re.sub(r"buf \((QN?), (\w+)\);", rf"assign #{CLOCK_TO_Q} \1 = \2;", model)
        wanted.append(model)
    primitives = [text for name, text in blocks.items() if text.startswith("primitive")]
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n`celldefine\n")
        handle.write("\n\n".join(primitives + wanted))
        handle.write("\n`endcelldefine\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", choices=["cpe_part", "cpe_top"], default="cpe_part")
    parser.add_argument("--chains", default="0-7", help="first-last chain index")
    parser.add_argument("--kit", required=True, help="ASAP7 platform folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra", type=int, default=256, help="cycles checked after the longest chain fills")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Refuse missing inputs
    inputs = [args.netlist, HARNESS] + REPO_MODELS + ([STUB] if args.level == "cpe_top" else [])
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not os.path.isdir(os.path.join(args.kit, KIT_CELLS)):
        fail(f"missing {os.path.join(args.kit, KIT_CELLS)}")
    os.makedirs(args.work, exist_ok=True)

    # Trace every chain
    start = time.time()
    cells, assigns = read_netlist(args.netlist)
    driven = drivers(cells)
    first, last = (int(value) for value in args.chains.split("-"))
    chains = {}
    for index in range(first, last + 1):
        chains[index] = trace_chain(index, cells, driven, assigns)
        log(f"chain {index}: {chains[index][0]} flops, {'inverting' if chains[index][1] else 'not inverting'}")
    log(f"traced {len(chains)} chains in {len(cells)} cells, {time.time() - start:.1f} s")

    # Build the simulation
    used = {master for master, _ in cells.values()} - {"cpe_part"}
    models = os.path.join(args.work, "cells.v")
    write_cell_models(args.kit, used, models)
    sources = [models] + REPO_MODELS + ([STUB] if args.level == "cpe_top" else []) + [args.netlist, HARNESS]
    defines = [f"-DSCAN_DUT={args.level}", f"-DSCAN_FIRST={first}", f"-DSCAN_CHAINS={len(chains)}"]
    build = [args.verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads), "--build-jobs", str(args.threads),
             "--top-module", "scan_tb", "-Mdir", os.path.join(args.work, "obj"), "-o", "scan_tb"] + defines + sources
    log("building the simulation")
    start = time.time()
    with open(os.path.join(args.work, "build.log"), "w") as handle:
        status = subprocess.call(build, stdout=handle, stderr=subprocess.STDOUT)
    if status:
        fail(f"simulation build exited {status}, see {os.path.join(args.work, 'build.log')}")
    log(f"built in {time.time() - start:.0f} s")

    # Shift the pattern through
    cycles = max(length for length, _ in chains.values()) + args.extra
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    for index, (length, inverted) in chains.items():
        plusargs += [f"+length{index}={length}", f"+invert{index}={inverted}"]
    log(f"shifting {cycles} cycles")
    start = time.time()
    result = subprocess.run([os.path.join(args.work, "obj", "scan_tb")] + plusargs, capture_output=True, text=True)
    with open(os.path.join(args.work, "sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    print(result.stdout, end="", flush=True)
    log(f"ran in {time.time() - start:.0f} s")

    # Judge each chain
    verdicts = dict(re.findall(r"^chain (\d+): (PASS|FAIL)", result.stdout, re.M))
    failed = [index for index in chains if verdicts.get(str(index)) != "PASS"]
    if result.returncode or failed:
        fail(f"chains {failed or 'all'} (simulation exit {result.returncode})")
    log(f"PASS {len(chains)} chains")


if __name__ == "__main__":
    main()
