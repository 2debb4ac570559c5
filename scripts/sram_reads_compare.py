import argparse
import csv
import os
import re
import sys


def signoff_slacks(facts):
    slacks = {}
    with open(facts) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                slacks[fields[5]] = float(fields[4])
    return slacks


# Paths of the report whose startpoint is an SRAM macro: endpoint pin and slack.
def report_paths(report):
    with open(report) as text:
        blocks = text.read().split("Startpoint: ")[1:]
    paths = {}
    for block in blocks:
        start = block.split()[0]
        if not start.endswith("u_macro"):
            continue
        arrival = block.split("data arrival time")[0]
        end = (re.findall(r"[\^v] (\S+) \(", arrival) or [None])[-1]
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack", block, re.M)
        if not end or not slack:
            sys.exit(f"FAIL: cannot read the path from {start} in {report}")
        paths[end] = float(slack.group(1))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="register table of sram_reads.tcl")
    parser.add_argument("--timing", required=True, help="sign-off's timing folder of the same mode and corner")
    parser.add_argument("--tolerance", type=float, default=0.001)
    args = parser.parse_args()

    for path in (args.registers, os.path.join(args.timing, "sta.tsv"), os.path.join(args.timing, "setup.rpt")):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: no file {path}")
    with open(args.registers) as table:
        ours = {row["data_pin"]: float(row["read_slack_ns"]) for row in csv.DictReader(table, delimiter="\t")}
    if not ours:
        sys.exit(f"FAIL: no registers in {args.registers}")

    failures = 0
    for name, theirs in (("endpoint list", signoff_slacks(os.path.join(args.timing, "sta.tsv"))),
                         ("setup report", report_paths(os.path.join(args.timing, "setup.rpt")))):
        common = [pin for pin in ours if pin in theirs]
        if name == "endpoint list" and len(common) != len(ours):
            print(f"FAIL: {len(ours) - len(common)} of {len(ours)} read registers are not in sign-off's {name}")
            failures += 1
        if not common:
            print(f"{name}: no SRAM read path")
            continue
        differences = sorted((abs(ours[pin] - theirs[pin]), pin) for pin in common)
        worst, pin = differences[-1]
        verdict = "PASS" if worst <= args.tolerance else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{name}: {len(common)} read paths, largest difference {worst:.4f} ns at {pin} "
              f"({ours[pin]:.4f} against {theirs[pin]:.4f}), tolerance {args.tolerance} ns  {verdict}")
        if name == "setup report":
            for pin in common:
                print(f"  {pin}  {ours[pin]:.4f}  sign-off {theirs[pin]:.4f}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
