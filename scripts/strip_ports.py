#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py  Turn named output ports of a netlist into wires
# ----------------------------------------------------------------------------
"""Writes a copy of a flat netlist whose top module lacks the named outputs.

Usage: strip_ports.py NETLIST TOP PORT.. > COPY

Each port leaves the module's port list, and its declaration becomes a wire,
so the cells that drive it stay connected.
"""

import re
import sys


def strip(text, top, ports):
    header = re.compile(r"^(\s*module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.M | re.S)
    match = header.search(text)
    if not match:
        raise ValueError(f"module {top} is not in the netlist")
    end = text.find("endmodule", match.end())
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, found = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if found != 1:
            raise ValueError(f"{port} is not declared as one output of {top}")
    return text[:match.start()] + match.group(1) + kept + match.group(3) + body + text[end:]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        with open(netlist) as handle:
            sys.stdout.write(strip(handle.read(), top, ports))
    except (OSError, ValueError) as error:
        sys.exit(f"strip_ports: {error}")


if __name__ == "__main__":
    main()
