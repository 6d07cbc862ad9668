#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

from check_floorplan import Netlist, Report, read_def, read_lef, wildcard

# CLOCK NETWORK
CLOCK_PORTS = ("core_clk", "axi_clk", "smp_clk")
CLOCK_BUFFERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_clkbuf", "sg13g2_clkinv")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
SRAM_PREFIX = "RM_IHPSG13_"
SRAM_CLOCK_PINS = ("A_CLK", "B_CLK")
DIODE = "sg13g2_antennanp"      # antenna repair may put one on a clock net
TRACE_DEPTH = 64

# DISTURBANCE
NOT_COUNTED = ("sg13g2_fill", "sg13g2_decap")   # fill and decap; the kit has no tap cell
ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROUTING_OPTIONS = ("SHAPE", "MASK")


class ClockNetwork:
    """Nets and cells from the clock ports down to the clock pins of flops, SRAMs and gates."""

    def __init__(self, layout, netlist):
        self.components = layout["components"]
        self.netlist = netlist
        self.nets = {}
        self.cells = {}
        self.sinks = Counter()
        self.other_loads = []
        self.diodes = []
        for port in CLOCK_PORTS:
            if ("PIN", port) not in netlist.net_of:
                raise ValueError(f"clock port {port} is on no net")
            stack = [netlist.net_of[("PIN", port)]]
            while stack:
                net = stack.pop()
                if net in self.nets:
                    continue
                self.nets[net] = port
                for inst, pin in netlist.loads[net]:
                    if inst == "PIN":
                        self.other_loads.append((inst, pin))
                    elif self.components[inst]["master"] in CLOCK_GATES and pin == "CLK":
                        self.cells[inst] = (port, "gate")
                        self.sinks[port] += 1
                        stack.extend(self.output_nets(inst))
                    elif self.is_sink(inst, pin):
                        self.sinks[port] += 1
                    elif self.components[inst]["master"] == DIODE:
                        self.diodes.append(inst)
                    elif self.passes(inst):
                        self.cells[inst] = (port, "buffer")
                        stack.extend(self.output_nets(inst))
                    else:
                        self.other_loads.append((inst, pin))

    def output_nets(self, inst):
        return [self.netlist.net_of[(inst, pin)] for pin, direction in self.netlist.master(inst)["pins"].items()
                if direction == "OUTPUT" and (inst, pin) in self.netlist.net_of]

    def is_sink(self, inst, pin):
        master = self.components[inst]["master"]
        if master.startswith(SRAM_PREFIX):
            return pin in SRAM_CLOCK_PINS
        return pin == "CLK" and (master in CLOCK_GATES or self.netlist.is_flop(inst))

    def clock_only(self, net, depth=0):
        loads = self.netlist.loads[net]
        return depth < TRACE_DEPTH and bool(loads) and all(
            inst != "PIN" and (self.is_sink(inst, pin) or self.components[inst]["master"] == DIODE
                               or (self.netlist.is_passing(inst) and all(
                self.clock_only(n, depth + 1) for n in self.output_nets(inst))))
            for inst, pin in loads)

    def passes(self, inst):
        if self.components[inst]["master"].startswith(CLOCK_BUFFERS):
            return True
        outputs = self.output_nets(inst)
        return self.netlist.is_passing(inst) and bool(outputs) and all(self.clock_only(n) for n in outputs)

    def count(self, kind):
        return sum(1 for _, k in self.cells.values() if k == kind)


# ROUTED WIRING
def wiring(net, block):
    """The wiring elements of a net with every * replaced by the coordinate it repeats."""
    tokens = re.findall(r"[()]|[^\s()]+", block)
    elements = Counter()
    layer, items, last = None, [], None
    position = 0

    def close():
        if layer is not None:
            elements[(layer, tuple(items))] += 1

    def group(size):
        nonlocal position
        if tokens[position] != "(":
            raise ValueError(f"unparsed wiring of net {net} at token {position}: {tokens[position:position + 6]}")
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        if len(values) not in size:
            raise ValueError(f"unparsed wiring of net {net}: ( {' '.join(values)} )")
        position = end + 1
        return values

    routing = False
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if token == "+" and following in ROUTING_STARTS or routing and token == "NEW":
            close()
            routing = True
            if token == "+":
                position += 1
            layer, items, last = tokens[position + 1], [], None
            position += 2
        elif token == "+" and routing and following in ROUTING_OPTIONS:
            items.append((following, tokens[position + 2]))
            position += 3
        elif token in ("+", ";"):
            close()
            routing, layer = False, None
            position += 1
        elif not routing:
            position += 1
        elif token == "(":
            values = group((2, 3))
            if last is None and "*" in values[:2]:
                raise ValueError(f"wiring of net {net} repeats a coordinate with no point before it")
            point = tuple(int(last[i] if v == "*" else v) for i, v in enumerate(values[:2])) + \
                tuple(int(v) for v in values[2:])
            items.append(("POINT", *point))
            last = point
        elif token in ("RECT", "VIRTUAL"):
            position += 1
            items.append((token, *(int(v) for v in group((4,) if token == "RECT" else (2,)))))
        elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            items.append((token,) if token == "TAPER" else (token, following))
            position += 1 if token == "TAPER" else 2
        elif re.fullmatch(r"[A-Za-z_][\w$.\[\]-]*", token):
            items.append(("VIA", token))
            position += 1
        else:
            raise ValueError(f"unparsed wiring of net {net}: {tokens[position:position + 6]}")
    close()
    return elements


def clock_mark(block):
    return re.search(r"\+ USE CLOCK\b", block) is not None


def edge(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Compares an ECO DEF with its base DEF: clock tree, SRAMs, "
                                     "pins and the share of disturbed cells; exits 0 only if every check passes.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--moved", nargs="+", default=["pred_*"], help="ports that the ECO may move")
    parser.add_argument("--cap-percent", type=float, default=3.0)
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = args.lef or ([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef"))))

    report = Report()
    masters = read_lef(lefs)
    base = read_def(args.base, keep_wiring=True)
    eco = read_def(args.eco, keep_wiring=True)
    for label, layout, path in (("base", base, args.base), ("ECO", eco, args.eco)):
        text = open(path).read()
        for section, found in (("PINS", layout["pins"]), ("NETS", layout["nets"])):
            declared = re.search(rf"^{section} (\d+) ;", text, re.M)
            if declared is None or int(declared.group(1)) != len(found):
                raise ValueError(f"{label} DEF: read {len(found)} {section} entries of "
                                 f"{declared.group(1) if declared else 'no section'}")
        unknown = {c["master"] for c in layout["components"].values()} - set(masters)
        if unknown:
            raise ValueError(f"{label} DEF has masters without LEF: {sorted(unknown)[:5]}")
    base_netlist = Netlist(base, masters)
    eco_netlist = Netlist(eco, masters)
    base_clock = ClockNetwork(base, base_netlist)
    eco_clock = ClockNetwork(eco, eco_netlist)

    # CLOCK MARKS
    # A net marked as clock but not reached from a clock port means the trace
    # missed a cell kind, so the comparisons below would be incomplete.
    for label, layout, clock in (("base", base, base_clock), ("ECO", eco, eco_clock)):
        marked = {net for net, block in layout["net_blocks"].items() if clock_mark(block)}
        untraced = sorted(marked - set(clock.nets))
        report.check(f"clock trace {label}", not untraced and not clock.other_loads,
                     f"{len(clock.nets)} nets traced from {', '.join(CLOCK_PORTS)}, {len(marked)} marked as clock, "
                     f"{len(untraced)} marked but not traced {untraced[:3]}, "
                     f"{len(set(clock.nets) - marked)} traced but not marked, "
                     f"{len(clock.other_loads)} loads that are no clock pin {clock.other_loads[:3]}, "
                     f"{len(clock.diodes)} antenna diodes")

    # CLOCK CELLS
    base_cells = base["components"]
    eco_cells = eco["components"]
    missing, changed, dropped = [], [], []
    for name in sorted(base_clock.cells):
        if name not in eco_cells:
            missing.append(name)
        elif eco_cells[name] != base_cells[name]:
            changed.append(name)
        elif name not in eco_clock.cells:
            dropped.append(name)
    added = sorted(set(eco_clock.cells) - set(base_clock.cells))
    for label, clock in (("base", base_clock), ("eco", eco_clock)):
        print(f"FIGURE clock_buffers_{label} {clock.count('buffer')}")
        print(f"FIGURE clock_gates_{label} {clock.count('gate')}")
        print(f"FIGURE clock_sinks_{label} {sum(clock.sinks.values())}")
    domains = ", ".join(f"{port} {sum(1 for p, _ in base_clock.cells.values() if p == port)} cells "
                        f"{base_clock.sinks[port]} sinks" for port in CLOCK_PORTS)
    report.check("clock cells", not (missing or changed or dropped or added),
                 f"base {base_clock.count('buffer')} buffers and inverters, {base_clock.count('gate')} gates "
                 f"({domains}), ECO {eco_clock.count('buffer')} and {eco_clock.count('gate')}; "
                 f"{len(missing)} missing {missing[:3]}, {len(changed)} moved or changed {changed[:3]}, "
                 f"{len(dropped)} off the clock network {dropped[:3]}, {len(added)} added {added[:3]}")

    # CLOCK WIRES
    # A new flop may join a leaf net of the base. Its pin and the wiring that
    # reaches it must then be the only difference on that net.
    differing, joined = [], []
    compared_elements = 0
    for net in sorted(set(base_clock.nets) | set(eco_clock.nets)):
        if net not in base_clock.nets:
            differing.append(f"{net} (new clock net)")
            continue
        if net not in eco_clock.nets:
            differing.append(f"{net} (not on the ECO clock network)")
            continue
        base_members = Counter(base["nets"][net])
        eco_members = Counter(eco["nets"][net])
        base_wiring = wiring(net, base["net_blocks"][net])
        eco_wiring = wiring(net, eco["net_blocks"][net])
        compared_elements += sum(base_wiring.values())
        if base_members == eco_members and base_wiring == eco_wiring:
            continue
        new_pins = eco_members - base_members
        leaf = any(inst != "PIN" and base_netlist.is_flop(inst) and pin == "CLK" for inst, pin in base["nets"][net])
        if (not base_members - eco_members and leaf and new_pins
                and all(inst not in base_cells and eco_netlist.is_flop(inst) and pin == "CLK"
                        for inst, pin in new_pins)
                and not base_wiring - eco_wiring):
            joined.append(net)
            continue
        lost = sum((base_wiring - eco_wiring).values())
        gained = sum((eco_wiring - base_wiring).values())
        differing.append(f"{net} ({sum((base_members - eco_members).values())} pins lost, {len(new_pins)} gained, "
                         f"{lost} wiring elements lost, {gained} gained)")
    print(f"FIGURE clock_nets_compared {len(base_clock.nets)}")
    print(f"FIGURE clock_wiring_elements_compared {compared_elements}")
    print(f"FIGURE clock_nets_joined {len(joined)}")
    report.check("clock wires", not differing,
                 f"{len(base_clock.nets)} nets and {compared_elements} wiring elements of the base compared, "
                 f"{len(joined)} leaf nets joined by new flops {joined[:3]}, {len(differing)} differ {differing[:3]}")

    # SRAM PLACEMENT
    base_srams = {n: c for n, c in base_cells.items() if c["master"].startswith(SRAM_PREFIX)}
    eco_srams = {n: c for n, c in eco_cells.items() if c["master"].startswith(SRAM_PREFIX)}
    moved_srams = sorted(n for n in set(base_srams) | set(eco_srams) if base_srams.get(n) != eco_srams.get(n))
    report.check("sram placement", base_srams and not moved_srams,
                 f"{len(base_srams)} SRAMs in the base, {len(eco_srams)} in the ECO, "
                 f"{len(moved_srams)} differ in master, place or orientation {moved_srams[:3]}")

    # PINS
    for label, layout in (("base", base), ("ECO", eco)):
        for name, pin in layout["pins"].items():
            if pin["text"].count("+ LAYER") != len(pin["shapes"]) or re.search(r"\+ (POLYGON|VIA)\b", pin["text"]):
                raise ValueError(f"{label} DEF: unparsed shapes of pin {name}")
    moved_ports = sorted(n for n in set(base["pins"]) | set(eco["pins"])
                         if any(wildcard(pattern, n) for pattern in args.moved))
    frozen_ports = sorted(n for n in set(base["pins"]) | set(eco["pins"]) if n not in moved_ports)
    shifted = [n for n in frozen_ports if base["pins"].get(n, {}).get("text") != eco["pins"].get(n, {}).get("text")]
    report.check("pins", frozen_ports and not shifted,
                 f"{len(frozen_ports)} ports frozen, {len(shifted)} differ in their entry "
                 f"(shapes, place, orientation, status) {shifted[:4]}")
    sides = Counter()
    moved_changed = 0
    for name in moved_ports:
        before, after = base["pins"].get(name), eco["pins"].get(name)
        moved_changed += before is None or after is None or before["text"] != after["text"]
        side = edge(eco["die"], after["x"], after["y"]) if after and after["x"] is not None else "none"
        sides[side] += 1
        print(f"FIGURE pin_edge.{name} {side}")
    print(f"FIGURE moved_ports {len(moved_ports)}")
    print(f"FIGURE moved_ports_changed {moved_changed}")
    for side in ("north", "east", "south", "west", "none"):
        print(f"FIGURE moved_ports_{side} {sides[side]}")

    # DISTURBANCE
    def standard_cells(layout):
        return {n: c for n, c in layout["components"].items()
                if not c["master"].startswith(NOT_COUNTED) and not masters[c["master"]]["block"]}

    base_standard = standard_cells(base)
    eco_standard = standard_cells(eco)
    kept = set(base_standard) & set(eco_standard)

    def place(cell):
        return cell["x"], cell["y"], cell["orient"]

    cells_added = len(set(eco_standard) - set(base_standard))
    cells_removed = len(set(base_standard) - set(eco_standard))
    cells_moved = sum(1 for n in kept if place(base_standard[n]) != place(eco_standard[n]))
    cells_resized = sum(1 for n in kept if place(base_standard[n]) == place(eco_standard[n])
                        and base_standard[n]["master"] != eco_standard[n]["master"])
    cap_cells = int(len(base_standard) * args.cap_percent / 100)
    disturbed = cells_added + cells_moved
    percent = 100 * disturbed / len(base_standard) if base_standard else float("nan")
    for name, value in (("base_cells", len(base_standard)), ("cells_added", cells_added),
                        ("cells_moved", cells_moved), ("cells_removed", cells_removed),
                        ("cells_resized", cells_resized), ("disturbance_pct", f"{percent:.3f}"),
                        ("cap_cells", cap_cells)):
        print(f"FIGURE {name} {value}")
    unplaced = base["unplaced"] + eco["unplaced"]
    report.check("disturbance cap", base_standard and disturbed <= cap_cells and not unplaced,
                 f"{cells_added} added and {cells_moved} moved of {len(base_standard)} standard cells, "
                 f"{percent:.2f}% against {args.cap_percent:g}% ({cap_cells} cells); {cells_removed} removed, "
                 f"{cells_resized} resized, {unplaced} components unplaced")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failing checks")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
