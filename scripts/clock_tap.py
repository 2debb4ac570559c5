#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import parse_liberty  # noqa: E402

CORNERS = ("slow", "fast")
GATE = "sg13g2_slgcp_1"
FLOP = "sg13g2_sdfrbpq_1"
SKEW_GROWTH = 0.010  # ns


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# CORNER TABLES

NUMBERS = {"input_slew", "late", "early", "slew_late", "slew_early", "load_ff", "stub_um", "driver_late",
           "driver_early", "below_late", "below_early", "side_late", "side_early"}


def read_table(path, corner):
    table = {"candidates": []}
    columns = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "columns":
            columns = words[1:]
        elif words[0] == "candidate":
            if columns is None or len(words) - 1 != len(columns):
                fail(f"{path}:{number}: a candidate line that does not fit the columns")
            row = dict(zip(columns, words[1:]))
            for key in NUMBERS & row.keys():
                row[key] = None if row[key] == "-" else float(row[key])
            row["fanout"] = int(row["fanout"])
            table["candidates"].append(row)
        else:
            table[words[0]] = words[1:]
    for key in ("corner", "sinks", "latest_late", "earliest_early", "skew", "leaf", "free"):
        if key not in table:
            fail(f"{path}: no {key} line")
    if table["corner"] != [corner]:
        fail(f"{path} is a table of corner {' '.join(table['corner'])}, not {corner}")
    if int(table["sinks"][0]) == 0:
        fail(f"{path}: no clk_core sinks")
    if not table["candidates"]:
        fail(f"{path}: no candidate taps")
    for key in ("latest_late", "earliest_early", "skew", "free"):
        table[key] = [float(table[key][0])] + table[key][1:]
    return table


# LIBERTY

def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


class Lookup:
    def __init__(self, group, templates, where):
        template = templates.get(group.arguments[0]) if group.arguments else None
        attributes = dict(template.attributes) if template else {}
        attributes.update(group.attributes)
        axes = {}
        for index in ("1", "2"):
            variable = attributes.get(f"variable_{index}")
            values = attributes.get(f"index_{index}")
            if variable is None or values is None:
                fail(f"{where}: table without variable_{index} or index_{index}")
            axes[variable] = numbers(" ".join(values))
        self.slews = axes.get("input_net_transition")
        self.loads = axes.get("total_output_net_capacitance")
        if self.slews is None or self.loads is None:
            fail(f"{where}: table is not by input slew and output load")
        self.slew_first = attributes["variable_1"] == "input_net_transition"
        self.rows = [numbers(row) for row in group.attributes["values"]]
        if not self.slew_first:
            self.rows = [list(column) for column in zip(*self.rows)]

    def __call__(self, slew, load):
        i, x = segment(self.slews, slew)
        j, y = segment(self.loads, load)
        rows = self.rows
        low = rows[i][j] + y * (rows[i][j + 1] - rows[i][j])
        high = rows[i + 1][j] + y * (rows[i + 1][j + 1] - rows[i + 1][j])
        return low + x * (high - low)


def segment(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Library:
    def __init__(self, path, names):
        self.path = path
        self.templates = {}
        self.cells = {}
        for library in parse_liberty(path).groups:
            if library.kind != "library":
                continue
            for group in library.groups:
                if group.kind == "lu_table_template":
                    self.templates[group.arguments[0]] = group
                elif group.kind == "cell" and group.arguments[0] in names:
                    self.cells[group.arguments[0]] = group
        missing = sorted(set(names) - self.cells.keys())
        if missing:
            fail(f"{path}: no cell {', '.join(missing)}")

    def pin(self, cell, name):
        for group in self.cells[cell].groups:
            if group.kind == "pin" and name in group.arguments:
                return group
        fail(f"{self.path}: {cell} has no pin {name}")

    def capacitance(self, cell, name):
        attributes = self.pin(cell, name).attributes
        value = attributes.get("rise_capacitance", attributes.get("capacitance"))
        if value is None:
            fail(f"{self.path}: {cell}/{name} has no capacitance")
        return float(value)

    def area(self, cell):
        return float(self.cells[cell].attributes["area"])

    def rise_table(self, cell, input_pin, output_pin, kind="cell_rise"):
        where = f"{self.path}: {cell} {input_pin}->{output_pin}"
        for group in self.pin(cell, output_pin).groups:
            if group.kind == "timing" and group.attributes.get("related_pin") == input_pin:
                for table in group.groups:
                    if table.kind == kind:
                        return Lookup(table, self.templates, where)
        fail(f"{where}: no {kind} table")


# CONSTRAINTS AND WIRES

def derates(sdc):
    text = read_text(sdc)
    found = {}
    for kind in ("early", "late"):
        for target in ("cell_delay", "net_delay"):
            match = re.search(rf"^\s*set_timing_derate\s+-{kind}\s+-{target}\s+([\d.]+)", text, re.M)
            if not match:
                fail(f"{sdc}: no set_timing_derate -{kind} -{target}")
            found[kind, target] = float(match.group(1))
    return found


def clock_wire(rc_file, settings):
    match = re.search(r"set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", read_text(rc_file))
    if not match:
        fail(f"{rc_file}: no set_wire_rc -clock")
    scale = re.search(r"set\s+extraction_capacitance_scale\s+\{([^}]*)\}", read_text(settings))
    if not scale:
        fail(f"{settings}: no extraction_capacitance_scale")
    scales = dict(zip(scale.group(1).split()[0::2], map(float, scale.group(1).split()[1::2])))
    if set(scales) != set(CORNERS):
        fail(f"{settings}: extraction_capacitance_scale does not name slow and fast")
    resistance, capacitance = float(match.group(1)), float(match.group(2))
    # The estimate is fitted to the slow extraction, so the fast corner takes
    # the ratio of the two extraction scales.
    return {corner: (resistance, capacitance * scales[corner] / scales["slow"]) for corner in CORNERS}


# ONE CORNER

def judge(table, library, derate, wire, leaf_wire_um, leaf_side_um, flops, narrow, leaf_buffer=None, buffers=0,
          buffer_wire_um=0.0):
    r, c = wire
    flop_load = flops * library.capacitance(FLOP, "CLK")
    leaf_load = flop_load + leaf_wire_um * c
    gate_input = library.capacitance(GATE, "CLK")
    gate_table = library.rise_table(GATE, "CLK", "GCLK")
    gate_slew_table = library.rise_table(GATE, "CLK", "GCLK", "rise_transition")
    leaf_rc = r * leaf_side_um * leaf_load / 2

    # Gate delay to the flops' clock pins, through leaf buffers where there are some.
    if leaf_buffer:
        buffer_load = buffers * library.capacitance(leaf_buffer, "A") + buffer_wire_um * c
        buffer_table = library.rise_table(leaf_buffer, "A", "X")
        buffer_slew_table = library.rise_table(leaf_buffer, "A", "X", "rise_transition")

        def gate(slew, load):
            return gate_table(slew, buffer_load) + buffer_table(gate_slew_table(slew, buffer_load), load)

        def gate_slew(slew, load):
            return buffer_slew_table(gate_slew_table(slew, buffer_load), load)
    else:
        gate, gate_slew = gate_table, gate_slew_table

    latest_late = table["latest_late"][0] - narrow
    earliest_early = table["earliest_early"][0] + narrow
    base_skew = table["skew"][0]
    results = []
    for index, row in enumerate(table["candidates"]):
        load = row["load_ff"] / 1000
        stub_load = row["stub_um"] * c + gate_input
        driver = library.rise_table(row["master"], row["input"], row["driver"].rsplit("/", 1)[1])
        load_shift = derate["late", "cell_delay"] * (driver(row["input_slew"], load + stub_load)
                                                     - driver(row["input_slew"], load))
        stub_rc = r * row["stub_um"] * (row["stub_um"] * c / 2 + gate_input)
        margin = load_shift + derate["late", "net_delay"] * (stub_rc + leaf_rc)
        gate_late = derate["late", "cell_delay"] * gate(row["slew_late"], leaf_load)
        gate_early = derate["early", "cell_delay"] * gate(row["slew_early"], leaf_load)
        flops_late = row["late"] + gate_late + margin
        flops_early = row["early"] + gate_early

        # Skew with the new flops
        # Pairs with a sink part where the sink's branch leaves the path up from
        # the tap. Sinks below the tap arrive later by the load shift, which can
        # add as much to the base's worst pair.
        skew = base_skew + load_shift
        groups = [(row["below_late"], row["below_early"], row)]
        groups += [(above["side_late"], above["side_early"], above) for above in table["candidates"][index + 1:]]
        for late, early, part in groups:
            if late is None:
                continue
            credit = part["driver_late"] - part["driver_early"]
            skew = max(skew, flops_late - early - credit, late - flops_early - credit)

        reasons = []
        if row["path"] != "buffers":
            reasons.append(f"below {row['path']}")
        if flops_late > latest_late:
            reasons.append("late")
        if flops_early < earliest_early:
            reasons.append("early")
        if skew - base_skew > SKEW_GROWTH:
            reasons.append("skew")
        results.append({
            "net": row["net"], "level": int(row["level"]), "driver": row["driver"], "master": row["master"],
            "late": row["late"], "early": row["early"], "slew_late": row["slew_late"],
            "slew_early": row["slew_early"], "gate_late": gate_late, "gate_early": gate_early,
            "gate_slew": gate_slew(row["slew_late"], leaf_load), "load_shift": load_shift, "margin": margin, "flops_late": flops_late, "flops_early": flops_early,
            "late_room": latest_late - flops_late, "early_room": flops_early - earliest_early,
            "skew": skew, "base_skew": base_skew, "reasons": reasons,
            "latest_late": latest_late, "earliest_early": earliest_early,
        })
    return results, {"leaf_load": leaf_load, "flop_load": flop_load, "leaf_rc": leaf_rc}


# REPORT

def candidate_lines(corner, results):
    lines = [f"{corner:5s} {'level':>5s}  {'net':32s} {'late':>6s} {'early':>6s} {'gate':>6s} {'margin':>6s} "
             f"{'flops':>6s} {'room':>6s} {'flops':>6s} {'room':>6s} {'skew':>6s}  verdict",
             f"{'':5s} {'':5s}  {'':32s} {'':6s} {'':6s} {'late':>6s} {'':6s} "
             f"{'late':>6s} {'late':>6s} {'early':>6s} {'early':>6s}"]
    for result in results:
        verdict = "qualifies" if not result["reasons"] else "fails " + ", ".join(result["reasons"])
        lines.append(f"{corner:5s} {result['level']:5d}  {result['net']:32s} {result['late']:6.3f} "
                     f"{result['early']:6.3f} {result['gate_late']:6.3f} {result['margin']:6.3f} "
                     f"{result['flops_late']:6.3f} {result['late_room']:+6.3f} {result['flops_early']:6.3f} "
                     f"{result['early_room']:+6.3f} {result['skew']:6.3f}  {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pick the clk_core tap of a new clock gate from the base's tree.")
    parser.add_argument("--slow", required=True, help="table of scripts/clock_tap.tcl at the slow corner")
    parser.add_argument("--fast", required=True, help="table of scripts/clock_tap.tcl at the fast corner")
    parser.add_argument("--slow-liberty", required=True, help="standard-cell Liberty of the slow corner")
    parser.add_argument("--fast-liberty", required=True, help="standard-cell Liberty of the fast corner")
    parser.add_argument("--sdc", required=True, help="constraints that the tables were made with")
    parser.add_argument("--wire-rc", default="flow/rc_estimate.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--flops", type=int, default=32, help="flops on the gate, or on one leaf buffer")
    parser.add_argument("--leaf-buffer", help="buffer master between the gate and each group of flops")
    parser.add_argument("--leaf-buffers", type=int, default=0, help="leaf buffers on the gate")
    parser.add_argument("--buffer-wire-um", type=float, default=0.0, help="wire from the gate to its leaf buffers")
    parser.add_argument("--narrow", type=float, default=0.0,
                        help="ns taken off both ends of the sinks' spread, to see the check fail")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tables = {corner: read_table(getattr(arguments, corner), corner) for corner in CORNERS}
    nets = {corner: [row["net"] for row in tables[corner]["candidates"]] for corner in CORNERS}
    if nets["slow"] != nets["fast"]:
        fail("the two tables list different candidate nets")
    libraries = {}
    for corner in CORNERS:
        masters = {row["master"] for row in tables[corner]["candidates"]}
        libraries[corner] = Library(getattr(arguments, f"{corner}_liberty"),
                                    masters | {GATE, FLOP} | ({arguments.leaf_buffer} if arguments.leaf_buffer else set()))
    derate = derates(arguments.sdc)
    wires = clock_wire(arguments.wire_rc, arguments.settings)

    # LEAF WIRE ESTIMATE
    # The new flops take fill sites of the read stage's rows, so each one
    # claims its own area over the rows' free share, and the leaf runs about
    # one such pitch per flop.
    free = tables["slow"]["free"][0]
    if free <= 0:
        fail("the read stage's rows have no free sites")
    flop_area = libraries["slow"].area(FLOP)
    pitch = math.sqrt(flop_area / free)
    leaf_wire_um = arguments.flops * pitch
    leaf_side_um = math.sqrt(arguments.flops) * pitch

    results = {}
    loads = {}
    for corner in CORNERS:
        results[corner], loads[corner] = judge(tables[corner], libraries[corner], derate, wires[corner],
                                               leaf_wire_um, leaf_side_um, arguments.flops, arguments.narrow,
                                               arguments.leaf_buffer, arguments.leaf_buffers, arguments.buffer_wire_um)

    lines = []
    lines.append(f"leaf {tables['slow']['leaf'][0]} ({tables['slow']['leaf'][1]} read_data flops), "
                 f"{len(nets['slow'])} candidates up to the root buffer")
    if arguments.leaf_buffer:
        if arguments.leaf_buffers < 1:
            fail("--leaf-buffer needs --leaf-buffers")
        lines.append(f"gate on {arguments.leaf_buffers} x {arguments.leaf_buffer} over "
                     f"{arguments.buffer_wire_um:.0f} um of wire, each buffer on {arguments.flops} flops")
    lines.append(f"new leaf: {arguments.flops} x {FLOP} ({flop_area:.1f} um2) in rows {100 * free:.1f}% free, "
                 f"{pitch:.1f} um a flop, {leaf_wire_um:.0f} um of wire over {leaf_side_um:.0f} um")
    for corner in CORNERS:
        r, c = wires[corner]
        load = loads[corner]
        lines.append(f"{corner:5s} leaf load {1000 * load['leaf_load']:.1f} fF ({1000 * load['flop_load']:.1f} fF "
                     f"of CLK pins, {1000 * leaf_wire_um * c:.1f} fF of wire at {1000 * c:.4f} fF/um), "
                     f"leaf wire RC {1000 * load['leaf_rc']:.1f} ps")
    lines.append(f"derates: cell {derate['late', 'cell_delay']} late, {derate['early', 'cell_delay']} early "
                 f"({arguments.sdc})")
    if arguments.narrow:
        lines.append(f"sinks' spread narrowed by {arguments.narrow:.3f} ns at both ends")
    for corner in CORNERS:
        table = tables[corner]
        lines.append(f"{corner:5s} sinks {table['sinks'][0]}: latest late {table['latest_late'][0]:.3f} ns "
                     f"({table['latest_late'][1]}), earliest early {table['earliest_early'][0]:.3f} ns "
                     f"({table['earliest_early'][1]}), skew {table['skew'][0]:.3f} ns")
    lines.append("")
    for corner in CORNERS:
        lines += candidate_lines(corner, results[corner])
        lines.append("")

    choice = None
    for index, net in enumerate(nets["slow"]):
        if not results["slow"][index]["reasons"] and not results["fast"][index]["reasons"]:
            choice = index
            break
    if choice is None:
        print("\n".join(lines))
        print("FAIL: no tap qualifies")
        sys.exit(1)

    head = [f"tap {nets['slow'][choice]}",
            f"driver {results['slow'][choice]['driver']} ({results['slow'][choice]['master']}), "
            f"level {choice} above the leaf"]
    for corner in CORNERS:
        result = results[corner][choice]
        head.append(
            f"{corner:5s} tap late {result['late']:.3f} early {result['early']:.3f} ns, slew "
            f"{result['slew_late']:.3f}/{result['slew_early']:.3f} ns; gate late {result['gate_late']:.3f} "
            f"early {result['gate_early']:.3f} ns, output slew {result['gate_slew']:.3f} ns; margin {result['margin']:.3f} ns (load "
            f"{result['load_shift']:.3f}); flops late {result['flops_late']:.3f} <= {result['latest_late']:.3f} "
            f"(room {result['late_room']:.3f}), early {result['flops_early']:.3f} >= "
            f"{result['earliest_early']:.3f} (room {result['early_room']:.3f}); skew {result['base_skew']:.3f} -> "
            f"{result['skew']:.3f} ns")
    text = "\n".join(head + [""] + lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
