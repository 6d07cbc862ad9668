#!/usr/bin/env python3
"""Holds every routed net of an ECO DEF as fixed special wiring, so that the
router lays only the nets that the ECO left unrouted, and splices that new
wiring back into the ECO DEF."""
import argparse
import os
import re
import sys

# Default widths of the routing layers in DEF units (technology LEF, WIDTH).
# A regular wire runs half its width past each end point.
WIRE_WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}

POINT = r"\( (-?\d+|\*) (-?\d+|\*) \)"
SEGMENT = re.compile(rf"^(\w+) {POINT} {POINT}$")
VIA = re.compile(rf"^(\w+) {POINT} (\w+)$")
PATCH = re.compile(rf"^(\w+) {POINT} RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


# DEF SECTIONS
def split_def(text, name):
    """Returns the text ahead of the section, its entries and the text after it."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if start is None or end is None:
        raise ValueError(f"no {name} section")
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=    - )", body)
    entries = [entry for entry in entries if entry.strip()]
    if len(entries) != int(start.group(1)):
        raise ValueError(f"{name} declares {start.group(1)} entries and holds {len(entries)}")
    return text[:start.start()], entries, text[end.end():]


def net_name(entry):
    return entry.split()[1]


def routing_of(entry):
    """Connections and attributes, and the routing statements of a regular net."""
    body = entry.rstrip().rstrip(";").rstrip()
    at = body.find("+ ROUTED ")
    if at < 0:
        return body, []
    statements = re.split(r"\s+NEW\s+", body[at + len("+ ROUTED "):])
    return body[:at].rstrip(), [" ".join(s.split()) for s in statements]


# REGULAR TO SPECIAL WIRING
def patch_paths(layer, x1, y1, x2, y2):
    """Paths that cover a patch exactly. A path's centre line must lie on the
    grid, so an odd side is covered by two overlapping paths of even width."""
    horizontal = (x2 - x1) >= (y2 - y1)
    low, high = (y1, y2) if horizontal else (x1, x2)
    spans = [(low, high)] if (high - low) % 2 == 0 else [(low, high - 1), (high - 2, high)]
    paths = []
    for start, end in spans:
        middle, width = (start + end) // 2, end - start
        if horizontal:
            paths.append(f"{layer} {width} ( {x1} {middle} ) ( {x2} {middle} )")
        else:
            paths.append(f"{layer} {width} ( {middle} {y1} ) ( {middle} {y2} )")
    return paths


def special_statements(statements, name):
    converted = []
    for statement in statements:
        segment = SEGMENT.match(statement)
        via = VIA.match(statement)
        patch = PATCH.match(statement)
        if segment:
            layer, x1, y1, x2, y2 = segment.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            width = WIRE_WIDTH[layer]
            if y1 == y2:
                low, high = sorted((x1, x2))
                converted.append(f"{layer} {width} ( {low - width // 2} {y1} ) ( {high + width // 2} {y1} )")
            elif x1 == x2:
                low, high = sorted((y1, y2))
                converted.append(f"{layer} {width} ( {x1} {low - width // 2} ) ( {x1} {high + width // 2} )")
            else:
                raise ValueError(f"net {name}: diagonal segment {statement}")
        elif via:
            layer, x, y, via_name = via.groups()
            converted.append(f"{layer} 0 ( {x} {y} ) {via_name}")
        elif patch:
            layer, x, y, *box = patch.groups()
            x1, y1, x2, y2 = int(x) + int(box[0]), int(y) + int(box[1]), int(x) + int(box[2]), int(y) + int(box[3])
            converted += patch_paths(layer, x1, y1, x2, y2)
        else:
            raise ValueError(f"net {name}: unread routing statement {statement}")
    return converted


def released_names(path):
    if not path:
        return set()
    return {line.strip() for line in open(path) if line.strip()}


def hold(args):
    text = open(args.eco_def).read()
    head, nets, tail = split_def(text, "NETS")
    released = released_names(args.release)
    before_special, specials, _ = split_def(head, "SPECIALNETS")
    special_tail = head[re.search(r"^END SPECIALNETS\n", head, re.M).end():]
    held, open_nets = [], []
    for entry in nets:
        name = net_name(entry)
        header, statements = routing_of(entry)
        if name in released:
            open_nets.append(header + " ;\n")
        elif statements:
            wiring = special_statements(statements, name)
            held.append(header + "\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;\n")
        else:
            open_nets.append(entry)
    specials = specials + held
    with open(args.out, "w") as out:
        out.write(before_special)
        out.write(f"SPECIALNETS {len(specials)} ;\n" + "".join(specials) + "END SPECIALNETS\n")
        out.write(special_tail)
        out.write(f"NETS {len(open_nets)} ;\n" + "".join(open_nets) + "END NETS\n")
        out.write(tail)
    print(f"HOLD {len(held)} routed nets held as special wiring, {len(open_nets)} nets left to route, "
          f"{len(released)} of them released from their base wiring")


def splice(args):
    text = open(args.eco_def).read()
    head, nets, tail = split_def(text, "NETS")
    routed = {net_name(entry): entry for entry in split_def(open(args.routed_def).read(), "NETS")[1]}
    components = {}
    for path in (args.eco_def, args.routed_def):
        components[path] = split_def(open(path).read(), "COMPONENTS")[1]
    if components[args.eco_def] != components[args.routed_def]:
        raise ValueError("the router changed the components; only wiring may come back")
    released = released_names(args.release)
    merged, filled = [], 0
    for entry in nets:
        name = net_name(entry)
        if (routing_of(entry)[1] and name not in released) or name not in routed:
            merged.append(entry)
            continue
        if not routing_of(routed[name])[1] and len(re.findall(r"\( \S+ \S+ \)", routing_of(entry)[0])) > 1:
            raise ValueError(f"net {name} is still unrouted")
        merged.append(routed[name])
        filled += 1 if routing_of(routed[name])[1] else 0
    with open(args.out, "w") as out:
        out.write(head + f"NETS {len(merged)} ;\n" + "".join(merged) + "END NETS\n" + tail)
    print(f"SPLICE {filled} nets take their new wiring, {len(merged) - filled} keep the base's or have none")


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NEIGHBOURHOOD_UM = 3.0          # around a violation between opened nets
VIOLATION = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                       r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def statement_boxes(statements):
    """Layer and bounding box of each routing statement; a via counts on both of its layers."""
    boxes = []
    for statement in statements:
        layer = statement.split()[0]
        points = [(int(x), y) for x, y in re.findall(r"\( (-?\d+) (-?\d+|\*) \)", statement)]
        if not points or layer not in LAYERS:
            raise ValueError(f"unread routing statement {statement}")
        xs = [x for x, _ in points]
        ys = [int(points[0][1]) if y == "*" else int(y) for _, y in points]
        patch = PATCH.match(statement)
        if patch:
            x, y, *box = (int(v) for v in patch.groups()[1:])
            xs, ys = [x + box[0], x + box[2]], [y + box[1], y + box[3]]
        boxes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if VIA.match(statement) and LAYERS.index(layer) + 1 < len(LAYERS):
            boxes.append((LAYERS[LAYERS.index(layer) + 1], min(xs), min(ys), max(xs), max(ys)))
    return boxes


def release(args):
    """Adds the held nets that the route left in violation to the release list.
    Where a violation lies between opened nets only, the held nets with wiring
    on its layer or the next ones near it are released, since they close the
    way to the pins there. A clock net is never released, because the clock
    wiring is frozen."""
    clock_nets = {net_name(entry) for entry in split_def(open(args.eco_def).read(), "NETS")[1]
                  if "+ USE CLOCK" in routing_of(entry)[0]}
    report = open(args.report).read()
    named = set(re.findall(r"net:(\S+)", report))
    if "violation type" in report and not named:
        raise ValueError(f"{args.report} names no net for its violations")
    released = released_names(args.release) if args.release and os.path.exists(args.release) else set()
    frozen = sorted(named & clock_nets)
    if frozen:
        raise ValueError(f"violations on frozen clock nets {frozen[:5]}")
    entries = split_def(open(args.eco_def).read(), "NETS")[1]
    opened = {net_name(entry) for entry in entries if not routing_of(entry)[1]}
    blocking = set()
    crowded = []
    for kind, sources, *box, layer in VIOLATION.findall(report):
        if set(re.findall(r"net:(\S+)", sources)) <= opened | released:
            crowded.append((LAYERS.index(layer), *(round(float(v) * 1000) for v in box)))
    margin = round(NEIGHBOURHOOD_UM * 1000)
    if crowded:
        for entry in entries:
            name = net_name(entry)
            if name in clock_nets or name in opened or name in released:
                continue
            for layer, x1, y1, x2, y2 in statement_boxes(routing_of(entry)[1]):
                if any(abs(LAYERS.index(layer) - level) <= 1 and x1 <= bx2 + margin and x2 >= bx1 - margin
                       and y1 <= by2 + margin and y2 >= by1 - margin for level, bx1, by1, bx2, by2 in crowded):
                    blocking.add(name)
                    break
    added = sorted((named | blocking) - released - opened)
    with open(args.release, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(released | set(added))))
    print(f"RELEASE {len(added)} more held nets to route again: {added[:10]}")
    if not added:
        sys.exit("RELEASE no held net is left to release, so another round would repeat this one")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold")
    step.add_argument("eco_def")
    step.add_argument("out")
    step.add_argument("--release")
    step.set_defaults(run=hold)
    step = steps.add_parser("splice")
    step.add_argument("eco_def")
    step.add_argument("routed_def")
    step.add_argument("out")
    step.add_argument("--release")
    step.set_defaults(run=splice)
    step = steps.add_parser("release")
    step.add_argument("eco_def")
    step.add_argument("report")
    step.add_argument("release")
    step.set_defaults(run=release)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
