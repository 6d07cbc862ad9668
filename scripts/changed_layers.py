#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from check_eco import wiring
from check_floorplan import read_def

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
        "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def via_layer(name):
    for cut in sorted(VIAS, key=len, reverse=True):
        if name.startswith(cut) or name.lower().startswith(cut.lower()):
            return cut
    raise ValueError(f"via {name} names no cut layer")


def layers_of(element):
    """Mask layers of one wiring element: its metal, and a via's cut and both of its metals."""
    layer, items = element
    found = {layer}
    for item in items:
        if item[0] == "VIA":
            cut = via_layer(item[1])
            found |= {cut, *VIAS[cut]}
    return found


def special_nets(path):
    found = re.search(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS", open(path).read(), re.S | re.M)
    if found is None:
        raise ValueError(f"{path} has no SPECIALNETS section")
    return found.group(0)


def main():
    parser = argparse.ArgumentParser(description="Mask layers whose wiring differs between a parent's routed DEF "
                                     "and a metal fix's, with the cells and nets that changed.")
    parser.add_argument("parent")
    parser.add_argument("fixed")
    args = parser.parse_args()
    parent = read_def(args.parent, keep_wiring=True)
    fixed = read_def(args.fixed, keep_wiring=True)

    # CELLS
    moved = [n for n, c in parent["components"].items() if fixed["components"].get(n) != c]
    added = sorted(set(fixed["components"]) - set(parent["components"]))
    print(f"FIGURE cells_changed {len(moved)}")
    print(f"FIGURE cells_added {len(added)}")

    # NETS BY LAYER
    layers = Counter()
    rerouted = []
    for name in sorted(set(parent["net_blocks"]) | set(fixed["net_blocks"])):
        before = wiring(name, parent["net_blocks"].get(name, ""))
        after = wiring(name, fixed["net_blocks"].get(name, ""))
        if before == after:
            continue
        rerouted.append(name)
        for element in (before - after) + (after - before):
            for layer in layers_of(element):
                layers[layer] += 1
    supply_changed = special_nets(args.parent) != special_nets(args.fixed)
    print(f"FIGURE nets_rerouted {len(rerouted)}")
    for layer in METALS + list(VIAS):
        print(f"LAYER {layer} {'changed' if layers[layer] else 'unchanged'} {layers[layer]} elements")
    changed = [layer for layer in METALS + list(VIAS) if layers[layer]]
    print(f"LAYERS changed {' '.join(changed) if changed else 'none'}")
    print(f"SUPPLY {'changed' if supply_changed else 'unchanged'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a report that cannot be made fails
        print(f"FAIL could not compare: {type(error).__name__}: {error}")
        sys.exit(2)
