#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

CORNER = "typ_1p20V_25C"
CLOCK_PORTS = ("core_clk", "axi_clk", "smp_clk")
SCAN_ENABLE = "scan_en"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SPARE_NAME = re.compile(r"spare_\d+_")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|split|load|wire|hold|input|output|max_|clkbuf|clock_leaf|axi_balance)")
CLASSES = ("clock buffers", "clock gates", "flip-flops", "hold delay cells", "scan_en buffers", "repair buffers",
           "tie cells", "spare cells", "other logic", "SRAM macros", "physical cells")
FIGURES = ("power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw",
           "leakage_power_mw", "workload_energy_nj")


def fail(message):
    sys.exit(f"FAIL power breakdown: {message}")


# LIBERTY
LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}\n]*)")


def read_liberty(path, cells):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S).replace("\\\n", " ")
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, close, key, value = match.groups()
        if group:
            stack.append(group)
            name = name.strip().strip('"')
            if stack == ["library", "cell"]:
                cell = cells[name] = {"area": None, "pins": {}, "sequential": False, "clock_gate": False}
            elif len(stack) == 3 and stack[1] == "cell" and group in ("pin", "bus"):
                pin = cell["pins"][name] = {}
            elif len(stack) == 3 and stack[1] == "cell" and group in ("ff", "latch", "statetable"):
                cell["sequential"] = True
        elif close:
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif stack == ["library", "cell"]:
            if key == "area":
                cell["area"] = float(value.strip().strip('"'))
            elif key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
        elif len(stack) == 3 and stack[1] == "cell" and stack[2] in ("pin", "bus"):
            pin[key] = value.strip().strip('"')
    if stack:
        fail(f"{path}: unbalanced braces")


def pins_of(cell, direction, flag=None):
    return [name for name, pin in cell["pins"].items()
            if pin.get("direction") == direction and (flag is None or pin.get(flag) == "true")]


def buffer_pins(cell):
    inputs = pins_of(cell, "input")
    outputs = pins_of(cell, "output")
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
    if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
        return inputs[0], outputs[0]
    return None


# NETLIST
VERILOG_TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBoOdDhH]\w+|\d+)|(\S)", re.S)


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    statements = [[]]
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped or word:
            statements[-1].append(("name", escaped or word))
        elif number:
            statements[-1].append(("number", number))
        elif mark == ";":
            statements.append([])
        elif mark:
            statements[-1].append(("mark", mark))
        if word == "endmodule":
            statements.append([])

    modules = 0
    ports = {}
    aliases = []
    instances = {}
    for statement in statements:
        words = [value for kind, value in statement if kind == "name"]
        if not statement or words[:1] in (["wire"], ["endmodule"]):
            continue
        if not words:
            fail(f"{path}: cannot parse the statement '{' '.join(value for kind, value in statement[:6])}'")
        if words[0] == "module":
            modules += 1
        elif words[0] in ("input", "output", "inout"):
            for name in words[1:]:
                ports[name] = words[0]
        elif words[0] == "assign" and len(words) == 3 and len(statement) == 4:
            aliases.append((words[1], words[2]))
        elif len(statement) > 3 and statement[1][0] == "name" and statement[2] == ("mark", "("):
            instances[words[1]] = (words[0], read_connections(path, words[1], statement[3:]))
        else:
            fail(f"{path}: cannot parse the statement '{' '.join(value for kind, value in statement[:6])}'")
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has one")
    return ports, aliases, instances


def read_connections(path, instance, tokens):
    connections = {}
    position = 0
    while position < len(tokens) - 1:
        if tokens[position] != ("mark", ".") or tokens[position + 2] != ("mark", "("):
            fail(f"{path}: cannot parse the connections of {instance}")
        pin = tokens[position + 1][1]
        depth = 1
        position += 3
        nets = []
        while depth:
            kind, value = tokens[position]
            depth += {"(": 1, ")": -1}.get(value, 0) if kind == "mark" else 0
            if kind == "name":
                nets.append(value)
            position += 1
        connections[pin] = nets
        if tokens[position] == ("mark", ","):
            position += 1
    return connections


# CLOCK AND SCAN_EN TREES
# The cells that pass a root's net on, as pass_through decides from the pin
# that the net arrives at. An assign passes a net on unchanged.
def fanout_tree(roots, instances, aliases, pass_through):
    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            for net in nets:
                loads[net].append((name, pin))
    for left, right in aliases:
        loads[left].append((None, right))
        loads[right].append((None, left))

    tree = set()
    reached = set(roots)
    pending = list(roots)
    while pending:
        net = pending.pop()
        for name, pin in loads[net]:
            if name is None:
                outputs = [pin]
            else:
                output = pass_through(instances[name][0], pin)
                if output is None:
                    continue
                tree.add(name)
                outputs = instances[name][1].get(output, [])
            for following in outputs:
                if following not in reached:
                    reached.add(following)
                    pending.append(following)
    return tree


# POWER TABLE
def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[column]) for column in index[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power of {name} is not a number")
            if not name or not cell or not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: empty name or cell, or a power that is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
                fail(f"{path}:{number}: the powers of {name} do not add up to its total")
            if name in rows:
                fail(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    with open(path) as source:
        figures = json.load(source).get("figures", {})
    missing = [figure for figure in FIGURES if not isinstance(figures.get(figure), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def print_table(title, heading, groups, order):
    print(title)
    print(f"{heading:<18} {'cells':>7} {'area_um2':>12} {'internal_mw':>12} {'switching_mw':>12} "
          f"{'leakage_mw':>11} {'total_mw':>10}")
    for name in order + ["total"]:
        count, area, internal, switching, leakage, total = groups[name]
        print(f"{name:<18} {count:>7} {area:>12.1f} {internal:>12.4f} {switching:>12.4f} "
              f"{leakage:>11.5f} {total:>10.4f}")
    print()


# A register's group is its name without bit and array indexes and without
# the tag that synthesis appends, so that one row holds a register of every
# lane: g_lane[0].u_lane.symbol_i[3][7]$_DFF_PP0_ is g_lane[].u_lane.symbol_i[][].
def register_group(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])


def print_registers(registers, flops, rows):
    order = sorted(registers, key=lambda group: (-registers[group][5], group))
    shown = order[:rows]
    rest = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for group in order[rows:]:
        rest = [total + value for total, value in zip(rest, registers[group])]
    width = max([len(group) for group in shown] + [28])
    print(f"FLIP-FLOPS BY REGISTER ({CORNER}, workload activity; indexes dropped, so a row holds every lane)")
    print(f"{'register':<{width}} {'cells':>7} {'internal_mw':>12} {'switching_mw':>12} {'total_mw':>10} "
          f"{'share':>7}")
    lines = [(group, registers[group]) for group in shown]
    if order[rows:]:
        lines.append((f"other registers ({len(order) - rows} rows)", rest))
    lines.append(("total", flops))
    for group, (count, area, internal, switching, leakage, total) in lines:
        print(f"{group:<{width}} {count:>7} {internal * 1e3:>12.4f} {switching * 1e3:>12.4f} "
              f"{total * 1e3:>10.4f} {100 * total / flops[5] if flops[5] else 0:>6.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of the final netlist by unit and by cell class.")
    parser.add_argument("instances", help="the sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the final netlist of the same database")
    parser.add_argument("--report", help="the sign-off's report.json")
    parser.add_argument("--registers", type=int, default=24, help="register rows shown before the rest (24)")
    args = parser.parse_args()
    if args.registers < 1:
        fail("--registers must be 1 or more")

    for path in [args.instances, args.netlist] + ([args.report] if args.report else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    rows = read_power(args.instances)
    ports, aliases, instances = read_netlist(args.netlist)

    # CELL MODELS
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNER}.lib")]
    for cell in sorted({cell for cell, values in rows.values() if cell.startswith("RM_IHPSG13_")}):
        libraries.append(os.path.join(kit, "sg13g2_sram", "lib", f"{cell}_{CORNER}.lib"))
    cells = {}
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"no Liberty {path}")
        read_liberty(path, cells)
    for cell in sorted({cell for cell, values in rows.values()} | {cell for cell, pins in instances.values()}):
        if cells.get(cell, {}).get("area") is None:
            fail(f"cell {cell} has no area in the {CORNER} Liberty")

    # POWER ROWS AGAINST THE NETLIST
    # Fill and decap cells have no pins and are not written to the Verilog
    # netlist, so any cell without an output may be missing from it.
    for name, (cell, values) in rows.items():
        if name in instances:
            if instances[name][0] != cell:
                fail(f"{name} is a {cell} in the power table and a {instances[name][0]} in the netlist")
        elif pins_of(cells[cell], "output"):
            fail(f"{name} ({cell}) is in the power table but not in the netlist")
    for name in instances:
        if name not in rows:
            fail(f"{name} is in the netlist but not in the power table")
    for port in CLOCK_PORTS + (SCAN_ENABLE,):
        if ports.get(port) != "input":
            fail(f"the netlist has no input port {port}")

    # TREES
    def clock_pass(cell, pin):
        model = cells[cell]
        buffer = buffer_pins(model)
        if buffer and pin == buffer[0]:
            return buffer[1]
        if model["clock_gate"] and pin in pins_of(model, "input", "clock_gate_clock_pin"):
            return pins_of(model, "output", "clock_gate_out_pin")[0]
        return None

    def buffer_pass(cell, pin):
        buffer = buffer_pins(cells[cell])
        return buffer[1] if buffer and pin == buffer[0] else None

    clock_tree = fanout_tree(CLOCK_PORTS, instances, aliases, clock_pass)
    scan_tree = fanout_tree((SCAN_ENABLE,), instances, aliases, buffer_pass)

    # CLASSES
    # The first match wins. A delay cell that drives a clock net is a clock
    # buffer, because the tree builder uses delay cells to balance roots.
    def class_of(name, cell):
        model = cells[cell]
        buffer = buffer_pins(model)
        if not pins_of(model, "output"):
            return "physical cells"
        if cell.startswith("RM_IHPSG13_"):
            return "SRAM macros"
        if SPARE_NAME.match(name):
            return "spare cells"
        if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            return "tie cells"
        if model["clock_gate"]:
            return "clock gates"
        if model["sequential"]:
            return "flip-flops"
        if buffer and name in clock_tree:
            return "clock buffers"
        if cell.startswith("sg13g2_dlygate"):
            return "hold delay cells"
        if buffer and name in scan_tree:
            return "scan_en buffers"
        if buffer and REPAIR_NAME.match(name):
            return "repair buffers"
        return "other logic"

    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    by_register = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    by_class = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    top_generated = top_physical = 0
    for name, (cell, values) in rows.items():
        unit = name.split(".", 1)[0] if "." in name else "top"
        kind = class_of(name, cell)
        groups = (by_unit[unit], by_class[kind])
        if kind == "flip-flops":
            groups += (by_register[register_group(name)],)
        for group in groups:
            group[0] += 1
            group[1] += cells[cell]["area"]
            for column, value in enumerate(values, 2):
                group[column] += value
        if unit == "top":
            top_generated += bool(re.fullmatch(r"_\d+_", name))
            top_physical += kind == "physical cells"

    # TOTALS
    # The power table holds single-precision figures, so the parts of a row
    # differ from its total by up to about one part in 1e7.
    table_total = math.fsum(values[3] for cell, values in rows.values())
    tolerance = 1e-9 * abs(table_total) + 1e-15
    for groups in (by_unit, by_class):
        for name, group in groups.items():
            if abs(group[2] + group[3] + group[4] - group[5]) > 1e-6 * abs(group[5]) + 1e-15:
                fail(f"the powers of {name} do not add up to its total")
        if sum(group[0] for group in groups.values()) != len(rows):
            fail("a row is missing from the units or classes")
        if abs(math.fsum(group[5] for group in groups.values()) - table_total) > tolerance:
            fail("the unit or class totals differ from the sum of total_w")
    # The register rows are the flip-flop class split by name, so they must
    # add up to it before the class figures are scaled to mW.
    flops = by_class["flip-flops"]
    register_total = [sum(group[column] for group in by_register.values()) for column in range(6)]
    if register_total[0] != flops[0] or abs(register_total[5] - flops[5]) > 1e-9 * abs(flops[5]) + 1e-15:
        fail("the register rows do not add up to the flip-flop class")
    flops_in_w = list(flops)
    for groups in (by_unit, by_class):
        groups["total"] = [sum(group[column] for group in groups.values()) for column in range(6)]
        for group in groups.values():
            group[2:] = [value * 1e3 for value in group[2:]]

    units = sorted((unit for unit in by_unit if unit not in ("top", "total")),
                   key=lambda unit: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)])
    print_table(f"POWER BY UNIT ({CORNER}, workload activity)", "unit", by_unit, units + ["top"])
    print(f"top holds {top_physical} physical cells and {top_generated} cells that synthesis named _N_, "
          f"whose unit is not in their name.")
    print()
    print_table(f"POWER BY CELL CLASS ({CORNER}, workload activity)", "class", by_class, list(CLASSES))
    print_registers(by_register, flops_in_w, args.registers)

    # SIGN-OFF FIGURES
    if args.report:
        figures = read_figures(args.report)
        print("SIGN-OFF FIGURES (report.json)")
        for figure in FIGURES:
            print(f"{figure:<26} {figures[figure]:>14.4f}")
        difference = by_class["total"][5] - figures["power_mw"]
        print(f"{'table total - power_mw':<26} {difference:>14.4f} mW "
              f"({100 * difference / figures['power_mw']:+.3f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a table that cannot be made is a failure
        fail(f"{type(error).__name__}: {error}")
