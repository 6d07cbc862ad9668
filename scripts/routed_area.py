#!/usr/bin/env python3
import argparse
import glob
import math
import os
import sys

from check_floorplan import read_config, read_def, read_lef

UTILIZATION_TARGET = 0.56
ASPECT_TARGET = 1.6
NOT_COUNTED = ("sg13g2_fill", "sg13g2_decap")   # fill and decap; the kit has no tap cell

# Kinds of added cells, by the names that the flow's steps give them
KINDS = [
    ("clock tree", ("clkbuf", "clock_leaf", "axi_balance")),
    ("hold", ("hold",)),
    ("repair", ("rebuffer", "load_slew", "fanout", "max_cap", "input", "output")),
]


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master.startswith("sg13g2_tie"):
        return "tie"
    for kind, prefixes in KINDS:
        if name.startswith(prefixes):
            return kind
    return "netlist"


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="Utilization of a routed DEF as the plan defines it, and the "
                                     "outline that the target utilization gives from its cell area.")
    parser.add_argument("layout")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.tcl"))
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    masters = read_lef([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                       + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef"))))
    layout = read_def(args.layout)
    config = read_config(args.config)

    # AREAS
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
    if unknown:
        raise ValueError(f"masters without LEF: {unknown[:5]}")
    if layout["unplaced"]:
        raise ValueError(f"{layout['unplaced']} unplaced components")
    macro_area = 0.0
    cell_area = 0.0
    left_out = 0.0
    by_kind = {}
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["block"]:
            macro_area += area
        elif component["master"].startswith(NOT_COUNTED):
            left_out += area
        else:
            cell_area += area
            kind = kind_of(name, component["master"])
            count, total = by_kind.get(kind, (0, 0.0))
            by_kind[kind] = (count + 1, total + area)
    if macro_area == 0 or cell_area == 0:
        raise ValueError("no macros or no standard cells in the layout")

    # CORE
    die = layout["die"]
    margin_x = float(config["core_margin_x"])
    margin_y = float(config["core_margin_y"])
    core_width = die[2] - die[0] - 2 * margin_x
    core_height = die[3] - die[1] - 2 * margin_y
    utilization = (macro_area + cell_area) / (core_width * core_height)

    # OUTLINE AT THE TARGET
    site_width = masters["sg13g2_inv_1"]["width"] / 2
    row_height = masters["sg13g2_inv_1"]["height"]
    target_core = (macro_area + cell_area) / UTILIZATION_TARGET
    target_width = snap_up(math.sqrt(target_core * ASPECT_TARGET), site_width)
    target_height = snap_up(target_core / target_width, row_height)
    die_width = target_width + 2 * margin_x
    die_height = target_height + 2 * margin_y

    figures = [
        ("macro_area_um2", macro_area),
        ("cell_area_um2", cell_area),
        ("fill_area_um2", left_out),
        ("core_width_um", core_width),
        ("core_height_um", core_height),
        ("core_area_um2", core_width * core_height),
        ("utilization_pct", 100 * utilization),
        ("target_core_width_um", target_width),
        ("target_core_height_um", target_height),
        ("target_die_width_um", die_width),
        ("target_die_height_um", die_height),
        ("target_die_area_um2", die_width * die_height),
        ("target_utilization_pct", 100 * (macro_area + cell_area) / (target_width * target_height)),
    ]
    for name, value in figures:
        print(f"FIGURE {name} {value:.2f}")
    for kind, (count, area) in sorted(by_kind.items()):
        print(f"CELLS {kind} {count} {area:.0f}")
    # Spare cells count in the utilization, because they take their sites.
    passed = utilization <= UTILIZATION_TARGET + 1e-9
    print(f"{'PASS' if passed else 'FAIL'} routed utilization {100 * utilization:.3f}%, "
          f"{100 * UTILIZATION_TARGET:.0f}% allowed")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a figure that cannot be measured is a failure
        print(f"FAIL could not measure: {type(error).__name__}: {error}")
        sys.exit(2)
