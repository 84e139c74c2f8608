#!/usr/bin/env python3
"""Copy of a flat Verilog netlist without some output ports."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--port", action="append", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# The ports become plain wires, so whatever drove them stays and drives nothing outside.
for port in arguments.port:
    text, declarations = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if declarations != 1 or port not in names:
        sys.exit(f"drop_ports: no output port {port} in {arguments.netlist}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    print(f"drop_ports: {port} is now a wire", file=sys.stderr)

sys.stdout.write(text)
