#!/usr/bin/env python3
"""Write a copy of a netlist in which one output port of the top module becomes a wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose port is dropped")
    parser.add_argument("--port", required=True, help="output port to drop")
    parser.add_argument("-o", "--output", required=True, help="netlist to write")
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # Find the module's header and its output declaration
    header = re.search(rf"(?m)^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"drop_port: FAIL no module {args.top} in {args.netlist}")
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    if args.port not in ports:
        print(f"drop_port: FAIL {args.top} has no port {args.port}")
        return 1
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(rf"(?m)^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(args.port)}\s*;")
    if len(declaration.findall(body)) != 1:
        print(f"drop_port: FAIL {args.port} is not declared once as an output of {args.top}")
        return 1

    # Write the header without the port and declare it as a wire, so that its drivers stay
    kept = ", ".join(name for name in ports if name != args.port)
    body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {args.port};", body)
    text = text[:header.start()] + f"module {args.top}({kept});" + body + text[body_end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"drop_port: wrote {args.output}, {args.top} without the output {args.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
