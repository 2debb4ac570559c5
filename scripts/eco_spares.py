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


def map_spares(layout, patch, reach):
    outputs = {}
    for cell in patch["cells"]:
        if "output" not in cell:
            fail(f"patch cell {cell['name']} does not name its output pin")
        outputs.setdefault(cell["master"], set()).add(cell["output"])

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
    remaining = list(patch["cells"])
    while remaining:
        # The cell with most of its nets already placed goes first, so that chains of patch cells follow their sinks.
        def known(cell):
            points = []
            for net in cell["pins"].values():
                if net not in added:
                    points.append(base_points[net])
                    continue
                others = list(ends.get(net, []))
                others += [placed[other["name"]][1] for other in patch["cells"]
                           if other["name"] in placed and net in other["pins"].values()]
                if others:
                    points.append(centre(others))
            return points

        cell = max(remaining, key=lambda cell: len(known(cell)))
        points = known(cell)
        if not points:
            fail(f"patch cell {cell['name']} has no placed net to go by")
        target = centre(points)
        free = spares[cell["master"]]
        if not free:
            fail(f"no free spare {cell['master']} is left for {cell['name']}")
        best = min(free, key=lambda name: (distance(layout.places[name], target), name))
        gap = distance(layout.places[best], target)
        if gap > reach:
            fail(f"no free spare {cell['master']} within {reach:g} um of {cell['name']} at "
                 f"({target[0]:.1f}, {target[1]:.1f}); the nearest free one is {best} at {gap:.1f} um")
        free.remove(best)
        placed[cell["name"]] = (best, layout.places[best], gap)
        remaining.remove(cell)
    return placed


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
    placed = map_spares(layout, patch, arguments.range)

    print(f"{'patch cell':12s} {'master':18s} {'spare':32s} {'distance (um)':>13s}")
    for cell in patch["cells"]:
        spare, place, gap = placed[cell["name"]]
        cell["spare"] = spare
        cell["distance"] = round(gap, 2)
        print(f"{cell['name']:12s} {cell['master']:18s} {spare:32s} {gap:13.1f}")
    try:
        with open(arguments.out, "w") as handle:
            json.dump(patch, handle, indent=2)
            handle.write("\n")
    except OSError as error:
        fail(f"cannot write {arguments.out}: {error.strerror}")


if __name__ == "__main__":
    main()
