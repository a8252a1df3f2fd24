#!/usr/bin/env python3
# ============================================================================
# flip_gate.py : netlist copy with its first XOR2 made an XNOR2
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("destination")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    cell = re.compile(r"^(\s*)XOR2(x\w+_ASAP7_75t_\w+)(\s+\S+\s*\()", re.M)
    found = cell.search(text)
    if found is None:
        sys.exit(f"flip_gate: no XOR2 in {arguments.source}")

    indent, suffix, rest = found.groups()
    with open(arguments.destination, "w") as handle:
        handle.write(text[:found.start()] + f"{indent}XNOR2{suffix}{rest}" + text[found.end():])
    print(f"flip_gate: {rest.split()[0]} XOR2{suffix} -> XNOR2{suffix}")


if __name__ == "__main__":
    main()
