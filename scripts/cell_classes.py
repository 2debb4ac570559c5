#!/usr/bin/env python3

import argparse
import collections
import re
import sys

PLATFORM_LEF = "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

CLASSES = [
    "flops and latches",
    "clock gates",
    "logic",
    "repair buffers",
    "clock tree buffers",
    "clock and scan delays",
    "tie cells",
    "hold cells",
    "spare cells",
]

REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "max_length", "split", "wire")
DELAY_PREFIXES = ("sram_clock_delay", "tx_clk_delay", "scan_in_delay")


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_components(def_file):
    components = []
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1].replace("\\", ""), words[2]))
    return components


def cell_class(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"hold\d+$", name):
        return "hold cells"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dllr", "sg13g2_dlh")):
        return "flops and latches"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree buffers"
    if name.startswith(DELAY_PREFIXES):
        return "clock and scan delays"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--masters", action="store_true", help="also list the masters of the clock tree buffers")
    arguments = parser.parse_args()

    sizes = read_sizes([PLATFORM_LEF] + arguments.lef)
    counts = collections.Counter()
    areas = collections.Counter()
    clock_masters = collections.Counter()
    clock_master_areas = collections.Counter()
    skipped = collections.Counter()
    for name, master in read_components(arguments.def_file):
        if not master.startswith("sg13g2_") or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad",
                                                                   "sg13g2_Filler", "sg13g2_Corner")):
            skipped[master] += 1
            continue
        if master not in sizes:
            sys.exit(f"FAIL: no LEF size for {master}")
        kind = cell_class(name, master)
        counts[kind] += 1
        areas[kind] += sizes[master]
        if kind == "clock tree buffers":
            clock_masters[master] += 1
            clock_master_areas[master] += sizes[master]

    print(f"{'class':22s} {'cells':>7s} {'area_um2':>11s}")
    for kind in CLASSES:
        print(f"{kind:22s} {counts[kind]:7d} {areas[kind]:11.1f}")
    print(f"{'all':22s} {sum(counts.values()):7d} {sum(areas.values()):11.1f}")
    if arguments.masters:
        print()
        for master in sorted(clock_masters):
            print(f"{master:22s} {clock_masters[master]:7d} {clock_master_areas[master]:11.1f}")


if __name__ == "__main__":
    main()
