# ============================================================================
# early_sram.py : top netlist with one SRAM clocked from the pin
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    instance = re.search(r"^\s*fakeram7_2048x39\s+\S+\s*\(.*?\);", text, re.M | re.S)
    if instance is None:
        print("early_sram: no descriptor SRAM in %s" % source)
        return 1
    body, count = re.subn(r"\.clk\([^()]*\)", ".clk(core_clk)", instance.group(0))
    if count != 1:
        print("early_sram: %d clk pins on the first descriptor SRAM" % count)
        return 1
    with open(target, "w") as handle:
        handle.write(text[:instance.start()] + body + text[instance.end():])
    print("early_sram: first descriptor SRAM clocked straight from core_clk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
