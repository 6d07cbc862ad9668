#!/usr/bin/env python3
"""Adds the clock gates of a gated synthesis to the plain synthesis of the same
RTL. Each gate comes with its enable logic, copied cell by cell, and the
flip-flops behind it take their clock from it. Every other cell of the plain
netlist stays as it is, so that its structure, names and enable multiplexers
are those of the plain run."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
GATE_CELL = re.compile(r"sg13g2_(s)?lgcp_\d+$")
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")


def spelled(net):
    """Escaped names end in a space."""
    return f"{net} " if net.startswith("\\") else net


def fail(message):
    sys.exit(f"FAIL merge clock gates: {message}")


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.cells[name] = (master, pins, match.span())
            for pin, net in pins.items():
                if pin in OUTPUTS or (master.startswith("RM_") and "_DOUT" in pin):
                    self.driver[net] = (name, pin)
        if not self.cells:
            fail(f"{path} holds no cell")
        header = self.text[:self.text.index(");")]
        self.inputs = set()
        for line in self.text.splitlines():
            found = re.match(r"\s*input\s+(\[[^\]]*\]\s*)?(\S+);", line)
            if found:
                self.inputs.add(found.group(2))
        if not self.inputs or "module" not in header:
            fail(f"{path} has no module header or inputs")

    def is_input(self, net):
        return net.split("[")[0].lstrip("\\").strip() in self.inputs or net in self.inputs


def is_register(master):
    return "_df" in master or master.startswith("RM_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plain", help="netlist of the synthesis without inferred gates")
    parser.add_argument("gated", help="netlist of the same RTL with inferred gates")
    parser.add_argument("out")
    args = parser.parse_args()
    plain = Netlist(args.plain)
    gated = Netlist(args.gated)

    gates = sorted(name for name, (master, pins, _) in gated.cells.items()
                   if GATE_CELL.match(master) and name not in plain.cells)
    if not gates:
        fail("the gated netlist has no gate that the plain one lacks")

    # NETS OF THE PLAIN NETLIST
    # A net at the border of an enable's logic is the same register output,
    # input port or constant in both netlists.
    new_cells = []
    new_nets = set()
    copied = {}
    mapped = {}
    constants = {}

    def plain_net(net):
        if net in mapped:
            return mapped[net]
        if gated.is_input(net):
            mapped[net] = net
            return net
        if net not in gated.driver:
            fail(f"net {net} of the gated netlist has no driver")
        name, pin = gated.driver[net]
        master = gated.cells[name][0]
        if (master, pin) in (TIE_LOW, TIE_HIGH):
            if master not in constants:
                tie = f"cg_tie_{pin.lower()}"
                constants[master] = f"{tie}_net"
                new_cells.append((master, tie, {pin: constants[master]}))
                new_nets.add(constants[master])
            mapped[net] = constants[master]
            return mapped[net]
        if is_register(master) or GATE_CELL.match(master) and name in plain.cells:
            if name not in plain.cells or plain.cells[name][0] != master:
                fail(f"{name} ({master}) of the gated netlist is not in the plain one")
            target = plain.cells[name][1].get(pin)
            if target is None:
                fail(f"{name}/{pin} is not connected in the plain netlist")
            mapped[net] = target
            return target
        # Logic of an enable, copied under a name of its own
        copy = "cg_" + re.sub(r"\W", "_", name.lstrip("\\")).strip("_")
        mapped[net] = f"{copy}_{pin}"
        if name not in copied:
            copied[name] = copy
            pins = {}
            for cell_pin, cell_net in gated.cells[name][1].items():
                pins[cell_pin] = f"{copy}_{cell_pin}" if cell_pin in OUTPUTS else plain_net(cell_net)
            new_nets.update(f"{copy}_{cell_pin}" for cell_pin in gated.cells[name][1] if cell_pin in OUTPUTS)
            new_cells.append((master, copy, pins))
        return mapped[net]

    # GATES AND THE FLOPS BEHIND THEM
    reclock = {}
    for gate in gates:
        master, pins, _ = gated.cells[gate]
        for pin in ("CLK", "GATE", "GCLK"):
            if pin not in pins:
                fail(f"{gate} has no pin {pin}")
        clock = plain_net(pins["CLK"])
        enable = plain_net(pins["GATE"])
        gated_clock = f"{gate}_gclk"
        new_nets.add(gated_clock)
        gate_pins = {"CLK": clock, "GATE": enable, "GCLK": gated_clock}
        if "SCE" in pins:
            gate_pins["SCE"] = plain_net(pins["SCE"])
        new_cells.append((master, gate, gate_pins))
        loads = [name for name, (cell, cell_pins, _) in gated.cells.items()
                 if cell_pins.get("CLK") == pins["GCLK"] and name != gate]
        if not loads:
            fail(f"{gate} drives no flip-flop")
        for load in loads:
            if load not in plain.cells or not is_register(plain.cells[load][0]):
                fail(f"flip-flop {load} behind {gate} is not in the plain netlist")
            if plain.cells[load][1].get("CLK") != clock:
                fail(f"{load} is clocked by {plain.cells[load][1].get('CLK')} in the plain netlist, not {clock}")
            reclock[load] = gated_clock

    # OUTPUT
    text = plain.text
    for name in sorted(reclock, key=lambda item: plain.cells[item][2][0], reverse=True):
        start, end = plain.cells[name][2]
        body = text[start:end]
        clock = plain.cells[name][1]["CLK"]
        updated = body.replace(f".CLK({spelled(clock)})", f".CLK({reclock[name]})", 1)
        if updated == body:
            fail(f"no clock pin rewritten on {name}")
        text = text[:start] + updated + text[end:]
    first_cell = min(span[0] for _, _, span in plain.cells.values())
    declarations = "".join(f"  wire {net};\n" for net in sorted(new_nets))
    cells = "".join(
        f"  {master} {name} (\n" + ",\n".join(f"    .{pin}({spelled(net)})" for pin, net in pins.items()) + "\n  );\n"
        for master, name, pins in new_cells)
    end = text.rindex("endmodule")
    text = text[:first_cell] + declarations + text[first_cell:end] + cells + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"MERGE {len(gates)} clock gates, {len(copied)} cells of enable logic, {len(reclock)} flip-flops reclocked")


if __name__ == "__main__":
    main()
