#!/usr/bin/env python3
"""Copy a flat netlist with output ports of its top module turned into internal wires.

    netlist_drop_port.py IN.v OUT.v MODULE PORT...
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: netlist_drop_port.py IN.v OUT.v MODULE PORT...")
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"netlist_drop_port: no module {module} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"netlist_drop_port: {module} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"netlist_drop_port: no output declaration of {port} in {source}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
