#!/usr/bin/env python3

import argparse
import collections
import math
import sys

CLASSES = ["SRAM read", "predictor loop", "lanes", "register read-back", "pad paths", "other"]

UNITS = [
    ("u_core.u_pred_x.", "predictor"),
    ("u_core.u_pred_y.", "predictor"),
    ("u_core.u_corr.g_lane[", "lanes"),
    ("u_core.u_corr.u_settings.", "lanes"),
    ("u_core.u_corr.u_grid.", "lanes"),
    ("u_core.u_corr.u_shot.", "lanes"),
    ("u_core.u_corr.u_compose.", "transmit"),
    ("u_core.u_tx_link.", "transmit"),
    ("u_core.u_rx_link.", "receive"),
    ("u_core.u_reg_file.", "registers"),
    ("u_core.u_spi_target.", "registers"),
    ("u_core.u_clock_reset.", "clock and reset"),
]

READ_BACK_ENDS = ("u_core.u_reg_file.read_data[", "u_core.u_corr.u_settings.bus_rdata[")

COLUMNS = ["endpoint", "end_master", "startpoint", "start_master", "start_clock", "end_clock", "check", "slack_ns"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def unit(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return "top"


def path_class(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["start_master"].startswith("RM_IHPSG13_"):
        return "SRAM read"
    if "port" in (row["start_master"], row["end_master"]):
        return "pad paths"
    if end.startswith(READ_BACK_ENDS):
        return "register read-back"
    start_unit, end_unit = unit(start), unit(end)
    if start_unit == end_unit == "predictor":
        return "predictor loop"
    if start_unit == end_unit == "lanes":
        return "lanes"
    return "other"


def read_view(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    meta = {}
    rows = []
    with stream:
        header = None
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                meta[key] = value
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    fail(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                row["slack"] = float(row["slack_ns"])
            except ValueError:
                fail(f"{path}:{number}: slack '{row['slack_ns']}' is not a number")
            if row["end_clock"] != "clk_core":
                continue
            row["class"] = path_class(row)
            rows.append(row)
    if not rows:
        fail(f"{path}: no clk_core endpoint")
    for key in ("view", "database", "sdc", "reference"):
        if key not in meta:
            fail(f"{path}: no '# {key}' line")
    if " FAIL" in meta["reference"]:
        fail(f"{path}: its view failed the reference check: {meta['reference']}")
    return meta, rows


def read_stages(path):
    paths = collections.OrderedDict()
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        next(stream, None)
        for line in stream:
            rank, endpoint, pin, master, arrival = line.rstrip("\n").split("\t")
            paths.setdefault(endpoint, []).append((pin, master, float(arrival)))
    return paths


def main_stages(points):
    """Launch arrival, cell count and the largest cell delays of one path."""
    cells = []
    previous = None
    for pin, master, arrival in points:
        instance = pin.rsplit("/", 1)[0]
        if previous and previous[0] == instance and master != "port":
            cells.append((arrival - previous[1], master))
        previous = (instance, arrival)
    start_pin, start_master, launch = points[0]
    largest = sorted(cells, reverse=True)[:2]
    text = f"start {launch:.2f}, {len(cells)} cells"
    if largest:
        text += ", largest " + ", ".join(f"{master.replace('sg13g2_', '')} {delay:.2f}" for delay, master in largest)
    return text


def selected_classes(names):
    if not names:
        return CLASSES
    for name in names:
        if name not in CLASSES:
            fail(f"unknown class '{name}': one of {', '.join(CLASSES)}")
    return names


def percentile(values, fraction):
    values = sorted(values)
    position = fraction * (len(values) - 1)
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def run_line(meta):
    sdc, _, digest = meta["sdc"].partition(" ")
    return f"view {meta['view']}, database {meta['database']}, SDC {sdc} ({digest[:12]}), reference {meta['reference']}"


# WALL
def wall(arguments):
    classes = selected_classes(arguments.only)
    output = []
    for path in arguments.views:
        meta, rows = read_view(path)
        output.append(run_line(meta))
        output.append("")
        lines = []
        for name in classes + ["all"]:
            members = [row for row in rows if name in ("all", row["class"])]
            if not members:
                lines.append([name, 0, 0, "n/a", "0.000"] + (["0"] if arguments.margin is not None else []))
                continue
            failing = [row["slack"] for row in members if row["slack"] < 0]
            line = [name, len(members), len(failing), f"{min(row['slack'] for row in members):.3f}",
                    f"{sum(failing):.3f}"]
            if arguments.margin is not None:
                line.append(sum(1 for row in members if row["slack"] < arguments.margin))
            lines.append(line)
        header = ["class", "endpoints", "failing", "WNS ns", "TNS ns"]
        if arguments.margin is not None:
            header.append(f"under {arguments.margin:.2f}")
        output.append(table(header, lines))
        output.append("")

        if arguments.worst:
            stages = read_stages(path.rsplit(".", 1)[0] + ".stages")
            worst = sorted((row for row in rows if row["class"] in classes), key=lambda row: row["slack"])
            lines = []
            for rank, row in enumerate(worst[:arguments.worst], 1):
                detail = main_stages(stages[row["endpoint"]]) if row["endpoint"] in stages else "not traced"
                lines.append([rank, f"{row['slack']:.3f}", row["class"], row["startpoint"], row["endpoint"], detail])
            output.append(table(["rank", "slack", "class", "start", "end", "main stages"], lines))
            output.append("")
    write(arguments.out, output)


# FLOW AGAINST SIGN-OFF
def compare(arguments):
    classes = selected_classes(arguments.only)
    signoff_meta, signoff_rows = read_view(arguments.against)
    if signoff_meta["view"] not in ("signoff", "routed"):
        fail(f"{arguments.against} is the {signoff_meta['view']} view, not sign-off's or the routed one")
    signoff = {row["endpoint"]: row for row in signoff_rows}
    against = signoff_meta["view"]
    output = ["against: " + run_line(signoff_meta), ""]
    for path in arguments.views:
        meta, rows = read_view(path)
        output.append(run_line(meta))
        differences = collections.defaultdict(list)
        missing = 0
        for row in rows:
            reference = signoff.get(row["endpoint"])
            if reference is None:
                missing += 1
                continue
            if reference["slack"] >= arguments.near:
                continue
            difference = row["slack"] - reference["slack"]
            differences[reference["class"]].append((difference, row["endpoint"]))
            differences["all"].append((difference, row["endpoint"]))
        output.append(f"{meta['view']} minus {against}: {missing} of {len(rows)} endpoints not timed in the "
                      f"{against} view; endpoints under {arguments.near:.2f} ns there")
        output.append("")
        lines = []
        for name in classes + ["all"]:
            values = [value for value, _ in differences[name]]
            if not values:
                lines.append([name, 0] + ["n/a"] * 7)
                continue
            worst_value, worst_end = max(differences[name])
            margin = math.ceil((max(worst_value, 0.0) + arguments.guard) * 100 - 1e-9) / 100
            lines.append([name, len(values), f"{sum(values) / len(values):+.3f}", f"{percentile(values, 0.5):+.3f}",
                          f"{percentile(values, 0.95):+.3f}", f"{percentile(values, 0.99):+.3f}",
                          f"{worst_value:+.3f}", f"{min(values):+.3f}", f"{margin:.2f}"])
        output.append(table(["class", "endpoints", "mean", "median", "95 %", "99 %", "worst optimistic",
                             "most pessimistic", "margin ns"], lines))
        output.append("")
        if arguments.show:
            worst = sorted(differences["all"], reverse=True)[:arguments.show]
            lines = [[f"{value:+.3f}", signoff[end]["class"], f"{signoff[end]['slack']:.3f}", end]
                     for value, end in worst]
            output.append(table(["difference", "class", against, "endpoint"], lines))
            output.append("")
    write(arguments.out, output)


def write(out, lines):
    text = "\n".join(lines)
    print(text)
    if out:
        with open(out, "w") as stream:
            stream.write(text + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wall_parser = commands.add_parser("wall", help="clk_core endpoints by class, failing ones and the worst paths")
    wall_parser.add_argument("views", nargs="+")
    wall_parser.add_argument("--only", action="append", help="a class to report, repeatable")
    wall_parser.add_argument("--worst", type=int, default=10)
    wall_parser.add_argument("--margin", type=float, help="also count endpoints under this slack")
    wall_parser.add_argument("--out")

    compare_parser = commands.add_parser("compare", help="slack of each view minus sign-off's, by class")
    compare_parser.add_argument("views", nargs="+")
    compare_parser.add_argument("--against", required=True, help="the sign-off or routed view")
    compare_parser.add_argument("--only", action="append", help="a class to report, repeatable")
    compare_parser.add_argument("--near", type=float, default=math.inf,
                                help="only endpoints under this slack in the view compared against")
    compare_parser.add_argument("--guard", type=float, default=0.02)
    compare_parser.add_argument("--show", type=int, default=0, help="list the most optimistic endpoints")
    compare_parser.add_argument("--out")

    arguments = parser.parse_args()
    if arguments.command == "wall":
        wall(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
