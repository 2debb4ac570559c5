#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SPARE_PREFIX = "spare_"
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(text):
    sys.exit(f"eco_spares: {text}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF

class Layout:
    def __init__(self):
        self.units = None
        self.places = {}  # component or "PIN name" -> (x, y) in um
        self.masters = {}
        self.nets = {}  # net -> [(component, pin)]
        self.pin_nets = {}  # component -> {pin: net}


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    net = None
    collecting = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and collecting:
                    fail(f"{path}:{number}: NETS ends inside net {net}")
                section = None
                continue

            if section == "NETS":
                # Only the connections are read, up to the first option; the routing that follows is skipped.
                if words[0] == "-":
                    net = unescape(words[1])
                    layout.nets[net] = []
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                    collecting = True
                elif collecting:
                    text = line
                else:
                    continue
                cut = len(text)
                for mark in ("+", ";"):
                    found = text.find(mark)
                    if found >= 0:
                        cut = min(cut, found)
                        collecting = False
                for component, pin in CONNECTION.findall(text[:cut]):
                    if component == "PIN":
                        component = f"PIN {unescape(pin)}"
                    else:
                        component = unescape(component)
                    layout.nets[net].append((component, pin))
                    layout.pin_nets.setdefault(component, {})[pin] = net
                continue
            if section == "SPECIALNETS":
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if fields[0] != "-":
                fail(f"{path}:{number}: cannot read the {section} statement '{text.strip()[:80]}'")
            place = LOCATION.search(text)
            if section == "COMPONENTS":
                name = unescape(fields[1])
                layout.masters[name] = fields[2]
            else:
                name = f"PIN {unescape(fields[1])}"
            if place:
                layout.places[name] = (int(place.group(1)), int(place.group(2)))
    if layout.units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not layout.masters or not layout.nets:
        fail(f"{path}: no COMPONENTS or no NETS read")
    if section is not None:
        fail(f"{path}: file ends inside {section}")
    layout.places = {name: (x / layout.units, y / layout.units) for name, (x, y) in layout.places.items()}
    return layout


# MAPPING

def centre(points):
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def net_points(layout, patch):
    # Each base net counts once, at the centre of its pins, so that a net with many loads does not pull the spare to it.
    added = set(patch["nets"])
    points = {}
    for cell in patch["cells"]:
        for net in cell["pins"].values():
            if net in added or net in points:
                continue
            if net not in layout.nets:
                fail(f"net {net} of patch cell {cell['name']} is not in the DEF")
            places = [layout.places[component] for component, pin in layout.nets[net] if component in layout.places]
            if not places:
                fail(f"net {net} of patch cell {cell['name']} has no placed pin in the DEF")
            points[net] = centre(places)
    return points


# A register of the patch takes a spare scan flop of the same function, which the layout then puts on a chain.
def spare_master(cell):
    if "choices" not in cell:
        return cell["master"]
    return re.sub(r"^sg13g2_(.*)_\d+$", r"sg13g2_s\1_1", cell["master"])


PLACING_PINS = {"D", "Q"}  # a register goes by its data, not by its clock or reset
HOLD_BUFFER = "sg13g2_buf_2"


def map_spares(layout, patch, reach):
    outputs = {}
    for cell in patch["cells"] + patch.get("registers", []):
        if "output" not in cell:
            fail(f"patch cell {cell['name']} does not name its output pin")
        outputs.setdefault(spare_master(cell), set()).add(cell["output"])
    if patch.get("registers"):
        outputs.setdefault(HOLD_BUFFER, set()).add("X")

    # FREE SPARES
    spares = {}
    for name, master in layout.masters.items():
        if name.startswith(SPARE_PREFIX) and master in outputs:
            used = [pin for pin in layout.pin_nets.get(name, {}) if pin in outputs[master]]
            if name in layout.places and not used:
                spares.setdefault(master, []).append(name)
    for master in sorted(outputs):
        if master not in spares:
            fail(f"the DEF has no free spare {master}")

    # SINKS ON PATCH NETS
    ends = {}
    for connection in patch["connect"]:
        if connection["inst"] not in layout.places:
            fail(f"sink {connection['inst']} is not a placed component of the DEF")
        ends.setdefault(connection["net"], []).append(layout.places[connection["inst"]])

    base_points = net_points(layout, patch)
    added = set(patch["nets"])
    placed = {}
    every = patch["cells"] + patch.get("registers", [])
    remaining = list(every)
    while remaining:
        # The cell with most of its nets already placed goes first, so that chains of patch cells follow their sinks.
        def known(cell):
            points = []
            for pin, net in cell["pins"].items():
                if "choices" in cell and pin not in PLACING_PINS:
                    continue
                if net not in added:
                    points.append(base_points[net])
                    continue
                others = list(ends.get(net, []))
                others += [placed[other["name"]][1] for other in every
                           if other["name"] in placed and net in other["pins"].values()]
                if others:
                    points.append(centre(others))
            return points

        cell = max(remaining, key=lambda cell: len(known(cell)))
        points = known(cell)
        if not points:
            fail(f"patch cell {cell['name']} has no placed net to go by")
        target = centre(points)
        master = spare_master(cell)
        free = spares[master]
        if not free:
            fail(f"no free spare {master} is left for {cell['name']}")
        best = min(free, key=lambda name: (distance(layout.places[name], target), name))
        gap = distance(layout.places[best], target)
        if gap > reach:
            fail(f"no free spare {master} within {reach:g} um of {cell['name']} at "
                 f"({target[0]:.1f}, {target[1]:.1f}); the nearest free one is {best} at {gap:.1f} um")
        free.remove(best)
        placed[cell["name"]] = (best, layout.places[best], gap)
        remaining.remove(cell)
    return placed, spares


# REGISTER HOOK-UP
# The clock comes from a leaf net of the same tree, the reset from a net of the same reset, each the nearest with
# room under the fanout limit. The flop joins a chain ahead of the nearest chained flop on the same clock, and a
# spare buffer on its scan output keeps the new link's hold.
FANOUT_LIMIT = 8
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "p2c"}


def loads(layout, net):
    return [(component, pin) for component, pin in layout.nets[net] if pin not in OUTPUT_PINS]


def sink_centre(layout, net):
    places = [layout.places[component] for component, pin in loads(layout, net) if component in layout.places]
    return centre(places) if places else None


def nearest_net(layout, nets, place, what, pin_name):
    candidates = []
    for net in nets:
        if net not in layout.nets:
            continue
        pins = loads(layout, net)
        if not any(pin == pin_name for component, pin in pins) or len(pins) >= FANOUT_LIMIT:
            continue
        point = sink_centre(layout, net)
        if point is not None:
            candidates.append((distance(point, place), net, len(pins)))
    if not candidates:
        fail(f"no {what} net with a {pin_name} load and fewer than {FANOUT_LIMIT} loads")
    return min(candidates)


def scan_driver(layout, net, drivers):
    # Through buffers and delay cells back to the flop or latch that drives the scan net.
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        component, pin = drivers[net]
        master = layout.masters.get(component, "")
        if not re.match(r"sg13g2_(buf|dlygate|inv)", master):
            return component, master
        net = layout.pin_nets[component].get("A")
    return None, None


def hook_up(layout, register, spare, spares, reach):
    place = layout.places[spare]
    clock_nets = set(register["choices"].get("CLK", []))
    reset_nets = register["choices"].get("RESET_B", [])
    drivers = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = (component, pin)

    clock_gap, clock, clock_loads = nearest_net(layout, clock_nets, place, "clock leaf", "CLK")
    reset_gap, reset, reset_loads = nearest_net(layout, reset_nets, place, "reset", "RESET_B")

    # Chained flops on the same clock, with a flop of the same clock ahead of them.
    links = []
    for component, pins in layout.pin_nets.items():
        if component.startswith(SPARE_PREFIX) or "SCD" not in pins or pins.get("CLK") not in clock_nets:
            continue
        if component not in layout.places:
            continue
        source, master = scan_driver(layout, pins["SCD"], drivers)
        if source is None or "SCD" not in layout.pin_nets.get(source, {}):
            continue
        if layout.pin_nets[source].get("CLK") not in clock_nets:
            continue
        links.append((distance(layout.places[component], place), component, source))
    if not links:
        fail(f"no chained flop on the clock of {register['name']}")
    link_gap, follower, leader = min(links)
    scan_net = layout.pin_nets[follower]["SCD"]
    enable_nets = {pins["SCE"] for component, pins in layout.pin_nets.items()
                   if "SCE" in pins and not component.startswith(SPARE_PREFIX)}
    enable_gap, enable, enable_loads = nearest_net(layout, enable_nets, place, "scan enable", "SCE")

    free = spares.get(HOLD_BUFFER, [])
    middle = centre([place, layout.places[follower]])
    if not free:
        fail(f"no free spare {HOLD_BUFFER} for the scan link of {register['name']}")
    buffer = min(free, key=lambda name: (distance(layout.places[name], middle), name))
    buffer_gap = distance(layout.places[buffer], middle)
    if buffer_gap > reach:
        fail(f"no free spare {HOLD_BUFFER} within {reach:g} um of the scan link of {register['name']}")
    free.remove(buffer)
    return {
        "clock": {"net": clock, "loads": clock_loads, "distance": round(clock_gap, 1)},
        "reset": {"net": reset, "loads": reset_loads, "distance": round(reset_gap, 1)},
        "scan_enable": {"net": enable, "loads": enable_loads, "distance": round(enable_gap, 1)},
        "chain": {"leader": leader, "follower": follower, "net": scan_net, "distance": round(link_gap, 1)},
        "buffer": {"spare": buffer, "distance": round(buffer_gap, 1)},
    }


def main():
    parser = argparse.ArgumentParser(description="Map the cells of an ECO patch onto free spare cells of the DEF")
    parser.add_argument("--patch", required=True, help="patch file")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed design with its spare cells")
    parser.add_argument("--range", type=float, required=True, help="largest distance from a cell's centre, in um")
    parser.add_argument("--out", required=True, help="mapped patch file to write")
    arguments = parser.parse_args()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    try:
        with open(arguments.patch) as handle:
            patch = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read patch {arguments.patch}: {error}")
    for field in ("cells", "nets", "connect"):
        if field not in patch:
            fail(f"patch {arguments.patch} has no {field!r}")
    layout = read_def(arguments.layout)
    placed, spares = map_spares(layout, patch, arguments.range)

    print(f"{'patch cell':12s} {'master':18s} {'spare':32s} {'distance (um)':>13s}")
    for cell in patch["cells"]:
        spare, place, gap = placed[cell["name"]]
        cell["spare"] = spare
        cell["distance"] = round(gap, 2)
        print(f"{cell['name']:12s} {cell['master']:18s} {spare:32s} {gap:13.1f}")

    for number, register in enumerate(patch.get("registers", [])):
        spare, place, gap = placed[register["name"]]
        hookup = hook_up(layout, register, spare, spares, arguments.range)
        scan_out = f"eco_net_scan_{number}"
        register["master"] = spare_master(register)
        register["spare"] = spare
        register["distance"] = round(gap, 2)
        register["pins"].update({"CLK": hookup["clock"]["net"], "RESET_B": hookup["reset"]["net"],
                                 "SCD": hookup["chain"]["net"], "SCE": hookup["scan_enable"]["net"]})
        register["hookup"] = hookup
        del register["choices"]
        patch["cells"].append({"name": f"eco_scan_{number}", "master": HOLD_BUFFER, "spare": hookup["buffer"]["spare"],
                               "distance": hookup["buffer"]["distance"],
                               "pins": {"A": register["pins"][register["output"]], "X": scan_out}, "output": "X"})
        patch["connect"].append({"inst": hookup["chain"]["follower"], "pin": "SCD", "net": scan_out})
        patch["nets"].append(scan_out)
        print(f"register {register['name']} on {spare}, {gap:.1f} um")
        for role, entry in hookup.items():
            print(f"  {role:12s} " + ", ".join(f"{key} {value}" for key, value in entry.items()))
    try:
        with open(arguments.out, "w") as handle:
            json.dump(patch, handle, indent=2)
            handle.write("\n")
    except OSError as error:
        fail(f"cannot write {arguments.out}: {error.strerror}")


if __name__ == "__main__":
    main()
