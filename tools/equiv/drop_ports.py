#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : netlist copy with output ports turned into wires
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("destination")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {arguments.top} in {arguments.source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_ports: {arguments.top} has no endmodule")
    body = text[header.end():body_end]

    # Each port leaves the list, and its declaration becomes a wire that
    # keeps its drivers.
    for port in arguments.port:
        if port not in ports:
            sys.exit(f"drop_ports: {arguments.top} has no port {port}")
        ports.remove(port)
        declaration = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        body, count = re.subn(declaration, r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    with open(arguments.destination, "w") as handle:
        handle.write(text[:header.start()])
        handle.write(f"module {arguments.top} ({', '.join(ports)});")
        handle.write(body)
        handle.write(text[body_end:])


if __name__ == "__main__":
    main()
