#!/usr/bin/env python3
import argparse
import json
import os
import sys

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, folder):
    if path.startswith(PATCHED):
        moved_path = os.path.join(folder, path)
        if not os.path.isfile(moved_path):
            sys.exit(f"patched_design: {moved_path} is missing from the patched copy")
        return moved_path
    return path


def main():
    parser = argparse.ArgumentParser(description="design.json for a patched copy of the sources.")
    parser.add_argument("design")
    parser.add_argument("folder", help="the patched copy, relative to the project root")
    parser.add_argument("--add-file", action="append", default=[], help="a source that the patch adds, in order")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, args.folder) for path in design["files"] + args.add_file]
    design["bench"]["files"] = [moved(path, args.folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.folder)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
