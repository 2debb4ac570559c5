"""Writes a patch file of the ECO scripts as lines for the layout stage:
cell NAME MASTER SPARE PIN NET ..., choice INSTANCE PIN NET ..., held INSTANCE PIN NET,
connect INSTANCE PIN NET, dead INSTANCE. SPARE is - where the cell is new.

Usage: python eco_lines.py PATCH.json OUT.txt
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    patch = json.load(open(sys.argv[1]))
    lines = []
    cells = patch["cells"] + patch.get("registers", [])
    for cell in cells:
        pins = " ".join(f"{pin} {net}" for pin, net in cell["pins"].items())
        lines.append(f"cell {cell['name']} {cell['master']} {cell.get('spare', '-')} {pins}")
    # An added register's clock or reset may take any base net of the same function, and a held pin (scan
    # enable) any net of its port, so the layout picks a near one.
    for cell in cells:
        for pin, nets in sorted(cell.get("choices", {}).items()):
            if not nets:
                continue
            lines.append(f"choice {cell['name']} {pin} {' '.join(nets)}")
        for pin, net in sorted(cell.get("held", {}).items()):
            lines.append(f"held {cell['name']} {pin} {net}")
    for connection in patch["connect"]:
        lines.append(f"connect {connection['inst']} {connection['pin']} {connection['net']}")
    for name in patch["dead"]:
        lines.append(f"dead {name}")
    names = [cell["name"] for cell in cells] + [c["inst"] for c in patch["connect"]] + patch["dead"]
    names += [net for cell in cells for net in cell["pins"].values()]
    if any(not name or any(character.isspace() for character in name) for name in names):
        sys.exit("eco_lines: an empty name or a name with a space")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_lines: {len(patch['cells'])} cells, {len(patch.get('registers', []))} registers, "
          f"{len(patch['connect'])} connections, {len(patch['dead'])} dead")


if __name__ == "__main__":
    main()
