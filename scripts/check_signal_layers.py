#!/usr/bin/env python3
"""Signal layers of a routed DEF: no signal wire above the top routing layer.

Ports of the pad ring are bond pads, whose pins lie on the top metal. Each such
pin must sit on a bond pad instance of its own net, and its net may carry no
wire or via above the top routing layer.
"""

import re
import sys

TOP_ROUTING = "Metal5"
ABOVE = ("TopMetal1", "TopMetal2", "TopVia1", "TopVia2")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_signal_layers.py ROUTED.def")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL: cannot read the DEF: {error}")
        sys.exit(1)

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not nets or not special or not pins:
        print("FAIL: the DEF has no NETS, SPECIALNETS or PINS section")
        sys.exit(1)
    records = re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]
    records += [net for net in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]
                if not re.search(r"\+ USE (POWER|GROUND)", net)]

    # SIGNAL WIRES
    misses = []
    bond_nets = set()
    for net in records:
        name = net.split()[0]
        if re.search(r"\( IO_BOND_\S+ pad \)", net):
            bond_nets.add(name)
        for layer in ABOVE:
            if re.search(rf"\b{layer}\b", net):
                misses.append(f"net {name} has a wire or via on {layer}")

    # PORT PINS ON THE TOP METAL
    top_pins = 0
    for pin in re.split(r"^\s*- ", pins.group(1), flags=re.M)[1:]:
        layers = re.findall(r"\+ LAYER (\S+)", pin)
        if not any(layer in ABOVE for layer in layers) or re.search(r"\+ USE (POWER|GROUND)", pin):
            continue
        top_pins += 1
        name = pin.split()[0]
        net = re.search(r"\+ NET (\S+)", pin)
        if not net or net.group(1) not in bond_nets:
            misses.append(f"port {name} is on the top metal without a bond pad on its net")

    for miss in misses:
        print(f"FAIL: {miss}")
    print(f"{top_pins} port pins on the top metal, all on bond pads; signal wiring within Metal1 to {TOP_ROUTING}"
          if not misses else f"{len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
