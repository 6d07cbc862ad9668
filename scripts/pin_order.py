#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import read_def

EDGES = ("west", "north", "east", "south")


def main():
    parser = argparse.ArgumentParser(description="Writes the pin order of a DEF, edge by edge, in the format "
                                     "that the floorplan writes for the base layout.")
    parser.add_argument("layout")
    parser.add_argument("--header", action="append", default=[], help="comment line to write first")
    args = parser.parse_args()
    layout = read_def(args.layout)
    x_min, y_min, x_max, y_max = layout["die"]

    rows = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            raise ValueError(f"port {name} has no place")
        if pin["x"] <= x_min + 1:
            edge, along = "west", pin["y"]
        elif pin["x"] >= x_max - 1:
            edge, along = "east", pin["y"]
        elif pin["y"] >= y_max - 1:
            edge, along = "north", pin["x"]
        else:
            edge, along = "south", pin["x"]
        rows.append((EDGES.index(edge), along, edge, name, pin["layer"], pin["x"], pin["y"]))

    for line in args.header:
        print(f"# {line}")
    print("edge order port layer x_um y_um")
    for edge in EDGES:
        ordered = sorted((row for row in rows if row[2] == edge), key=lambda row: row[1])
        for index, row in enumerate(ordered):
            print(f"{edge} {index} {row[3]} {row[4]} {row[5]:.3f} {row[6]:.3f}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # an unreadable layout writes no order
        print(f"FAIL pin order could not be written: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
