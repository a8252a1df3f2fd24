# ============================================================================
# cut_link.py : partition netlist with one scan chain link bypassed
# ============================================================================

import re
import sys

INSTANCE = re.compile(r"^(\s*SDF\w+\s+)(\S+)(\s*\()(.*?)(\);)", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    flops = []
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(4))}
        flops.append((match, pins))
    driver_of = {pins["QN"]: (match, pins) for match, pins in flops if "QN" in pins}

    # The first flop whose scan input comes from a flop that itself sits
    # behind another flop.
    for match, pins in flops:
        before = driver_of.get(pins.get("SI"))
        if before is None or before[1].get("SI") not in driver_of:
            continue
        skipped = before[0].group(2)
        body = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % before[1]["SI"], match.group(4))
        text = text[:match.start(4)] + body + text[match.end(4):]
        with open(target, "w") as handle:
            handle.write(text)
        print("cut_link: the chain skips %s ahead of %s" % (skipped, match.group(2)))
        return 0

    print("cut_link: no chain link found in %s" % source)
    return 1


if __name__ == "__main__":
    sys.exit(main())
