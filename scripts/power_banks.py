#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict
from pathlib import Path

# BANKS
# name, flop name pattern, clock domain, counter kind and index in scripts/load_rates.sv, present gate, meaning
CORE_LOADS = 30
CORE_READS = 10
BANKS = [
    ("settings staged", r"u_corr\.u_settings\.staged_", "clk_core", "load", 0, "", "bus write to a staged address"),
    ("settings working copy", r"u_corr\.u_settings\.(shot_u|shot_v|dose|centre|cx_coef|cy_coef|group_offsets)\[",
     "clk_core", "load", 1, "settings", "commit at an accepted strobe"),
    ("settings answer", r"u_corr\.u_settings\.bus_rdata\[", "clk_core", "load", 2, "", "bus access to the unit"),
    ("lane 0", r"u_corr\.g_lane\[0\]\.u_lane\.", "clk_core", "load", 3, "lane 0", "lane running"),
    ("lane 1", r"u_corr\.g_lane\[1\]\.u_lane\.", "clk_core", "load", 4, "lane 1", "lane running"),
    ("lane 2", r"u_corr\.g_lane\[2\]\.u_lane\.", "clk_core", "load", 5, "lane 2", "lane running"),
    ("lane 3", r"u_corr\.g_lane\[3\]\.u_lane\.", "clk_core", "load", 6, "lane 3", "lane running"),
    ("shot receive stage", r"u_corr\.u_shot\.receive_(group|position|dose)\[", "clk_core", "load", 7, "",
     "a lane result"),
    ("shot width stage", r"u_corr\.u_shot\.(width_group|width_position|width)\[", "clk_core", "load", 8, "",
     "receive_valid"),
    ("shot write stage", r"u_corr\.u_shot\.(write_group|write_data)\[", "clk_core", "load", 9, "", "width_valid"),
    ("shot answer", r"u_corr\.u_shot\.bus_rdata\[", "clk_core", "load", 10, "", "read answer due"),
    ("grid bus buffer", r"u_corr\.u_grid\.buffer_(write|bank|word|data)[\[$]", "clk_core", "load", 11, "",
     "bus access to the grid page"),
    ("grid answer", r"u_corr\.u_grid\.bus_rdata\[", "clk_core", "load", 12, "", "read answer due"),
    ("compose theta", r"u_corr\.u_compose\.theta\[", "clk_core", "load", 13, "", "yaw arrival"),
    ("compose products and words", r"u_corr\.u_compose\.(yaw_x_product|yaw_y_product|word_x|word_y)\[",
     "clk_core", "load", 14, "", "draining"),
    ("compose ticks", r"u_corr\.u_compose\.(word_ticks\[|first_word\$)", "clk_core", "load", 15, "", "slot 2"),
    ("compose beats", r"u_corr\.u_compose\.(y_hold\[|beat_data\[|beat_frame\$|beat_valid\$)", "clk_core", "load",
     16, "", "draining in slot 1, 3 or 5"),
    ("rx x_word", r"u_rx_link\.x_word\[", "clk_core", "load", 17, "", "x arrival"),
    ("rx y_word", r"u_rx_link\.y_word\[", "clk_core", "load", 18, "", "y arrival"),
    ("rx yaw_word", r"u_rx_link\.yaw_word\[", "clk_core", "load", 19, "", "yaw arrival"),
    ("reg file bus request", r"u_reg_file\.(bus_addr\[|bus_wdata\[|bus_write\$)", "clk_core", "load", 20, "",
     "accepted SPI request"),
    ("reg file read data", r"u_reg_file\.read_data\[", "clk_core", "load", 21, "", "read answer"),
    ("reg file irq_mask", r"u_reg_file\.irq_mask\[", "clk_core", "load", 22, "", "write to IRQ_MASK"),
    ("link monitor", r"u_link_monitor\.(armed|waited)\[", "clk_core", "load", 23, "", "armed, arrival or re-arm"),
    ("pred_x staged", r"u_pred_x\.(segment_staged|stride_staged|shift_staged|slope_staged|start_staged|gain)\[",
     "clk_core", "load", 24, "", "register write"),
    ("pred_y staged", r"u_pred_y\.(segment_staged|stride_staged|shift_staged|slope_staged|start_staged|gain)\[",
     "clk_core", "load", 25, "", "register write"),
    ("pred_x hold", r"u_pred_x\.hold\[", "clk_core", "load", 26, "", "x arrival taken"),
    ("pred_y hold", r"u_pred_y\.hold\[", "clk_core", "load", 27, "", "y arrival taken"),
    ("pred_x pass state", r"u_pred_x\.(?!u_coef\.|u_hist\.)", "clk_core", "load", 28, "pred_x", "gate enable"),
    ("pred_y pass state", r"u_pred_y\.(?!u_coef\.|u_hist\.)", "clk_core", "load", 29, "pred_y", "gate enable"),
    ("SRAM read grid_ee", r"u_grid\.u_grid_ee\.rdata\[", "clk_core", "after", 0, "", "cycle after a read"),
    ("SRAM read grid_eo", r"u_grid\.u_grid_eo\.rdata\[", "clk_core", "after", 1, "", "cycle after a read"),
    ("SRAM read grid_oe", r"u_grid\.u_grid_oe\.rdata\[", "clk_core", "after", 2, "", "cycle after a read"),
    ("SRAM read grid_oo", r"u_grid\.u_grid_oo\.rdata\[", "clk_core", "after", 3, "", "cycle after a read"),
    ("SRAM read shot_a", r"u_shot\.u_shot_a\.rdata\[", "clk_core", "after", 4, "", "cycle after a read"),
    ("SRAM read shot_b", r"u_shot\.u_shot_b\.rdata\[", "clk_core", "after", 5, "", "cycle after a read"),
    ("SRAM read pred_x coef", r"u_pred_x\.u_coef\.rdata\[", "clk_core", "after", 6, "pred_x", "cycle after a read"),
    ("SRAM read pred_y coef", r"u_pred_y\.u_coef\.rdata\[", "clk_core", "after", 7, "pred_y", "cycle after a read"),
    ("SRAM read pred_x hist", r"u_pred_x\.u_hist\.rdata\[", "clk_core", "after", 8, "pred_x", "cycle after a read"),
    ("SRAM read pred_y hist", r"u_pred_y\.u_hist\.rdata\[", "clk_core", "after", 9, "pred_y", "cycle after a read"),
    ("rx x_hold", r"u_rx_link\.x_hold\[", "rx_clk", "load", 0, "", "beat 5"),
    ("rx y_hold", r"u_rx_link\.y_hold\[", "rx_clk", "load", 1, "", "beat 10"),
    ("rx yaw_hold", r"u_rx_link\.yaw_hold\[", "rx_clk", "load", 2, "", "beat 15"),
    ("rx shift", r"u_rx_link\.shift_q\[", "rx_clk", "load", 3, "", "valid beat"),
    ("SPI request", r"u_spi_target\.(request_addr\[|request_wdata\[)", "spi_sck", "load", 0, "", "request"),
]
WIDTHS = {"clk_core": (CORE_LOADS, CORE_READS), "rx_clk": (4, 1), "spi_sck": (1, 1)}

# PLAN'S RULE
RATE_LIMIT = 0.10
SLACK_LIMIT_NS = 1.0
MIN_FLOPS = 2               # an sg13g2_slgcp_1 is about 1.7 enable muxes in area
CLOCK_OUTPUTS = {"X", "Y", "GCLK", "p2c"}


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module dcu")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|bondpad_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]*)\s*\)")
    for cell, name, pins in pattern.findall(body):
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pin_pattern.findall(pins)})
    return instances


def unit_of(name):
    name = name.removeprefix("u_core.")
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("scan_lockup"):
        return "scan lockup latches"
    parts = name.split(".")
    if parts[0] == "u_corr":
        return "u_corr." + parts[1]
    if parts[0] == "u_reg_file" and len(parts) > 2 and parts[1] == "u_link_monitor":
        return "u_reg_file.u_link_monitor"
    if len(parts) == 1:
        return "top level"
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--rates", required=True)
    parser.add_argument("--slack-func", required=True)
    parser.add_argument("--slack-shift", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = Path(args.run)

    # POWER AND GROUPS
    power = {}
    cells = {}
    for line in (run / "power/instances.tsv").read_text().splitlines()[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        power[name] = (float(internal), float(switching), float(leakage), float(total))
        cells[name] = cell
    groups = defaultdict(set)
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", (run / "power/clocks.log").read_text(), re.M):
        groups[group].add(name)
    pads = {name for name in power if cells[name].startswith("sg13g2_IOPad")}
    clock_cells = groups["clock"] - pads
    sequential = groups["sequential"]

    # CLOCK TREE
    # Each clock cell's sinks are found through its output net, and a sink that is itself a clock cell is walked on.
    instances = read_netlist(run / "layout/final.v")
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in CLOCK_OUTPUTS:
                loads[net].append(name)
    driven = {}
    for name in clock_cells | (groups["clock"] & pads):
        cell, pins = instances[name]
        driven[name] = [sink for pin, net in pins.items() if pin in CLOCK_OUTPUTS for sink in loads.get(net, [])
                        if sink != name]
    leaves = {}

    def leaf_sinks(name, trail=()):
        if name not in leaves:
            found = []
            for sink in driven.get(name, []):
                if sink in driven and sink not in trail:
                    found += leaf_sinks(sink, trail + (name,))
                elif sink not in driven:
                    found.append(sink)
            leaves[name] = found
        return leaves[name]

    gated = set()
    for name in clock_cells:
        if cells[name] == "sg13g2_slgcp_1":
            gated.update(leaf_sinks(name))
    leaf_buffers = {name for name in clock_cells if any(sink not in driven for sink in driven[name])}

    # CLOCK POWER BY UNIT
    by_unit = defaultdict(lambda: [0.0, 0.0, 0, 0])   # tree, flop internal, flops, macros
    for name in clock_cells:
        sinks = leaf_sinks(name)
        for sink in sinks:
            by_unit[unit_of(sink)][0] += power[name][3] / len(sinks)
    for name in sequential:
        if cells[name].startswith("RM_"):
            by_unit[unit_of(name)][3] += 1
            continue
        by_unit[unit_of(name)][1] += power[name][0]
        by_unit[unit_of(name)][2] += 1
    clock_pads = sorted(groups["clock"] & pads)

    # LEAF SHARE OF EACH FLOP
    # A gate takes the flops off a leaf buffer's net, but the buffer still toggles, so only its switching share is saved.
    leaf_share = defaultdict(float)
    leaf_switching = defaultdict(float)
    for name in leaf_buffers:
        sinks = [sink for sink in driven[name] if sink not in driven]
        for sink in sinks:
            leaf_share[sink] += power[name][3] / len(sinks)
            leaf_switching[sink] += power[name][1] / len(sinks)

    # LOAD RATES
    counts = defaultdict(dict)
    cycles = {}
    for domain, kind, rest in re.findall(r"^RATES (\S+) (cycles|load|after) ?(.*)$", Path(args.rates).read_text(),
                                         re.M):
        if kind == "cycles":
            cycles[domain] = int(rest)
        else:
            index, count = map(int, rest.split())
            counts[domain][kind, index] = count

    def rate(domain, kind, index):
        # A concatenation puts its first element in the top bit.
        width = WIDTHS[domain][0 if kind == "load" else 1]
        return counts[domain][kind, width - 1 - index] / cycles[domain]

    # SLACK
    slack = {}
    launch_slack = {}
    for mode, path in (("func", args.slack_func), ("shift", args.slack_shift)):
        for line in Path(path).read_text().splitlines()[1:]:
            name, launch, capture = line.split("\t")
            values = [float(value) for value in (launch, capture) if value != "INF"]
            slack[mode, name] = min(values) if values else None
            if mode == "func" and launch != "INF":
                launch_slack[name] = float(launch)

    def worst(mode, names):
        values = [slack.get((mode, name)) for name in names]
        values = [value for value in values if value is not None]
        return min(values) if values else None

    # BANK TABLE
    idle_gate_w = power["u_core.u_corr.u_settings.u_clock_gate.u_cell"][3]
    flops = [name for name in sequential if not cells[name].startswith("RM_")]
    rows = []
    taken = set()
    for label, pattern, domain, kind, index, gate, meaning in BANKS:
        found = re.compile(r"^(u_core\.)?" + r"(u_corr\.|u_reg_file\.)?" + pattern)
        members = [name for name in flops if found.match(name) and name not in taken]
        if label.startswith("pred_") and label.endswith("pass state"):
            members = [name for name in members if name in gated]
        taken.update(members)
        internal = sum(power[name][0] for name in members)
        share = sum(leaf_share[name] for name in members)
        load = rate(domain, kind, index)
        behind = sum(name in gated for name in members)
        func, shift = worst("func", members), worst("shift", members)
        launch = min((value for name in members if (value := launch_slack.get(name)) is not None), default=None)
        saving = (internal + sum(leaf_switching[name] for name in members)) * (1 - load) - idle_gate_w
        reasons = []
        if behind:
            reasons.append(f"behind the {gate} gate" if behind == len(members) else f"{behind} behind a gate")
        else:
            if load >= RATE_LIMIT:
                reasons.append(f"loads in {100 * load:.0f}% of cycles")
            if len(members) < MIN_FLOPS:
                reasons.append("too narrow")
            if min(value for value in (func, shift) if value is not None) < SLACK_LIMIT_NS:
                side = "launched" if launch is not None and launch <= func else "captured"
                reasons.append(f"{min(func, shift):+.3f} ns slack, {side}")
            if saving <= 0:
                reasons.append("saves less than the gate draws")
        rows.append((label, len(members), domain, load, internal, share, func, shift, saving,
                     "gate" if not reasons else "; ".join(reasons), meaning))
    rows.sort(key=lambda row: ("behind" in row[9], -row[8]))

    # OUTPUT
    lines = []

    def table(header, body):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
        rule = "  ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in body:
            lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(rule)
        lines.append("")

    total_tree = sum(power[name][3] for name in clock_cells)
    lines.append(f"clock cells {len(clock_cells)}, leaf buffers {len(leaf_buffers)}, "
                 f"their power {total_tree * 1e3:.3f} mW; flops {len(flops)}, behind a gate {len(gated & set(flops))}")
    lines.append(f"clock pads {', '.join(clock_pads)}: {sum(power[name][3] for name in clock_pads) * 1e3:.3f} mW")
    lines.append(f"cycles {cycles}; idle gate {idle_gate_w * 1e6:.2f} uW")
    lines.append("")
    body = []
    for unit, (tree, internal, count, macros) in sorted(by_unit.items(), key=lambda item: -sum(item[1][:2])):
        body.append((unit, count, macros, f"{tree * 1e3:.3f}", f"{internal * 1e3:.3f}", f"{(tree + internal) * 1e3:.3f}"))
    body.append(("total", sum(row[2] for row in by_unit.values()), sum(row[3] for row in by_unit.values()),
                  f"{sum(row[0] for row in by_unit.values()) * 1e3:.3f}",
                  f"{sum(row[1] for row in by_unit.values()) * 1e3:.3f}",
                  f"{sum(row[0] + row[1] for row in by_unit.values()) * 1e3:.3f}"))
    table(("unit", "flops", "SRAMs", "tree mW", "flop internal mW", "clock mW"), body)

    def ns(value):
        return "n/a" if value is None else f"{value:+.3f}"

    body = []
    for rank, row in enumerate(rows, 1):
        label, count, domain, load, internal, share, func, shift, saving, verdict, meaning = row
        body.append((rank, label, count, f"{100 * load:.2f}" + ("" if domain == "clk_core" else f" ({domain})"),
                     f"{(internal + share) * 1e3:.3f}", ns(func), ns(shift),
                     "" if "behind" in verdict else f"{saving * 1e3:.3f}", verdict))
    table(("rank", "bank", "flops", "load %", "clock mW", "func ns", "shift ns", "saves mW", "verdict"), body)
    body = [(row[0], row[10]) for row in rows]
    table(("bank", "load condition"), body)
    selected = [row for row in rows if row[9] == "gate"]
    lines.append(f"selected {len(selected)} banks, {sum(row[1] for row in selected)} flops, saving "
                 f"{sum(row[8] for row in selected) * 1e3:.3f} mW (estimate)")
    unmatched = len(flops) - len(taken)
    lines.append(f"flops in no bank: {unmatched}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
