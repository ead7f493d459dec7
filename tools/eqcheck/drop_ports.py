#!/usr/bin/env python3
# =============================================================================
# drop_ports.py
# Netlist copy without the named output ports
# =============================================================================

"""Turn output ports of a flat netlist's top module into plain wires.

The scan outputs are driven by the chains in the placed netlist and tied low
in the RTL, so both sides of the equivalence job must lose them.
"""

import argparse
import re
import sys


def drop_ports(text, top, names):
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*)\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {top} not found")

    ports = [port.strip() for port in match.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"{top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:match.start()] + match.group(1) + "(" + ",\n    ".join(kept) + ");" + text[match.end():]

    body_start = text.index(");", match.start()) + 2
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + name + ";", body)
        if count != 1:
            sys.exit(f"output {name} is declared {count} times")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.ports))


if __name__ == "__main__":
    main()
