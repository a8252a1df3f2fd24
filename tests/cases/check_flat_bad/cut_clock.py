# ============================================================================
# cut_clock.py : top netlist with one partition copy's core_clk open
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    instance = re.search(r"^\s*dmc_channel\s+u_chan3\s*\(.*?\);", text, re.M | re.S)
    if instance is None:
        print("cut_clock: no u_chan3 in %s" % source)
        return 1
    body, count = re.subn(r"\.core_clk\([^()]*\)", ".core_clk()", instance.group(0))
    if count != 1:
        print("cut_clock: %d core_clk pins on u_chan3" % count)
        return 1
    with open(target, "w") as handle:
        handle.write(text[:instance.start()] + body + text[instance.end():])
    print("cut_clock: core_clk of u_chan3 left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
