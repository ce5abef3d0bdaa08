#!/usr/bin/env python3
# =============================================================================
# drop_port.py : netlist copy without one output port
# =============================================================================
"""Writes a flat netlist with an output port turned into an inner wire."""

import re
import sys


def main():
    port, path = sys.argv[1], sys.argv[2]
    text = open(path).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module header in {path}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_port: {path} has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"drop_port: {path} declares output {port} {count} times")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
