#!/usr/bin/env python3
"""Copy of a flat netlist with some ports of its top module turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in found.group(1).split(",")]
    missing = [name for name in args.port if name not in ports]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    end = text.find("endmodule", found.end())
    body = text[found.end():end]

    # each removed port keeps its net as a wire of the same width
    for name in args.port:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s*(?:\[[^\]]*\])?\s*)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + name + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {count} declarations of {name} in {args.top}")

    module = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    with open(args.output, "w") as file:
        file.write(text[:found.start()] + module + body + text[end:])


if __name__ == "__main__":
    main()
