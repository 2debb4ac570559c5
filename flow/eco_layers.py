"""Compares the routing of two DEFs of one chip and writes the fill layers
whose drawn shapes are the same in both, as --keep-layers for the density fill.

Usage: python eco_layers.py BASE.def CHANGED.def OUT.txt
"""

import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FILL_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"eco_layers: no {name} section")
    return text[start.end():end]


def entries(body):
    items = {}
    for entry in body.split("\n    - ")[1:] if "\n    - " in body else body.split("\n- ")[1:]:
        name = entry.split(None, 1)[0]
        items[name] = " ".join(entry.split())
    return items


def layers_of(route):
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+)", route))
    for via in re.findall(r"\) (\w*[Vv]ia\w*)", route):
        top = re.match(r"TopVia(\d)", via)
        plain = re.match(r"[Vv]ia(\d)", via)
        if top:
            index = 4 + int(top.group(1))
        elif plain:
            index = int(plain.group(1)) - 1
        else:
            sys.exit(f"eco_layers: cannot tell the layers of via {via}")
        layers.update(METALS[index:index + 2])
    unknown = layers - set(METALS)
    if unknown:
        sys.exit(f"eco_layers: unknown routing layers {sorted(unknown)}")
    return layers


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_text, changed_text = (open(path).read() for path in sys.argv[1:3])
    changed = set()
    counts = {}
    for name in ("NETS", "SPECIALNETS"):
        base, other = entries(section(base_text, name)), entries(section(changed_text, name))
        differing = [net for net in base.keys() | other.keys() if base.get(net) != other.get(net)]
        counts[name] = len(differing)
        for net in differing:
            changed |= layers_of(base.get(net, "")) | layers_of(other.get(net, ""))
    components_same = entries(section(base_text, "COMPONENTS")) == entries(section(changed_text, "COMPONENTS"))
    if not components_same:
        changed |= {"Activ", "GatPoly"}
    kept = [layer for layer in FILL_LAYERS if layer not in changed]
    print(f"eco_layers: {counts['NETS']} nets and {counts['SPECIALNETS']} supply nets differ, "
          f"components {'equal' if components_same else 'differ'}")
    print(f"eco_layers: changed {' '.join(sorted(changed)) or 'none'}, fill kept on {' '.join(kept) or 'none'}")
    with open(sys.argv[3], "w") as out:
        out.write(",".join(kept) + "\n")


if __name__ == "__main__":
    main()
