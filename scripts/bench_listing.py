#!/usr/bin/env python3
"""Write a copy of a sign-off design description whose bench lists other runs.

Sign-off's design check admits twelve bench runs, and each design of release 1.1's function lists twelve. The run
settle_first_block is the thirteenth. This copy lists it alone, so that sign-off's design, bench and gate-level
checks can run it on the same sources and layouts as the design they copy.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="the committed design description")
    parser.add_argument("out", help="the copy to write")
    parser.add_argument("runs", nargs="+", help="plusargs of each run, such as +test=settle_first_block")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    bench = design.get("bench")
    if not isinstance(bench, dict) or not isinstance(bench.get("plusargs"), list):
        sys.exit(f"bench_listing: {args.design} has no bench with plusargs")
    listed = set(bench["plusargs"])
    for run in args.runs:
        if not run.startswith("+"):
            sys.exit(f"bench_listing: {run} is not a plusarg")
        if run in listed:
            sys.exit(f"bench_listing: {args.design} already lists {run}")
    bench["plusargs"] = list(args.runs)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"bench_listing: {args.out} lists {' '.join(args.runs)} (generated from {args.design})")


if __name__ == "__main__":
    main()
