#!/usr/bin/env python3
import argparse
import re
import sys

PASS_THROUGH = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
LOCKUP_LATCH = "sg13g2_dllrq_"
TIE_CELL = "sg13g2_tie"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body) if net}
        cells[name] = (master, pins)
        for pin in ("Q", "Y", "X", "p2c", "L_HI", "L_LO", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    return cells, driver


def pad_net(cells, port, pin):
    for master, pins in cells.values():
        if pins.get("pad") == port:
            return pins[pin]
    sys.exit(f"no pad on {port}")


def source(cells, driver, net):
    # Follow buffers and inverters back to the cell that makes the value.
    inverted = False
    while net in driver:
        master, pins = cells[driver[net]]
        if not master.startswith(PASS_THROUGH):
            return driver[net], inverted
        inverted ^= master.startswith("sg13g2_inv_")
        net = pins["A"]
    return None, inverted


def trace(cells, driver, chain):
    scan_in = pad_net(cells, f"scan_in[{chain}]", "p2c")
    test_mode = pad_net(cells, "test_mode", "p2c")

    # The gate in front of scan_out takes test_mode and the last flop.
    gate, _ = source(cells, driver, pad_net(cells, f"scan_out[{chain}]", "c2p"))
    if gate is None:
        sys.exit(f"scan_out[{chain}] has no driving gate")
    tail = None
    for pin, net in cells[gate][1].items():
        if pin in ("Y", "X"):
            continue
        name, _ = source(cells, driver, net)
        if name is not None and cells[name][1].get("p2c") != test_mode:
            tail = net

    flops = []
    inversions = 0
    net = tail
    while True:
        name, inverted = source(cells, driver, net)
        inversions += inverted
        if name is None:
            sys.exit(f"chain {chain} is cut at net {net}")
        master, pins = cells[name]
        if pins.get("p2c") == scan_in:
            break
        if "SCD" in pins:
            flops.append(name)
            net = pins["SCD"]
        elif master.startswith(LOCKUP_LATCH):
            net = pins["D"]
        else:
            sys.exit(f"chain {chain} passes {master} {name}")
        if len(flops) > len(cells):
            sys.exit(f"chain {chain} is a loop")
    if inversions % 2:
        sys.exit(f"chain {chain} inverts its data")
    return flops[::-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--balance", type=float, help="percent by which the longest chain may pass the shortest")
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    chain_count = sum(1 for master, pins in cells.values() if pins.get("pad", "").startswith("scan_in["))
    if chain_count == 0:
        sys.exit("no scan_in pads")

    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    chained = set()
    lengths = []
    for chain in range(chain_count):
        flops = trace(cells, driver, chain)
        twice = chained.intersection(flops)
        if twice:
            sys.exit(f"chain {chain} shares {len(twice)} flops with another chain")
        chained.update(flops)
        lengths.append(len(flops))
        print(f"chain {chain}: {len(flops)} flops, {flops[0]} to {flops[-1]}")

    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    print(f"chain lengths {min(lengths)} to {max(lengths)}, {spread:.2f}% apart")
    if args.balance is not None and spread > args.balance:
        sys.exit(f"the chains are {spread:.2f}% apart, more than {args.balance}%")

    # Unused spare flops stay off the chains, and every other scan flop is on one. A spare is in use once its clock
    # leaves the island's tie cell, as an ECO that takes it leaves it.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    tied = set()
    for name in spares:
        source_cell = driver.get(cells[name][1].get("CLK"))
        if source_cell is None or cells[source_cell][0].startswith(TIE_CELL):
            tied.add(name)
    used = spares - tied
    left_out = scan_flops - tied - chained
    print(f"scan flops: {len(scan_flops) - len(tied)}, on chains: {len(chained)}, "
          f"spare flops: {len(tied)} unused, {len(used)} in use" + "".join(f", {name}" for name in sorted(used)))
    if tied & chained:
        sys.exit(f"{len(tied & chained)} unused spare flops are on a chain, for example {sorted(tied & chained)[0]}")
    if left_out:
        sys.exit(f"{len(left_out)} scan flops are on no chain, for example {sorted(left_out)[0]}")

    with open(args.plusargs, "w") as out:
        out.write(f"+chain_count={chain_count}\n")
        for chain, length in enumerate(lengths):
            out.write(f"+chain_length{chain}={length}\n")


if __name__ == "__main__":
    main()
