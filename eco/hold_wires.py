#!/usr/bin/env python3
"""Holds every routed net of an ECO DEF as fixed special wiring, so that the
router lays only the nets that the ECO left unrouted, and splices that new
wiring back into the ECO DEF.

With --parent, a net that the ECO only gave new loads keeps its parent
wiring: the router lays a tap from the new loads to a pin placed on that
wiring, and the splice adds the tap to the parent wiring. Nets that lost a
load, and new nets, are routed whole."""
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


def connections(header):
    return re.findall(r"\( (\S+) (\S+) \)", header)


def placements(text):
    """Lower-left corner, orientation and master of each placed component."""
    found = {}
    for entry in split_def(text, "COMPONENTS")[1]:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            found[entry.split()[1]] = (int(place.group(1)), int(place.group(2)), place.group(3), entry.split()[2])
    return found


# TAPS ON PARENT WIRING
TAP_LAYERS = ("Metal1", "Metal2", "Metal3")   # layers that a tap may land on
TAP_GAP = 800                       # half the cut in the held wiring at the tap pin
TAP_PIN = 400                       # half the tap pin's length along the wire
TAP_CLEAR = 600                     # from the cut to the wire's other points and vias


def wiring_points(statements):
    """Points and patch boxes of each layer, which a cut must keep clear of."""
    points = {}
    for statement in statements:
        layer = statement.split()[0]
        coords = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", statement):
            x = coords[-1][0] if x == "*" else int(x)
            y = coords[-1][1] if y == "*" else int(y)
            coords.append((x, y))
        via, patch = VIA.match(statement), PATCH.match(statement)
        if patch:
            x, y, *box = (int(v) for v in patch.groups()[1:])
            points.setdefault(layer, []).append((x + box[0], y + box[1], x + box[2], y + box[3]))
        elif via:
            x, y = int(via.group(2)), int(via.group(3))
            for level in (layer, LAYERS[LAYERS.index(layer) + 1]):
                points.setdefault(level, []).append((x, y, x, y))
        else:
            for x, y in coords:
                points.setdefault(layer, []).append((x, y, x, y))
    return points


def output_pins(lef_paths):
    """Size and output pin rectangles (Metal1, DEF units) of each cell."""
    cells = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                cells[macro] = {"size": None, "outputs": {}}
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == "PIN":
                pin = [words[1], False, None]
            elif pin and words[0] == "DIRECTION":
                pin[1] = words[1].rstrip(";") == "OUTPUT"
            elif pin and words[0] == "LAYER":
                pin[2] = words[1]
            elif pin and pin[1] and pin[2] == "Metal1" and words[0] == "RECT":
                cells[macro]["outputs"].setdefault(pin[0], []).append(tuple(round(float(v) * 1000) for v in words[1:5]))
            elif pin and words[0] == "END" and words[1:2] == [pin[0]]:
                pin = None
    return cells


def placed_box(box, place, size):
    """A cell's rectangle in DEF coordinates, for the four row orientations."""
    (x, y, orient), (w, h) = place, size
    x1, y1, x2, y2 = box
    if orient in ("S", "FN"):
        x1, x2 = w - x2, w - x1
    if orient in ("S", "FS"):
        y1, y2 = h - y2, h - y1
    return (x + x1, y + y1, x + x2, y + y2)


PIECE_LAYERS = ("Metal1", "Metal2", "Metal3")


def wiring_shapes(statements):
    """Rectangles on Metal1 to Metal3 of each statement, a via on both of its
    layers: what is joined while the tap's layers are made."""
    shapes = []
    for statement in statements:
        layer = statement.split()[0]
        segment, via, patch = SEGMENT.match(statement), VIA.match(statement), PATCH.match(statement)
        boxes = []
        if segment:
            x1, y1 = int(segment.group(2)), int(segment.group(3))
            x2 = x1 if segment.group(4) == "*" else int(segment.group(4))
            y2 = y1 if segment.group(5) == "*" else int(segment.group(5))
            half = WIRE_WIDTH[layer] // 2
            boxes = [(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]
        elif via:
            x, y = int(via.group(2)), int(via.group(3))
            boxes = [(level, x - 100, y - 100, x + 100, y + 100)
                     for level in (layer, LAYERS[LAYERS.index(layer) + 1])]
        elif patch:
            x, y, *box = (int(v) for v in patch.groups()[1:])
            boxes = [(layer, x + box[0], y + box[1], x + box[2], y + box[3])]
        shapes.append([box for box in boxes if box[0] in PIECE_LAYERS])
    return shapes


def driver_piece(statements, driver_boxes):
    """Indices of the statements joined to the driver's pin on Metal1 to Metal3.
    A gate on that piece is guarded by the driver's diffusion at every step."""
    shapes = wiring_shapes(statements)
    def touch(a, b):
        return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
    piece = {i for i, boxes in enumerate(shapes)
             if any(touch(box, ("Metal1", *pin)) for box in boxes for pin in driver_boxes)}
    grown = True
    while grown:
        grown = False
        for i, boxes in enumerate(shapes):
            if i not in piece and any(touch(a, b) for a in boxes for j in piece for b in shapes[j]):
                piece.add(i)
                grown = True
    return piece


def tap_point(statements, target, allowed=None):
    """The point of a Metal2 or Metal3 run nearest the new loads, at least the
    cut and its clearance away from the run's ends and from every other point
    of the net on that layer. Returns the statement's index, layer, point and
    whether the run is horizontal, or None."""
    points = wiring_points(statements)
    reach = TAP_GAP + TAP_CLEAR
    best = None
    for index, statement in enumerate(statements):
        segment = SEGMENT.match(statement)
        if not segment or segment.group(1) not in TAP_LAYERS or (allowed is not None and index not in allowed):
            continue
        layer, x1, y1, x2, y2 = segment.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        horizontal = y1 == y2
        low, high = sorted((x1, x2) if horizontal else (y1, y2))
        for along in range(low + reach, high - reach + 1, 60):
            x, y = (along, y1) if horizontal else (x1, along)
            clear = all(max(bx1 - x, x - bx2, 0) + max(by1 - y, y - by2, 0) >= reach
                        for bx1, by1, bx2, by2 in points.get(layer, []))
            if not clear:
                continue
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, index, layer, x, y, horizontal)
    return best[1:] + (best[0],) if best else None


def cut_statement(statement, x, y, horizontal):
    """The special wiring of one run with a cut of twice TAP_GAP at the point."""
    layer, x1, y1, x2, y2 = SEGMENT.match(statement).groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    width = WIRE_WIDTH[layer]
    if horizontal:
        low, high = sorted((x1, x2))
        return [f"{layer} {width} ( {low - width // 2} {y} ) ( {x - TAP_GAP} {y} )",
                f"{layer} {width} ( {x + TAP_GAP} {y} ) ( {high + width // 2} {y} )"]
    low, high = sorted((y1, y2))
    return [f"{layer} {width} ( {x} {low - width // 2} ) ( {x} {y - TAP_GAP} )",
            f"{layer} {width} ( {x} {y + TAP_GAP} ) ( {x} {high + width // 2} )"]


STUB_BIN = 20000                    # bin of the index of other nets' shapes
STUB_SPACING = 400                  # from a stub to another net's shape


def shape_index(parent_nets):
    """Metal2 and Metal3 rectangles of every routed net, by net and bin."""
    index = {}
    for name, entry in parent_nets.items():
        for boxes in wiring_shapes(routing_of(entry)[1]):
            for layer, x1, y1, x2, y2 in boxes:
                if layer not in ("Metal2", "Metal3"):
                    continue
                for bx in range(x1 // STUB_BIN, x2 // STUB_BIN + 1):
                    for by in range(y1 // STUB_BIN, y2 // STUB_BIN + 1):
                        index.setdefault((layer, bx, by), []).append((name, x1, y1, x2, y2))
    return index


def tapped_nets(nets, parent_nets, released, places, cells):
    """Unrouted nets whose parent wiring reaches every old pin and that only
    gained pins: their taps, as (net, tap net, new pins, statement index,
    layer, point, horizontal, distance). A tap lands on the piece of wiring
    that joins the driver below Metal4, so that no new gate hangs on a long
    run without the driver's diffusion while the lower layers are made (the
    antenna rule) where that piece has a run long enough for a cut. A net
    with no such run anywhere is routed whole."""
    taps = []
    others = None
    for entry in nets:
        name = net_name(entry)
        header, statements = routing_of(entry)
        parent = parent_nets.get(name)
        if statements or name in released or parent is None:
            continue
        old, new = connections(routing_of(parent)[0]), connections(header)
        parent_wiring = routing_of(parent)[1]
        if not parent_wiring or not set(old) < set(new):
            continue
        gained = [pin for pin in new if pin not in old]
        located = [places[inst] for inst, _ in gained if inst in places]
        if len(located) != len(gained):
            raise ValueError(f"net {name}: a new load is not placed")
        target = (sum(x for x, *_ in located) // len(located), sum(y for _, y, *_ in located) // len(located))
        drivers = [placed_box(box, places[inst][:3], cells[places[inst][3]]["size"])
                   for inst, pin in old if inst in places and places[inst][3] in cells
                   for box in cells[places[inst][3]]["outputs"].get(pin, [])]
        piece = driver_piece(parent_wiring, drivers) if drivers else set()
        point = tap_point(parent_wiring, target, piece) if drivers else None
        stub = None
        if point is None and piece:
            # A driver whose piece below Metal4 is only its via stack: a tap on
            # a far run once hung 940 um of new Metal3 on two gates. A stub
            # grows out of the stack's Metal3 or Metal2 pad instead, and the
            # tap lands at its end.
            if others is None:
                others = shape_index(parent_nets)
            point, stub = stub_point(parent_wiring, target, piece, name, others)
        if point is None:
            # A driver with no pad to grow from: the tap goes to the nearest
            # run, where the antenna check judges it.
            point = tap_point(parent_wiring, target)
        if point is None:
            continue
        taps.append((name, f"mf1_tap_{len(taps)}", gained, *point, stub))
    return taps


STUB_LENGTHS = range(TAP_GAP + TAP_CLEAR + TAP_PIN, 20000, 480)


def stub_point(statements, target, piece, name, others):
    """A tap at the end of a new run that grows out of a Metal3 pad of the
    driver's piece along the layer's direction (Metal2 if there is no Metal3
    pad), toward the new loads, clear of the net's own points and of every
    other net's wiring on that layer. Returns the tap tuple as tap_point does
    and the stub's statement, or (None, None)."""
    points = wiring_points(statements)
    shapes = wiring_shapes(statements)
    for layer, horizontal in (("Metal3", True), ("Metal2", False)):
        pads = [box for index in sorted(piece) for box in shapes[index] if box[0] == layer]
        for pad in sorted(pads, key=lambda box: abs((box[1] + box[3]) // 2 - target[0]) + abs((box[2] + box[4]) // 2 - target[1])):
            x0, y0 = (pad[1] + pad[3]) // 2, (pad[2] + pad[4]) // 2
            toward = (target[0] - x0) if horizontal else (target[1] - y0)
            for sign in ((1, -1) if toward >= 0 else (-1, 1)):
                for length in STUB_LENGTHS:
                    x, y = (x0 + sign * length, y0) if horizontal else (x0, y0 + sign * length)
                    low_x, high_x = sorted((x0, x))
                    low_y, high_y = sorted((y0, y))
                    reach = TAP_GAP + TAP_CLEAR
                    clear = all(bx2 < low_x - reach or bx1 > high_x + reach or by2 < low_y - reach or by1 > high_y + reach
                                or (bx1 <= x0 + 100 and bx2 >= x0 - 100 and by1 <= y0 + 100 and by2 >= y0 - 100)
                                for bx1, by1, bx2, by2 in points.get(layer, []))
                    gap = STUB_SPACING + WIRE_WIDTH[layer] // 2
                    for bx in range((low_x - gap) // STUB_BIN, (high_x + gap) // STUB_BIN + 1):
                        for by in range((low_y - gap) // STUB_BIN, (high_y + gap) // STUB_BIN + 1):
                            for other, ox1, oy1, ox2, oy2 in others.get((layer, bx, by), []):
                                if other != name and not (ox2 < low_x - gap or ox1 > high_x + gap
                                                          or oy2 < low_y - gap or oy1 > high_y + gap):
                                    clear = False
                    if clear:
                        distance = abs(x - target[0]) + abs(y - target[1])
                        end = f"( {x} * )" if horizontal else f"( * {y} )"
                        return (-1, layer, x, y, horizontal, distance), f"{layer} ( {x0} {y0} ) {end}"
                    break
    return None, None


def hold(args):
    text = open(args.eco_def).read()
    head, nets, tail = split_def(text, "NETS")
    released = released_names(args.release)
    before_special, specials, _ = split_def(head, "SPECIALNETS")
    special_tail = head[re.search(r"^END SPECIALNETS\n", head, re.M).end():]
    taps = []
    if args.parent:
        parent_nets = {net_name(entry): entry for entry in split_def(open(args.parent).read(), "NETS")[1]}
        taps = tapped_nets(nets, parent_nets, released, placements(text), output_pins(args.lef or []))
    tapped = {tap[0]: tap for tap in taps}
    held, open_nets, pins = [], [], []
    for entry in nets:
        name = net_name(entry)
        header, statements = routing_of(entry)
        if name in tapped:
            _, tap_net, gained, index, layer, x, y, horizontal, _, stub = tapped[name]
            parent_header, parent_wiring = routing_of(parent_nets[name])
            wiring = []
            for position, statement in enumerate(parent_wiring):
                wiring += (cut_statement(statement, x, y, horizontal) if position == index
                           else special_statements([statement], name))
            if stub:
                stub_start = SEGMENT.match(stub)
                before_tap = int(stub_start.group(2) if horizontal else stub_start.group(3)) < (x if horizontal else y)
                wiring += cut_statement(stub, x, y, horizontal)[0 if before_tap else 1:][:1]
            held.append(parent_header + "\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;\n")
            loads = " ".join(f"( {inst} {pin} )" for inst, pin in gained)
            open_nets.append(f"    - {tap_net} ( PIN {tap_net} ) {loads} + USE SIGNAL ;\n")
            width = WIRE_WIDTH[layer] // 2
            box = (f"( {-TAP_PIN} {-width} ) ( {TAP_PIN} {width} )" if horizontal
                   else f"( {-width} {-TAP_PIN} ) ( {width} {TAP_PIN} )")
            pins.append(f"    - {tap_net} + NET {tap_net} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + LAYER {layer} {box}\n      + FIXED ( {x} {y} ) N ;\n")
        elif name in released:
            open_nets.append(header + " ;\n")
        elif statements:
            wiring = special_statements(statements, name)
            held.append(header + "\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;\n")
        else:
            open_nets.append(entry)
    specials = specials + held
    if pins:
        before_pins, pin_entries, after_pins = split_def(before_special, "PINS")
        pin_entries += pins
        before_special = before_pins + f"PINS {len(pin_entries)} ;\n" + "".join(pin_entries) + "END PINS\n" + after_pins
    with open(args.out, "w") as out:
        out.write(before_special)
        out.write(f"SPECIALNETS {len(specials)} ;\n" + "".join(specials) + "END SPECIALNETS\n")
        out.write(special_tail)
        out.write(f"NETS {len(open_nets)} ;\n" + "".join(open_nets) + "END NETS\n")
        out.write(tail)
    if args.taps:
        with open(args.taps, "w") as out:
            out.write("# net, tap net, layer, x and y, and distance to the new loads (DEF units), a line a tapped net,"
                      " and the stub that a tap at a via stack grows\n")
            out.write("".join(f"{t[0]} {t[1]} {t[4]} {t[5]} {t[6]} {t[8]}" + (f" {t[9]}" if t[9] else "") + "\n"
                              for t in taps))
    print(f"HOLD {len(held)} routed nets held as special wiring, {len(open_nets)} nets left to route, "
          f"{len(taps)} of them taps on parent wiring, {len(released)} released from their base wiring")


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
    taps = {}
    if args.taps:
        parent_nets = {net_name(entry): entry for entry in split_def(open(args.parent).read(), "NETS")[1]}
        for line in open(args.taps):
            if line.startswith("#") or not line.strip():
                continue
            name, tap_net = line.split()[:2]
            stub = line.split(None, 6)[6].strip() if len(line.split()) > 6 else None
            tap_wiring = routing_of(routed.get(tap_net, ""))[1] if tap_net in routed else []
            if not tap_wiring:
                raise ValueError(f"tap {tap_net} of net {name} is unrouted")
            taps[name] = routing_of(parent_nets[name])[1] + ([stub] if stub else []) + tap_wiring
    merged, filled = [], 0
    for entry in nets:
        name = net_name(entry)
        if name in taps:
            merged.append(routing_of(entry)[0] + "\n      + ROUTED " + "\n      NEW ".join(taps[name]) + " ;\n")
            filled += 1
            continue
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
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", statement)
        if not points or "*" in points[0] or layer not in LAYERS:
            raise ValueError(f"unread routing statement {statement}")
        xs, ys = [], []
        for x, y in points:
            xs.append(xs[-1] if x == "*" else int(x))
            ys.append(ys[-1] if y == "*" else int(y))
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
    wiring is frozen, and neither is a net with wiring above Metal3, because
    the route may lay only Metal1 to Metal3 and would drop its upper wires. A
    violation against such a net releases the held nets near it instead, as
    between opened nets."""
    entries = split_def(open(args.eco_def).read(), "NETS")[1]
    kept_nets = {net_name(entry) for entry in entries if "+ USE CLOCK" in routing_of(entry)[0]
                 or any(box[0] not in PIECE_LAYERS for box in statement_boxes(routing_of(entry)[1]))}
    report = open(args.report).read()
    tap_of = {}
    if args.taps:
        for line in open(args.taps):
            if line.strip() and not line.startswith("#"):
                tap_of[line.split()[1]] = line.split()[0]
    # A tap in violation sends its net back to a whole route.
    named = {tap_of.get(name, name) for name in re.findall(r"net:(\S+)", report)}
    if "violation type" in report and not named:
        raise ValueError(f"{args.report} names no net for its violations")
    released = released_names(args.release) if args.release and os.path.exists(args.release) else set()
    opened = {net_name(entry) for entry in entries if not routing_of(entry)[1]} - set(tap_of.values())
    blocking = set()
    crowded = []
    for kind, sources, *box, layer in VIOLATION.findall(report):
        if {tap_of.get(name, name) for name in re.findall(r"net:(\S+)", sources)} <= opened | released | kept_nets:
            crowded.append((LAYERS.index(layer), *(round(float(v) * 1000) for v in box)))
    margin = round(NEIGHBOURHOOD_UM * 1000)
    if crowded:
        for entry in entries:
            name = net_name(entry)
            if name in kept_nets or name in opened or name in released:
                continue
            for layer, x1, y1, x2, y2 in statement_boxes(routing_of(entry)[1]):
                if any(abs(LAYERS.index(layer) - level) <= 1 and x1 <= bx2 + margin and x2 >= bx1 - margin
                       and y1 <= by2 + margin and y2 >= by1 - margin for level, bx1, by1, bx2, by2 in crowded):
                    blocking.add(name)
                    break
    added = sorted(((named - kept_nets) | blocking) - released - opened)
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
    step.add_argument("--parent", help="parent DEF: nets that only gained loads keep its wiring and get taps")
    step.add_argument("--taps", help="file that lists the taps")
    step.add_argument("--lef", action="append", help="cell LEF, for the drivers' pins")
    step.set_defaults(run=hold)
    step = steps.add_parser("splice")
    step.add_argument("eco_def")
    step.add_argument("routed_def")
    step.add_argument("out")
    step.add_argument("--release")
    step.add_argument("--parent")
    step.add_argument("--taps")
    step.set_defaults(run=splice)
    step = steps.add_parser("release")
    step.add_argument("eco_def")
    step.add_argument("report")
    step.add_argument("release")
    step.add_argument("--taps")
    step.set_defaults(run=release)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
