#!/usr/bin/env python3
"""Find metal fix 1's two cones in a netlist by their function."""
import argparse
import random
import re
import sys

WIDTH = 65536                   # random patterns, one per bit of a word
MASK = (1 << WIDTH) - 1


class Netlist:
    def __init__(self, netlist_path, liberty_path):
        self.functions, self.outputs = read_liberty(liberty_path)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        text = open(netlist_path).read()
        for match in re.finditer(r'^\s+(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body)}
            name = name.replace('\\', '')
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in self.outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                elif net:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            sys.exit(f"MF1 no cells read from {netlist_path}")

    def register(self, pattern):
        found = [name for name, (master, _) in self.cells.items()
                 if re.fullmatch(pattern, name) and is_storage(master)]
        if len(found) != 1:
            sys.exit(f"MF1 {len(found)} registers match {pattern}")
        return found[0]

    def pin(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        if not net:
            sys.exit(f"MF1 {cell}/{pin} is not connected")
        return net

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        master = self.cells[self.driver[net][0]][0]
        return is_storage(master) or self.driver[net][1] not in self.functions.get(master, {})

    def cone(self, net):
        """Nets of the combinational cone of a net, leaves included."""
        seen = set()
        front = [net]
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            if not self.is_leaf(current):
                cell = self.driver[current][0]
                master, pins = self.cells[cell]
                front.extend(net for pin, net in pins.items() if pin not in self.outputs[master] and net)
        return seen

    def registers_after(self, net):
        """Registers that a net reaches through logic."""
        found = set()
        seen = set()
        front = [net]
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, _ in self.loads.get(current, []):
                master, pins = self.cells[cell]
                if is_storage(master):
                    found.add(cell)
                else:
                    front.extend(pins[pin] for pin in self.outputs.get(master, ()) if pins.get(pin))
        return found


class Simulation:
    """Random words on the leaves, and every net of interest evaluated from them."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.values = {}
        self.forced = {}                # (cell, pin): value seen at that input
        self.mostly_high = set()        # leaves that are 1 in 15 patterns of 16

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.values[current] = MASK if current.endswith('1') else 0
                stack.pop()
                continue
            if self.netlist.is_leaf(current):
                value = self.random.getrandbits(WIDTH)
                if current in self.mostly_high:
                    for _ in range(3):
                        value |= self.random.getrandbits(WIDTH)
                self.values[current] = value
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = {name: net for name, net in pins.items() if name not in self.netlist.outputs[master]}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {name: self.forced.get((cell, name), self.values[net]) for name, net in inputs.items()}
            self.values[current] = evaluate(self.netlist.functions[master][pin], environment)
            stack.pop()
        return self.values[net]

    def reset(self):
        """Forget every evaluated net but the leaves."""
        self.values = {net: value for net, value in self.values.items() if self.netlist.is_leaf(net)}


def is_storage(master):
    return bool(re.match(r'sg13g2_(s?df|dl[hl]|slgcp)|RM_', master))


def read_liberty(path):
    functions = {}
    outputs = {}
    text = open(path).read()
    cells = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M))
    for index, cell in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 600]
            if re.search(r'direction\s*:\s*"?output', head):
                outputs.setdefault(cell.group(1), set()).add(pin.group(1))
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', head)
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    if not functions:
        sys.exit(f"MF1 no cell functions read from {path}")
    return functions, outputs


def evaluate(function, environment):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', 'ONES', expression)
    return eval(expression, {'__builtins__': {}, 'ONES': MASK}, environment) & MASK


def copies(simulation, nets, target):
    """Nets whose value is the target, or its inverse."""
    found = []
    for net in sorted(nets):
        value = simulation.value(net)
        if value == target:
            found.append((net, 'true'))
        elif value == target ^ MASK:
            found.append((net, 'inverted'))
    return found


# ID READ LOAD
# The read data register loads the register word on an accepted read of the
# register space, unless the same edge aborts a pending memory read (core in
# reset) or takes a memory answer. This is the select that the fix qualifies
# with word 0 of the address.
def word_load(netlist, simulation):
    value = lambda pattern: simulation.value(netlist.pin(netlist.register(pattern), 'Q'))
    port = lambda name: simulation.value(name)
    state_0 = value(r'u_regs\.memory_state\[0\].*')
    state_1 = value(r'u_regs\.memory_state\[1\].*')
    pending = value(r'u_regs\.rd_req_toggle.*') ^ value(r'u_metric\.rd_ack_toggle.*') ^ value(r'u_tracker\.rd_ack_toggle.*')
    test_mode = port('test_mode')
    core_reset_n = (test_mode & port('core_rst_n')) | (~test_mode & value(r'u_core_reset\.sync.*'))
    core_in_reset = ~core_reset_n & MASK
    accepted = value(r'u_regs\.axil_arready.*') & port('axil_arvalid')
    register_space = ~port('axil_araddr[13]') & ~port('axil_araddr[12]')
    aborted = (state_0 | state_1) & core_in_reset
    answered = state_1 & ~state_0 & ~pending
    return accepted & register_space & ~aborted & ~answered & MASK


def main():
    parser = argparse.ArgumentParser(description="Finds the nets that metal fix 1 reads and gates, by simulating "
                                     "the netlist on random words; exits 0 only if both cones are found.")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    netlist = Netlist(args.netlist, args.liberty)
    simulation = Simulation(netlist, args.seed)
    lines = []

    # READ MULTIPLEXER OF THE ID WORD
    data_8 = netlist.pin(netlist.register(r'u_regs\.axil_rdata\[8\].*'), 'D')
    read_cone = netlist.cone(data_8)
    simulation.value(data_8)
    load = word_load(netlist, simulation)
    if bin(load).count('1') < 32:
        sys.exit("MF1 too few random patterns load the register word")
    loads = copies(simulation, read_cone, load)
    if not loads:
        sys.exit("MF1 no net of the axil_rdata[8] cone is the register-word load")
    lines += [f"word_load {net} {polarity}" for net, polarity in loads]
    for bits in ((11, 10, 9, 8), (7, 6), (3, 2)):
        target = 0
        for bit in bits:
            target |= simulation.value(f"axil_araddr[{bit}]")
        found = copies(simulation, read_cone, target)
        found = [(net, polarity) for net, polarity in found if not net.startswith('axil_araddr')]
        if not found:
            sys.exit(f"MF1 no net of the axil_rdata[8] cone decodes address bits {bits}")
        lines += [f"address_{'_'.join(map(str, bits))} {net} {polarity}" for net, polarity in found]

    # CARRY INTO THE DROP COUNT
    # The count only increments, so its lowest bit's next value is the bit
    # XOR the carry-in. The fix gates one input pin of a cell that feeds the
    # count alone, on a net that pred_ready does not reach, so that revision
    # B's port path keeps its arcs. Gating that pin must gate the carry of
    # every bit and change nothing else.
    count = [netlist.register(rf'u_tracker\.drop_count\[{bit}\].*') for bit in range(16)]
    count_q = [netlist.pin(cell, 'Q') for cell in count]
    count_d = [netlist.pin(cell, 'D') for cell in count]

    # The count's upper bits see a carry only when the bits below are all
    # ones, so the count is drawn mostly high.
    simulation.mostly_high = set(count_q)
    simulation.values = {}
    carry = simulation.value(count_d[0]) ^ simulation.value(count_q[0])
    ready_cone = set()
    for d in count_d:
        ready_cone |= netlist.cone(d)
    port_side = {net for net in ready_cone if 'pred_ready' in netlist.cone(net)} if 'pred_ready' in ready_cone else set()
    gate = simulation.random.getrandbits(WIDTH)
    expected = []
    running = MASK
    for q in count_q:
        expected.append(simulation.value(q) ^ (carry & gate & running))
        running &= simulation.value(q)
    if bin(carry & gate & running).count('1') < 32:
        sys.exit("MF1 too few random patterns carry through the whole count")
    candidates = []
    for net in sorted(ready_cone - port_side):
        original = simulation.value(net)
        for cell, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            if is_storage(master) or master not in netlist.functions:
                continue
            if not any(pins.get(output) in ready_cone for output in netlist.outputs[master]):
                continue
            if not all(netlist.registers_after(pins[output]) <= set(count)
                       for output in netlist.outputs[master] if pins.get(output)):
                continue
            for form, forced in (('and', original & gate), ('or', original | (gate ^ MASK))):
                simulation.reset()
                simulation.forced = {(cell, pin): forced}
                if all(simulation.value(d) == want for d, want in zip(count_d, expected)):
                    candidates.append((cell, pin, form))
                simulation.forced = {}
            simulation.reset()
    if not candidates:
        sys.exit("MF1 no net on the tracker side gates the drop count's carry alone")
    lines += [f"carry {cell} {pin} {form}" for cell, pin, form in candidates]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
