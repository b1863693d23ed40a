#!/usr/bin/env python3
"""Cell counts of a synthesized trevally_tfm netlist, with ties and buffers apart."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main(path):
    text = open(path).read()
    masters = Counter()
    tie_nets = set()
    blocks = re.split(r";\s*\n", text)
    for block in blocks:
        match = INSTANCE.search(block)
        if not match:
            continue
        master = match.group(1)
        masters[master] += 1
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            tie_nets.update(net for pin, net in CONNECTION.findall(block) if pin.startswith("L_"))

    # Pins that the netlist ties to a constant
    tied_pins = 0
    for block in blocks:
        match = INSTANCE.search(block)
        if match and match.group(1) not in ("sg13g2_tiehi", "sg13g2_tielo"):
            body = block[match.end():]
            tied_pins += sum(1 for token in re.findall(r"\\\S+|\w+", body) if token in tie_nets)

    macros = sum(count for name, count in masters.items() if name.startswith("RM_"))
    ties = masters["sg13g2_tiehi"] + masters["sg13g2_tielo"]
    buffers = sum(count for name, count in masters.items() if name.startswith("sg13g2_buf_"))
    flops = sum(count for name, count in masters.items() if re.match(r"sg13g2_s?df", name))
    gates = masters["sg13g2_slgcp_1"]
    cells = sum(masters.values()) - macros
    logic = cells - ties - buffers

    rows = [
        ("logic cells (flops and clock gates included)", logic),
        ("  flops", flops),
        ("  clock gates", gates),
        ("tie cells in the netlist", ties),
        ("tied pins", tied_pins),
        ("buffers", buffers),
        ("all standard cells", cells),
        ("macros", macros),
    ]
    for label, value in rows:
        print(f"{label:<48} {value:>8}")


if __name__ == "__main__":
    main(sys.argv[1])
