#!/usr/bin/env python3
# ==============================================================================
# drop_outputs.py
# Copy of a gate netlist without some outputs
# ==============================================================================
"""Turn the named output ports of the top module into plain wires.

The equivalence job compares a netlist whose scan chains are stitched with a
reference that has no scan outputs, so those ports must go from the copy too.
"""

import re
import sys


def drop(text, ports):
    head, body = text.split(");", 1)
    for port in ports:
        head, found = re.subn(rf",\s*{port}\b|\b{port}\s*,", "", head, count=1)
        declaration = rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{port}\s*;"
        body, declared = re.subn(declaration, rf"\1wire\2 {port};", body, count=1, flags=re.M)
        if not (found and declared):
            sys.exit(f"drop_outputs: no output port {port} in the top module")
    return head + ");" + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()
    with open(copy, "w") as out:
        out.write(drop(text, ports))


if __name__ == "__main__":
    main()
