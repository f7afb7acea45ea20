#!/usr/bin/env python3
# Cell models for gate-level simulation

import argparse
import os
import re
import sys
import time

from scan_shift import REPO_MODELS, ScanError, read_kit_models, read_module, write_cell_models


def log(message):
    print(f"gate-models: {message}", flush=True)


# Collect the masters of every netlist, less the modules that the netlists define
def used_masters(paths):
    defined = set()
    used = set()
    for path in paths:
        if not os.path.isfile(path):
            raise ScanError(f"missing {path}")
        with open(path) as handle:
            defined.update(re.findall(r"(?m)^\s*module\s+(\w+)", handle.read()))
        _, cells, _ = read_module(path)
        used.update(master for master, _ in cells.values())
        log(f"{path}: {len(cells)} cells")
    return used - defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="ASAP7 platform folder")
    parser.add_argument("--netlist", action="append", required=True, help="netlist to simulate, once a file")
    parser.add_argument("-o", "--output", required=True, help="file of cell models to write")
    args = parser.parse_args()
    start = time.time()
    try:
        kit_blocks = read_kit_models(args.kit)
        used = used_masters(args.netlist)

        # Take the SRAM and the clock gate from the project's models, and every other cell from the kit
        own = set()
        for path in REPO_MODELS:
            with open(path) as handle:
                own.add(re.search(r"module\s+(\w+)", handle.read()).group(1))
        missing = sorted(master for master in used - own if re.sub(r"_L$", "_R", master) not in kit_blocks)
        if missing:
            raise ScanError(f"no model for {len(missing)} masters, such as {missing[0]}")
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        write_cell_models(kit_blocks, used, args.output)
    except ScanError as error:
        log(f"FAIL {error}")
        return 1
    log(f"wrote {args.output}, {len(used - own)} kit cells and {len(used & own)} of the project's own, "
        f"{time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
