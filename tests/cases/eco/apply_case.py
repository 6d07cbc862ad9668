#!/usr/bin/env python3
import argparse
import re
import sys

NOT_COUNTED = ("sg13g2_fill", "sg13g2_decap")
SRAM_PREFIX = "RM_IHPSG13_"
CLOCK_BUFFERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_clkbuf", "sg13g2_clkinv")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
CASE_FLOP = "eco_case_flop"
COMPONENT = re.compile(r"^    - (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$",
                       re.M)
ENTRY = re.compile(r"^    - (\S+)", re.M)
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
SEGMENT = re.compile(r"(ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")


class Layout:
    def __init__(self, text):
        self.text = text
        self.components = {}
        self.component_count = self.section(
            "COMPONENTS", lambda start, end: self.read_components(start, end))
        if len(self.components) != self.component_count:
            raise ValueError(f"read {len(self.components)} placed components of {self.component_count}")
        self.pins = {}
        self.section("PINS", lambda start, end: self.read_entries(start, end, self.pins))
        self.nets = {}
        self.section("NETS", lambda start, end: self.read_entries(start, end, self.nets))
        self.pitch = {(axis, layer): int(step) for axis, step, layer in re.findall(
            r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)}

        # KINDS
        clock_nets, signal_members = [], set()
        self.members = {}
        for name, (start, end) in self.nets.items():
            block = text[start:end]
            members = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
            self.members[name] = members
            if "+ USE CLOCK" in block:
                clock_nets.append(name)
            else:
                signal_members.update(inst for inst, _ in members)
        on_clock = {inst for net in clock_nets for inst, _ in self.members[net]}
        masters = {name: c[0] for name, c in self.components.items()}
        self.kinds = {
            "clock_cell": sorted(n for n in on_clock - signal_members
                                 if n in masters and masters[n].startswith(CLOCK_BUFFERS)),
            "sram": sorted(n for n, m in masters.items() if m.startswith(SRAM_PREFIX)),
            "cells": sorted(n for n, m in masters.items()
                            if not m.startswith(NOT_COUNTED) and not m.startswith(SRAM_PREFIX)),
            "clock_net": sorted(clock_nets),
            "clock_leaf": sorted(net for net in clock_nets if any(
                pin == "CLK" and inst in masters and masters[inst] not in CLOCK_GATES
                for inst, pin in self.members[net])),
        }

    def section(self, name, reader):
        start = re.search(rf"^{name} (\d+) ;\n", self.text, re.M)
        end = re.search(rf"^END {name}\n", self.text, re.M)
        if start is None or end is None:
            raise ValueError(f"no {name} section")
        reader(start.end(), end.start())
        setattr(self, f"{name.lower()}_span", (start, end))
        return int(start.group(1))

    def read_components(self, start, end):
        for match in COMPONENT.finditer(self.text, start, end):
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, match.span(3), match.span(4))

    def read_entries(self, start, end, into):
        starts = [(m.group(1), m.start()) for m in ENTRY.finditer(self.text, start, end)]
        for (name, begin), (_, finish) in zip(starts, starts[1:] + [(None, end)]):
            into[name] = (begin, finish)

    def pick(self, kind, index):
        if kind not in self.kinds:
            raise ValueError(f"no kind {kind}, known: {sorted(self.kinds)}")
        if not 1 <= index <= len(self.kinds[kind]):
            raise ValueError(f"{kind} {index} asked for, {len(self.kinds[kind])} found")
        return self.kinds[kind][index - 1]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a DEF with the edits of a case file.")
    parser.add_argument("layout")
    parser.add_argument("case")
    parser.add_argument("out")
    args = parser.parse_args()
    layout = Layout(open(args.layout).read())
    text = layout.text
    lines = open(args.case).read().splitlines()
    if not lines or not re.match(r"# EXPECT FAIL \S", lines[0]):
        raise ValueError(f"{args.case} does not begin with '# EXPECT FAIL <check>'")

    replacements = []
    nets = {}
    added_components = []

    def shift(span, delta):
        replacements.append((*span, str(int(text[span[0]:span[1]]) + delta)))

    def move_component(name, dx, dy):
        _, x_span, y_span = layout.components[name]
        shift(x_span, dx)
        shift(y_span, dy)

    def net_block(name):
        if name not in nets:
            nets[name] = text[slice(*layout.nets[name])]
        return nets[name]

    # EDITS
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "move" and words[1] == "pin" and len(words) == 5:
                begin, end = layout.pins[words[2]]
                place = PLACE.search(text, begin, end)
                shift(place.span(2), int(words[3]))
                shift(place.span(3), int(words[4]))
            elif words[0] == "move" and words[1] == "cells" and len(words) == 5:
                cells = layout.kinds["cells"]
                if int(words[2]) > len(cells):
                    raise ValueError(f"{words[2]} cells asked for, {len(cells)} found")
                for name in cells[:int(words[2])]:
                    move_component(name, int(words[3]), int(words[4]))
            elif words[0] == "move" and len(words) == 5:
                move_component(layout.pick(words[1], int(words[2])), int(words[3]), int(words[4]))
            elif words[0] == "wire" and len(words) == 3:
                name = layout.pick(words[1], int(words[2]))
                block = net_block(name)
                segment = next((m for m in SEGMENT.finditer(block) if (m.group(5) == "*") != (m.group(6) == "*")),
                               None)
                if segment is None:
                    raise ValueError(f"net {name} has no straight segment to shift")
                vertical = segment.group(5) == "*"
                group = 3 if vertical else 4
                step = layout.pitch[("X" if vertical else "Y", segment.group(2))]
                value = int(segment.group(group)) + step
                nets[name] = block[:segment.start(group)] + str(value) + block[segment.end(group):]
            elif words[0] == "join" and words[1] == "clock_leaf" and len(words) == 3:
                name = layout.pick(words[1], int(words[2]))
                flop = next(inst for inst, pin in sorted(layout.members[name])
                            if pin == "CLK" and layout.components[inst][0] not in CLOCK_GATES)
                master, x_span, y_span = layout.components[flop]
                x, y = int(text[slice(*x_span)]), int(text[slice(*y_span)])

                # The new flop overlaps the flop it copies. The comparison reads
                # names, places and wiring only, so legality does not matter here.
                added_components.append(f"    - {CASE_FLOP} {master} + PLACED ( {x} {y} ) N ;\n")
                block = net_block(name)
                header = block.index("+")
                block = block[:header] + f"( {CASE_FLOP} CLK ) " + block[header:]
                if "+ ROUTED" not in block:
                    raise ValueError(f"net {name} is not routed")
                body = block.rstrip()
                if not body.endswith(";"):
                    raise ValueError(f"net {name} does not end with ';'")
                nets[name] = body[:-1].rstrip() + f"\n      NEW Metal2 ( {x} {y} ) ( * {y + 3780} ) ;\n"
            else:
                raise ValueError("unknown edit")
        except (ValueError, KeyError, IndexError, StopIteration) as error:
            raise ValueError(f"{args.case} line {number} '{line}': {error!r}") from None

    # OUTPUT
    for name, block in nets.items():
        replacements.append((*layout.nets[name], block))
    if added_components:
        start, end = layout.components_span
        replacements.append((start.start(1), start.end(1), str(layout.component_count + len(added_components))))
        replacements.append((end.start(), end.start(), "".join(added_components)))
    replacements.sort()
    with open(args.out, "w") as out:
        position = 0
        for start, end, new in replacements:
            if start < position:
                raise ValueError(f"{args.case} edits one place twice")
            out.write(text[position:start])
            out.write(new)
            position = end
        out.write(text[position:])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL case not applied: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
