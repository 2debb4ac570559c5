#!/usr/bin/env python3
import argparse
import os
import re
import sys

INTERFACE = "doc/interface.rst"
OUTPUT = "doc/pins.rst"

FUNCTIONS = {
    "clk_core": "core clock",
    "rst_n": "reset, active low",
    "shot_strobe": "shot start",
    "test_mode": "test mode select",
    "scan_en": "scan enable",
    "scan_in": "scan chain input",
    "scan_out": "scan chain output",
    "rx_clk": "receive clock",
    "rx_frame": "receive frame marker",
    "rx_data": "receive data",
    "tx_clk": "transmit clock, forwarded",
    "tx_frame": "transmit frame marker",
    "tx_data": "transmit data",
    "spi_sck": "SPI clock",
    "spi_cs_n": "SPI chip select, active low",
    "spi_mosi": "SPI data in",
    "spi_miso": "SPI data out",
    "irq": "interrupt",
}

SIGNAL_PADS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut16mA": "out"}

SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("VDD", "core supply", "power"),
    "sg13g2_IOPadVss": ("VSS", "core ground", "ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "I/O supply", "power"),
    "sg13g2_IOPadIOVss": ("IOVSS", "I/O ground", "ground"),
}

SIDES = ("west", "east", "north", "south")

PIN_ROW = re.compile(r"^(\w+)(\[(\d+):(\d+)\])?\s+(in|out)\s+(north|south|east|west)\s")


def fail(text):
    sys.exit(f"pin_list: {text}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_interface(path):
    pins = {}
    with open(path) as table:
        for line in table:
            match = PIN_ROW.match(line)
            if not match:
                continue
            name, bus, high, low, direction, side = match.groups()
            bits = [name] if bus is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                if bit in pins:
                    fail(f"{bit} appears twice in the pin table of {path}")
                pins[bit] = (direction, side)
    if not pins:
        fail(f"no pin rows read from {path}")
    return pins


def statements(lines):
    # DEF statements of one section, joined over lines, up to their closing semicolon.
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        fail("DEF ends inside a statement")


def read_def(path):
    die = None
    units = None
    components = {}
    pins = {}
    nets = {}
    section = None
    body = []
    net = None
    in_options = False

    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle: {stripped}")
                    die = numbers
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                    body = []
                continue
            if stripped == f"END {section}":
                if section == "COMPONENTS":
                    read_components(body, components)
                elif section == "PINS":
                    read_pins(body, pins)
                section = None
                continue
            if section not in ("SPECIALNETS", "NETS"):
                body.append(line)
                continue

            # NETS
            # Only the connection list of a net is kept, up to its first option such as + ROUTED. The ports' nets
            # are special nets.
            if net is None:
                match = re.match(r"^-\s+(\S+)(.*)$", stripped)
                if not match:
                    fail(f"unread NETS line: {stripped[:80]}")
                net = unescape(match.group(1))
                nets.setdefault(net, [])
                stripped = match.group(2)
                in_options = False
            if not in_options:
                connections = re.sub(r"\+\s*SYNTHESIZED", "", stripped)
                cut = re.search(r"[+;]", connections)
                if cut:
                    in_options = True
                    connections = connections[:cut.start()]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    nets[net].append((unescape(inst), unescape(pin)))
            if stripped.endswith(";"):
                net = None

    if die is None or units is None or not components or not pins or not nets:
        fail(f"{path} lacks its UNITS, DIEAREA, COMPONENTS, PINS or NETS")
    if section is not None or net is not None:
        fail(f"{path} ends inside its {section} section")
    scale = float(units)
    return [value / scale for value in die], components, pins, nets, scale


def read_components(lines, components):
    for statement in statements(lines):
        match = re.match(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x), int(y), orient)


def read_pins(lines, pins):
    for statement in statements(lines):
        match = re.match(r"^-\s+(\S+)\s", statement)
        if not match:
            fail(f"unread PINS statement: {statement[:80]}")
        name = unescape(match.group(1))
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        boxes = []
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            layer = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layer or not place:
                fail(f"pin {name} has a port without a layer shape or a location")
            x1, y1, x2, y2 = (int(value) for value in layer.groups())
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N" and (x1 + x2 != 0 or y1 + y2 != 0):
                fail(f"pin {name}: a shape off its origin in orientation {orient} is not handled")
            boxes.append((x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
        pins[name] = (direction.group(1) if direction else None, boxes)


def side_of(die, x, y):
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def build_rows(def_path, interface_path):
    die, components, pins, nets, scale = read_def(def_path)
    interface = read_interface(interface_path)

    pads = {name: entry for name, entry in components.items() if entry[0].startswith("sg13g2_IOPad")}
    if not pads:
        fail(f"no I/O pads in {def_path}")

    # PORT OF EACH SIGNAL PAD
    port_of = {}
    for net, connections in nets.items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        for inst, pin in connections:
            if inst in pads and pin == "pad":
                if len(ports) != 1:
                    fail(f"pad {inst} is on net {net} with {len(ports)} ports")
                port_of[inst] = ports[0]

    rows = []
    missing = []
    for inst, (master, *_) in sorted(pads.items()):
        bond = components.get(f"IO_BOND_{inst}")
        if bond is None:
            fail(f"pad {inst} has no bond pad IO_BOND_{inst}")
        if master in SIGNAL_PADS:
            port = port_of.get(inst)
            if port is None:
                fail(f"signal pad {inst} ({master}) reaches no port")
            if port not in interface:
                missing.append(f"{port} has a pad ({inst}) but no row in the interface pin table")
                continue
            direction, side = interface[port]
            if SIGNAL_PADS[master] != direction:
                fail(f"{port}: pad {master} is an {SIGNAL_PADS[master]} pad, the interface says {direction}")
            def_direction = pins.get(port, (None, []))[0]
            if def_direction != {"in": "INPUT", "out": "OUTPUT"}[direction]:
                fail(f"{port}: the DEF gives direction {def_direction}, the interface says {direction}")
            base = re.sub(r"\[\d+\]$", "", port)
            if base not in FUNCTIONS:
                missing.append(f"{port} has no function in {os.path.basename(__file__)}")
                continue
            function, supply, net = FUNCTIONS[base], "IOVDD", port
        elif master in SUPPLY_PADS:
            net, function, direction = SUPPLY_PADS[master]
            supply, port, side = net, net, None
        else:
            fail(f"pad {inst} has an unknown cell {master}")

        # The port shape covers the bond pad, so its centre is the bond pad centre.
        shapes = [box for box in pins.get(net, (None, []))[1] if box[:2] == bond[1:3]]
        if len(shapes) != 1:
            fail(f"{inst}: {len(shapes)} shapes of port {net} on its bond pad at ({bond[1] / scale}, {bond[2] / scale})")
        x1, y1, x2, y2 = shapes[0]
        centre = ((x1 + x2) / 2 / scale, (y1 + y2) / 2 / scale)
        placed_side = side_of(die, *centre)
        if side is not None and side != placed_side:
            fail(f"{port} lies on the {placed_side} side, the interface says {side}")
        rows.append({
            "side": placed_side, "pin": port, "cell": master, "x": centre[0], "y": centre[1],
            "function": function, "dir": direction, "supply": supply,
        })

    padded = set(port_of.values())
    for pin in interface:
        if pin not in padded:
            missing.append(f"{pin} is in the interface pin table but has no pad in the DEF")
    if missing:
        fail("\n  ".join(["pins without a pad or a function:"] + missing))

    # ORDER ALONG EACH SIDE
    # Counted from the west end of the north and south sides and from the south end of the others.
    for side in SIDES:
        along = "x" if side in ("north", "south") else "y"
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row[along])
        for index, row in enumerate(on_side, 1):
            row["order"] = index
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["order"]))

    others = {}
    for master, *_ in components.values():
        if master.startswith(("sg13g2_Corner", "sg13g2_Filler")):
            kind = "corner cells" if master.startswith("sg13g2_Corner") else "I/O fillers"
            others[kind] = others.get(kind, 0) + 1
    return rows, others


def write_table(rows, out, source):
    header = ["side", "no.", "pin", "pad cell", "x, um", "y, um", "function", "dir", "supply"]
    body = [[row["side"], str(row["order"]), row["pin"], row["cell"], number(row["x"]), number(row["y"]),
             row["function"], row["dir"], row["supply"]] for row in rows]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [
        f".. Generated by scripts/pin_list.py from {source}, with directions and sides",
        ".. from the pin table of the Sanjo-DCU interface (Pins). Run make pin-list to remake it.",
        ".. Centres are bond pad centres, in um from the lower left corner of the die.",
        "",
        rule, line(header), rule,
        *(line(cells) for cells in body),
        rule,
        "",
    ]
    with open(out, "w") as table:
        table.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Pin list of the pad ring from the final DEF.")
    parser.add_argument("def_file", help="final DEF, such as build/dcu/final/dcu.def")
    parser.add_argument("--interface", default=INTERFACE, help="document with the pin table")
    parser.add_argument("--out", default=OUTPUT, help="table to write")
    args = parser.parse_args()

    for path in (args.def_file, args.interface):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    rows, others = build_rows(args.def_file, args.interface)
    write_table(rows, args.out, args.def_file)

    signal = sum(1 for row in rows if row["dir"] in ("in", "out"))
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(others.items()))
    print(f"pin list: {len(rows)} pads ({signal} signal, {len(rows) - signal} supply) written to {args.out}, "
          f"{left_out or 'no corner cells or I/O fillers'} left out")


if __name__ == "__main__":
    main()
