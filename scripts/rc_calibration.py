import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
BINS = [0, 10, 25, 50, 100, 200, 400, 800, 1600, math.inf]
DEF_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


class InputError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ROUTED DEF
def via_layers(statement, vias):
    fields = statement.split()
    name = fields[1]
    if "LAYERS" in fields:
        cut = fields[fields.index("LAYERS") + 2]
    else:
        cuts = [field for field in fields if field in CUTS]
        if not cuts:
            raise InputError(f"via {name} names no cut layer")
        cut = cuts[0]
    vias[name] = cut


def cut_of(via, vias):
    if via in vias:
        return vias[via]
    match = re.match(r"(TopVia[12]|Via[1-4])_", via)
    if not match:
        raise InputError(f"via {via} has no cut layer")
    return match.group(1)


def read_routing(tokens, net, vias):
    """Wire length by layer (um, database units until scaled) and via count by cut layer of one net."""
    lengths = defaultdict(float)
    cuts = defaultdict(int)
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in DEF_KEYWORDS:
            index += 1
            if index >= len(tokens) or tokens[index] not in LAYERS:
                raise InputError(f"net {net}: no routing layer after {token}")
            layer = tokens[index]
            last = None
            index += 1
            continue
        if token == "TAPER":
            index += 1
            continue
        if token in {"TAPERRULE", "STYLE", "MASK"}:
            index += 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"net {net}: point ( {' '.join(values)} )")
            x, y = values[0], values[1]
            if last is None:
                if "*" in (x, y):
                    raise InputError(f"net {net}: first point of a wire has *")
                point = (int(x), int(y))
            else:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = end + 1
            continue
        if token in {"RECT", "VIRTUAL"}:
            end = tokens.index(")", index)
            index = end + 1
            continue
        if token == "+":
            break
        if layer is None or last is None:
            raise InputError(f"net {net}: cannot read {token}")
        cuts[cut_of(token, vias)] += 1
        index += 1
    return lengths, cuts


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no routed DEF {path}")
    nets = {}
    vias = {}
    scale = None
    section = None
    statement = []
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("VIAS "):
                    section = "VIAS"
                elif text.startswith("NETS "):
                    section = "NETS"
                continue
            if text.startswith("END "):
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if not joined.startswith("- "):
                raise InputError(f"{path}:{number}: cannot read '{joined[:80]}'")
            if section == "VIAS":
                via_layers(joined, vias)
                continue
            tokens = joined.rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
            name = plain(tokens[1])
            use = "signal"
            if "USE" in tokens:
                use = tokens[tokens.index("USE") + 1].lower()
            wide = "NONDEFAULTRULE" in tokens or "TAPERRULE" in tokens
            lengths, cuts = {}, {}
            for start, token in enumerate(tokens):
                if token in {"ROUTED", "FIXED", "COVER", "NOSHIELD"} and tokens[start - 1] == "+":
                    lengths, cuts = read_routing(tokens[start:], name, vias)
                    break
            nets[name] = {"use": use, "wide": wide, "cuts": dict(cuts),
                          "lengths": {layer: value for layer, value in lengths.items()}}
    if scale is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not nets:
        raise InputError(f"{path}: no NETS section")
    for net in nets.values():
        net["lengths"] = {layer: value / scale for layer, value in net["lengths"].items()}
        net["length"] = sum(net["lengths"].values())
    return nets


# SPEF
UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance (pF) and the sum of resistances (ohm) of each net."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no SPEF {path}")
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            fields = text.split()
            head = fields[0]
            if head == "*C_UNIT":
                c_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif head == "*R_UNIT":
                r_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                if c_unit is None or r_unit is None:
                    raise InputError(f"{path}:{number}: net before *C_UNIT and *R_UNIT")
                name = plain(names.get(fields[1], fields[1]))
                net = nets[name] = [float(fields[2]) * c_unit, 0.0]
                section = "net"
            elif head in {"*CONN", "*CAP"}:
                section = head
            elif head == "*RES":
                section = "*RES"
            elif head == "*END":
                section = None
                net = None
            elif section == "names" and head.startswith("*") and len(fields) == 2:
                names[head] = fields[1]
            elif head.startswith("*") and section in {None, "names", "ports"} and not head[1:].isdigit():
                section = None
            elif section == "ports" and len(fields) >= 2:
                pass
            elif section == "*CONN" and head in {"*I", "*P", "*N"}:
                pass
            elif section == "*CAP" and len(fields) in (3, 4):
                pass
            elif section == "*RES" and len(fields) == 4:
                net[1] += float(fields[3]) * r_unit
            else:
                raise InputError(f"{path}:{number}: cannot read '{text[:80]}'")
    if net is not None:
        raise InputError(f"{path}: ends inside a net, with no *END")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets


# FIT
def nonnegative_fit(matrix, values):
    """Least squares with every coefficient 0 or more: negative ones are dropped and the rest fitted again."""
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], values, rcond=None)
        if (solution >= 0).all():
            break
        active = [column for column, value in zip(active, solution) if value >= 0]
    result = numpy.zeros(matrix.shape[1])
    result[active] = solution
    return result


def fit_layers(nets, corner_capacitance, minimum_length):
    """Per-layer capacitance (pF/um, nominal) and resistance (ohm/um), and per-via resistance (ohm)."""
    chosen = [name for name, net in nets.items()
              if net["use"] == "signal" and not net["wide"] and net["length"] >= minimum_length
              and name in corner_capacitance]
    used = [layer for layer in LAYERS if sum(nets[name]["lengths"].get(layer, 0) for name in chosen) > 0]
    cuts = [cut for cut in CUTS if sum(nets[name]["cuts"].get(cut, 0) for name in chosen) > 0]
    lengths = numpy.array([[nets[name]["lengths"].get(layer, 0.0) for layer in used] for name in chosen])
    counts = numpy.array([[nets[name]["cuts"].get(cut, 0) for cut in cuts] for name in chosen], dtype=float)
    capacitance = numpy.array([corner_capacitance[name][0] for name in chosen])
    resistance = numpy.array([corner_capacitance[name][1] for name in chosen])

    # Capacitance: one term a layer and one for every via, which stands for pin and via overlap.
    vias = counts.sum(axis=1, keepdims=True)
    c_fit = nonnegative_fit(numpy.hstack([lengths, vias]), capacitance)
    r_fit = nonnegative_fit(numpy.hstack([lengths, counts]), resistance)
    c_model = numpy.hstack([lengths, vias]) @ c_fit
    r_model = numpy.hstack([lengths, counts]) @ r_fit
    return {
        "nets": len(chosen),
        "capacitance": dict(zip(used, c_fit[:len(used)])),
        "via_capacitance": c_fit[len(used)],
        "resistance": dict(zip(used, r_fit[:len(used)])),
        "via_resistance": dict(zip(cuts, r_fit[len(used):])),
        "c_error": spread(c_model, capacitance),
        "r_error": spread(r_model, resistance),
        "length": dict(zip(used, lengths.sum(axis=0))),
    }


def spread(model, measured):
    keep = measured > 0
    ratio = model[keep] / measured[keep]
    return numpy.percentile(ratio, [5, 50, 95])


# TABLES
def bin_of(length):
    for low, high in zip(BINS, BINS[1:]):
        if low <= length < high:
            return (low, high)
    raise InputError(f"length {length}")


def bin_label(low, high):
    return f"{low:g}+" if high == math.inf else f"{low:g}-{high:g}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def layer_shares(nets, names):
    totals = defaultdict(float)
    for name in names:
        for layer, value in nets[name]["lengths"].items():
            totals[layer] += value
    whole = sum(totals.values())
    return {layer: totals[layer] / whole if whole else 0.0 for layer in LAYERS}


def write_tcl(path, fit, signal_fit, clock_fit, corner, scale, run, cut_resistance):
    """The values of one corner, for every corner of a session."""
    lines = [f"# Generated by scripts/rc_calibration.py (make rc-calibration) from run {run}: fitted to sign-off's",
             f"# {corner} extraction of that run's routed layout, for every corner.", ""]
    lines.append("# LAYERS")
    for layer in LAYERS:
        if layer in fit["capacitance"]:
            c = fit["capacitance"][layer] * scale
            r = fit["resistance"][layer] / 1e3
            lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}")
    for layer, (r, c) in cut_resistance["top"].items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c * scale:.5E}")
    lines += ["", "# VIAS"]
    for cut, ohms in cut_resistance["cuts"].items():
        lines.append(f"set_layer_rc -via {cut} -resistance {ohms / 1e3:.5E}")
    lines += ["", "# PLACEMENT ESTIMATE"]
    lines.append(f"set_wire_rc -signal -resistance {signal_fit[1] / 1e3:.5E} -capacitance {signal_fit[0] * scale:.5E}")
    lines.append(f"set_wire_rc -clock -resistance {clock_fit[1] / 1e3:.5E} -capacitance {clock_fit[0] * scale:.5E}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF that sign-off extracted")
    parser.add_argument("--signoff", action="append", default=[], required=True,
                        help="CORNER=SPEF of sign-off's extraction, its capacitance scaled by *C_UNIT")
    parser.add_argument("--estimate", action="append", default=[],
                        help="SET/VIEW/CORNER=SPEF of an estimate, e.g. platform/grt/slow=grt_slow.spef")
    parser.add_argument("--scale", action="append", default=[], help="CORNER=FACTOR of sign-off's capacitance")
    parser.add_argument("--fit-corner", default="slow")
    parser.add_argument("--fit-min-length", type=float, default=10.0)
    parser.add_argument("--timing-min-length", type=float, default=50.0,
                        help="nets from this length weight the placement wire values")
    parser.add_argument("--cut-resistance", default="Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2",
                        help="sign-off's fixed cut resistances in ohm")
    parser.add_argument("--top-metal", default="",
                        help="LAYER R C ... per-um values (kohm, pF at nominal) for layers without signal wire")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--tcl", help="write the fitted values here")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-shared", type=float, default=0.95,
                        help="least share of the DEF's routed nets that every SPEF must hold")
    args = parser.parse_args()

    try:
        nets = read_def(args.routed)
        routed = [name for name, net in nets.items() if net["length"] > 0]
        print(f"routed DEF: {len(nets)} nets, {len(routed)} with wire, "
              f"{sum(nets[name]['length'] for name in routed):.0f} um")

        signoff = {}
        for item in args.signoff:
            corner, _, file = item.partition("=")
            signoff[corner] = read_spef(file)
        estimates = {}
        for item in args.estimate:
            key, _, file = item.partition("=")
            parts = tuple(key.split("/"))
            if len(parts) != 3:
                raise InputError(f"--estimate {item}: not SET/VIEW/CORNER=FILE")
            estimates[parts] = read_spef(file)
    except InputError as error:
        fail(str(error))

    # Every SPEF must hold the routed DEF's nets.
    for label, spef in [(f"sign-off {corner}", spef) for corner, spef in signoff.items()] + \
            [("/".join(key), spef) for key, spef in estimates.items()]:
        held = sum(1 for name in routed if name in spef)
        print(f"{label}: {len(spef)} nets, {held} of {len(routed)} routed nets")
        if held < args.min_shared * len(routed):
            fail(f"{label} holds {held} of the routed DEF's {len(routed)} nets, under {args.min_shared:.0%}")
    if args.fit_corner not in signoff:
        fail(f"no sign-off SPEF for the fit corner {args.fit_corner}")

    scales = {corner: float(value) for corner, _, value in (item.partition("=") for item in args.scale)}
    for corner in signoff:
        scales.setdefault(corner, 1.0)
    fit_scale = scales[args.fit_corner]
    nominal = {name: (values[0] / fit_scale, values[1]) for name, values in signoff[args.fit_corner].items()}

    # LAYERS
    fit = fit_layers(nets, nominal, args.fit_min_length)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = sum(fit["length"].values())
    rows = []
    for layer in fit["capacitance"]:
        row = [layer, f"{fit['length'][layer] / total:.1%}", f"{fit['capacitance'][layer] * 1e3:.4f}"]
        row += [f"{fit['capacitance'][layer] * scales[corner] * 1e3:.4f}" for corner in signoff]
        row += [f"{fit['resistance'][layer]:.3f}"]
        rows.append(row)
    layer_table = table(["layer", "share", "C nominal fF/um"] + [f"C {corner} fF/um" for corner in signoff]
                        + ["R ohm/um"], rows)
    via_rows = [[cut, f"{ohms:.2f}"] for cut, ohms in fit["via_resistance"].items()]
    report = [f"fit on {fit['nets']} signal nets of {args.fit_min_length:g} um or more, default width, "
              f"sign-off {args.fit_corner} divided by {fit_scale:g}", "", layer_table, "",
              f"capacitance a via (pins and via overlap): {fit['via_capacitance'] * 1e3:.4f} fF", "",
              table(["cut", "R ohm, fitted"], via_rows), "",
              "model over measured, per net (5 %, median, 95 %): capacitance "
              + " ".join(f"{value:.3f}" for value in fit["c_error"]) + ", resistance "
              + " ".join(f"{value:.3f}" for value in fit["r_error"])]

    # LENGTH BINS
    by_bin = defaultdict(list)
    for name in routed:
        if nets[name]["use"] == "signal":
            by_bin[bin_of(nets[name]["length"])].append(name)
    keys = sorted(estimates)
    share_rows = []
    compare_rows = []
    for low_high in sorted(by_bin):
        names = by_bin[low_high]
        shares = layer_shares(nets, names)
        length = sum(nets[name]["length"] for name in names)
        share_rows.append([bin_label(*low_high), len(names), f"{length / len(names):.0f}"]
                          + [f"{shares[layer]:.0%}" for layer in LAYERS[:5]]
                          + [f"{sum(sum(nets[n]['cuts'].values()) for n in names) / len(names):.1f}"])
        for corner in signoff:
            held = [name for name in names if name in signoff[corner]]
            c_signoff = sum(signoff[corner][name][0] for name in held)
            r_signoff = sum(signoff[corner][name][1] for name in held)
            row = [bin_label(*low_high), corner, f"{c_signoff / length * 1e3:.4f}", f"{r_signoff / length:.3f}"]
            for key in keys:
                if key[2] != corner:
                    continue
                shared = [name for name in held if name in estimates[key]]
                c_estimate = sum(estimates[key][name][0] for name in shared)
                r_estimate = sum(estimates[key][name][1] for name in shared)
                c_reference = sum(signoff[corner][name][0] for name in shared)
                r_reference = sum(signoff[corner][name][1] for name in shared)
                row.append(f"{c_estimate / c_reference:.2f} / {r_estimate / r_reference:.2f}"
                           if c_reference and r_reference else "n/a")
            compare_rows.append(row)
    estimate_columns = sorted({(key[0], key[1]) for key in keys})
    report += ["", "signal nets by routed length: layer shares of wire, vias a net", "",
               table(["length um", "nets", "mean um"] + LAYERS[:5] + ["vias"], share_rows), "",
               "sign-off per um of routed wire, and each estimate over sign-off (capacitance / resistance)", "",
               table(["length um", "corner", "C fF/um", "R ohm/um"] + ["/".join(column) for column in estimate_columns],
                     compare_rows)]

    # Per net, so that one net's error shows behind the bin's sum.
    spread_rows = []
    for low_high in sorted(by_bin):
        for key in keys:
            reference = signoff.get(key[2], {})
            ratios = [estimates[key][name][0] / reference[name][0] for name in by_bin[low_high]
                      if name in estimates[key] and name in reference and reference[name][0] > 0]
            if ratios:
                low, middle, high = numpy.percentile(ratios, [5, 50, 95])
                spread_rows.append([bin_label(*low_high), "/".join(key), len(ratios),
                                    f"{low:.2f}", f"{middle:.2f}", f"{high:.2f}", f"{min(ratios):.2f}"])
    report += ["", "capacitance of each net, estimate over sign-off", "",
               table(["length um", "estimate", "nets", "5 %", "median", "95 %", "least"], spread_rows)]

    # CLOCK AND TIMING WEIGHTS
    timing_names = [name for name in routed if nets[name]["use"] == "signal"
                    and nets[name]["length"] >= args.timing_min_length]
    shares_signal = layer_shares(nets, timing_names)
    cut_fields = args.cut_resistance.split()
    cuts = {cut_fields[index]: float(cut_fields[index + 1]) for index in range(0, len(cut_fields), 2)}
    timing_length = sum(nets[name]["length"] for name in timing_names)

    # The placement estimate has no vias, so theirs go into the wire values.
    signal_fit = (
        sum(sum(fit["capacitance"].get(layer, 0) * value for layer, value in nets[name]["lengths"].items())
            + fit["via_capacitance"] * sum(nets[name]["cuts"].values()) for name in timing_names) / timing_length,
        sum(sum(fit["resistance"].get(layer, 0) * value for layer, value in nets[name]["lengths"].items())
            + sum(cuts.get(cut, 0) * count for cut, count in nets[name]["cuts"].items())
            for name in timing_names) / timing_length)
    clock_names = [name for name in routed if nets[name]["use"] == "clock" and name in nominal]
    if not clock_names:
        fail("no clock net with wire in the routed DEF")
    clock_length = sum(nets[name]["length"] for name in clock_names)
    clock_fit = (sum(nominal[name][0] for name in clock_names) / clock_length,
                 sum(nominal[name][1] for name in clock_names) / clock_length)
    shares_clock = layer_shares(nets, clock_names)
    report += ["", f"placement wire values: signal nets of {args.timing_min_length:g} um or more "
               f"({len(timing_names)} nets) weight the layers "
               + ", ".join(f"{layer} {shares_signal[layer]:.0%}" for layer in LAYERS if shares_signal[layer])
               + f", vias included: {signal_fit[0] * 1e3:.4f} fF/um nominal, {signal_fit[1]:.3f} ohm/um",
               f"clock nets ({len(clock_names)}, {clock_length:.0f} um): {clock_fit[0] * 1e3:.4f} fF/um nominal, "
               f"{clock_fit[1]:.3f} ohm/um, on " + ", ".join(f"{layer} {shares_clock[layer]:.0%}"
                                                           for layer in LAYERS if shares_clock[layer])]
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    # PER NET
    with (out / "nets.tsv").open("w") as stream:
        header = ["net", "use", "length_um"] + [f"{layer}_um" for layer in LAYERS[:5]] + ["vias"]
        header += [f"signoff_{corner}_{kind}" for corner in signoff for kind in ("pf", "ohm")]
        header += ["_".join(key) + f"_{kind}" for key in keys for kind in ("pf", "ohm")]
        stream.write("\t".join(header) + "\n")
        for name in routed:
            net = nets[name]
            row = [name, net["use"], f"{net['length']:.2f}"]
            row += [f"{net['lengths'].get(layer, 0):.2f}" for layer in LAYERS[:5]]
            row.append(str(sum(net["cuts"].values())))
            for spef in list(signoff.values()) + [estimates[key] for key in keys]:
                values = spef.get(name)
                row += [f"{values[0]:.6f}", f"{values[1]:.2f}"] if values else ["", ""]
            stream.write("\t".join(row) + "\n")

    if args.tcl:
        top_fields = args.top_metal.split()
        top = {top_fields[index]: (float(top_fields[index + 1]), float(top_fields[index + 2]))
               for index in range(0, len(top_fields), 3)}
        write_tcl(args.tcl, fit, signal_fit, clock_fit,
                  args.fit_corner, scales[args.fit_corner], args.run, {"cuts": cuts, "top": top})
        print(f"wrote {args.tcl}")


if __name__ == "__main__":
    main()
