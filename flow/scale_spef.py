#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a SPEF file with every capacitance scaled.")
    parser.add_argument("spef")
    parser.add_argument("scale", type=float)
    parser.add_argument("out")
    args = parser.parse_args()
    section = None
    nets = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if not fields:
                target.write(line)
                continue
            head = fields[0]
            if head == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"scale_spef: unread net header: {line.strip()}")
                nets += 1
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.scale:.6g}\n"
            elif head.startswith("*"):
                section = head
            elif section == "*CAP":
                if len(fields) not in (3, 4):
                    sys.exit(f"scale_spef: unread capacitance: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * args.scale:.6g}"
                line = " ".join(fields) + "\n"
            target.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: {args.spef} holds no net")
    print(f"SPEF {nets} nets, capacitance times {args.scale}")


if __name__ == "__main__":
    main()
