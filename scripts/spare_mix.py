#!/usr/bin/env python3
"""Counts the cell types in the fan-in of the control registers of the synthesized netlist."""
import argparse
import collections
import re
import sys

CONTROL_UNITS = {
    "register file, status, interrupt": ["u_core.u_reg_file."],
    "SPI target": ["u_core.u_spi_target."],
    "shot sequencer": ["u_core.u_corr.u_shot."],
    "predictor control": ["u_core.u_pred_x.", "u_core.u_pred_y."],
}
EXCLUDED = ["u_core.u_pred_x.u_predict_mult.", "u_core.u_pred_x.u_update_mult.",
            "u_core.u_pred_y.u_predict_mult.", "u_core.u_pred_y.u_update_mult."]
CLOCK_PINS = {"CLK", "GATE_CLK"}


def read_directions(liberty_files):
    outputs = collections.defaultdict(set)
    sequential = set()
    for path in liberty_files:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not outputs:
        sys.exit("no output pins read from the Liberty files")
    return outputs, sequential


def read_netlist(path):
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    instances = {}
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        sys.exit(f"no instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", type=int, default=24)
    args = parser.parse_args()

    outputs, sequential = read_directions(args.liberty)
    instances = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        if master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad") and master not in outputs:
            sys.exit(f"{master} of {name} is not in the Liberty files")
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name

    # Registers and clock gates of each unit, then the gates in their fan-in.
    counts = collections.Counter()
    by_unit = collections.Counter()
    seen = set()
    for unit, prefixes in CONTROL_UNITS.items():
        starts = [name for name, (master, _) in instances.items()
                  if master in sequential and any(name.startswith(p) for p in prefixes)
                  and not any(name.startswith(p) for p in EXCLUDED)]
        stack = []
        for name in starts:
            master, pins = instances[name]
            if name not in seen:
                seen.add(name)
                counts[master] += 1
                by_unit[unit] += 1
            stack += [net for pin, net in pins.items()
                      if pin not in outputs[master] and pin not in CLOCK_PINS]
        while stack:
            gate = driver.get(stack.pop())
            if gate is None or gate in seen:
                continue
            master, pins = instances[gate]
            if master in sequential or not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad"):
                continue
            if any(gate.startswith(p) for p in EXCLUDED):
                continue
            seen.add(gate)
            counts[master] += 1
            by_unit[unit] += 1
            stack += [net for pin, net in pins.items() if pin not in outputs[master]]

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"no control logic cells found in {args.netlist}")
    print(f"{'unit':34s} {'cells':>6s}")
    for unit, count in by_unit.items():
        print(f"{unit:34s} {count:6d}")
    print(f"{'control logic':34s} {total:6d}")
    print()
    print(f"{'cell':24s} {'count':>6s} {'share':>7s}")
    for master, count in counts.most_common(args.top):
        print(f"{master:24s} {count:6d} {100.0 * count / total:6.1f}%")


if __name__ == "__main__":
    main()
