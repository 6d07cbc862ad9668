import os
import sys

from pyosys import libyosys as ys

# Runs inside yosys (yosys -y). SOURCES lists the miter's files, MODEL names
# the cycle model to write, and ASSERTIONS=ports keeps the port assertions
# alone, without the cuts.
SOURCES = os.environ["SOURCES"].split()
MODEL = os.environ["MODEL"]
PORTS_ONLY = os.environ.get("ASSERTIONS", "all") == "ports"
TOP = "lane_equivalence"


def fail(message):
    print(f"FAIL model: {message}")
    sys.exit(1)


def bit_name(bit):
    if not bit.is_wire():
        return "constant"
    return f"{bit.wire.name.str()}[{bit.offset}]"


def signal(bit):
    if not bit.is_wire():
        fail("a clock, enable or reset is a constant")
    return ys.SigSpec(bit.wire, bit.offset, 1)


def single_bit(sig, what):
    bits = sig.to_sigbit_vector()
    if len(bits) != 1:
        fail(f"{what} is {len(bits)} bits wide")
    return bits[0]


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def param(cell, name):
    return cell.getParam(ys.IdString("\\" + name))


# READ AND FLATTEN
design = ys.Design()
ys.run_pass(f"read_slang {' '.join(SOURCES)} --top {TOP}", design)
ys.run_pass(f"hierarchy -check -top {TOP}", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean -purge", design)
ys.run_pass("memory_map", design)
ys.run_pass("opt -fast", design)
module = design.top_module()

clock = single_bit(ys.SigSpec(module.wire(ys.IdString("\\clk"))), "clk")
reset = single_bit(ys.SigSpec(module.wire(ys.IdString("\\rst_n"))), "rst_n")

# LATCH-BASED CLOCK GATES
gate_outputs = {}
latch_outputs = {}
for cell in module.cells_.values():
    kind = cell.type.str()
    if kind == "$and" and port(cell, "Y").size() == 1:
        gate_outputs[bit_name(single_bit(port(cell, "Y"), "gate output"))] = cell
    elif kind == "$dlatch":
        latch_outputs[bit_name(single_bit(port(cell, "Q"), "latch output"))] = cell
    elif kind in ("$adlatch", "$dlatchsr", "$sr", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dffe", "$sdff", "$sdffe"):
        fail(f"storage cell {cell.name.str()} of type {kind} is not modelled")


def gate_enable(gated_clock):
    """Latch input of the gate that drives gated_clock as clk AND a latch open while clk is low."""
    gate = gate_outputs.get(bit_name(gated_clock))
    if gate is None:
        return None
    inputs = [single_bit(port(gate, "A"), "gate input"), single_bit(port(gate, "B"), "gate input")]
    for clock_input, latch_input in (inputs, inputs[::-1]):
        latch = latch_outputs.get(bit_name(latch_input))
        if bit_name(clock_input) != bit_name(clock) or latch is None:
            continue
        transparent_low = param(latch, "EN_POLARITY").as_int() == 0
        if transparent_low and bit_name(single_bit(port(latch, "EN"), "latch enable")) == bit_name(clock):
            return single_bit(port(latch, "D"), "latch input")
    return None


# GATED FLOPS TO ENABLED FLOPS, ASYNCHRONOUS TO SYNCHRONOUS RESET
# The latch holds its input from the clock's low phase, so a flop behind the
# gate loads on exactly the clk edges after which the latch input was high:
# it becomes a flop on clk with that enable. Every reset is rst_n, active low,
# to a constant, so it is modelled as a synchronous reset that wins over the
# enable. The state sequence is then the same, and only the ports during a
# reset differ, where both lanes drive their reset values.
gated = 0
reset_flops = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind not in ("$dff", "$adff", "$adffe"):
        continue
    name = cell.name.str()
    flop_clock = single_bit(port(cell, "CLK"), f"clock of {name}")
    if param(cell, "CLK_POLARITY").as_int() != 1:
        fail(f"{name} is clocked on the falling edge")
    enable = None
    if bit_name(flop_clock) != bit_name(clock):
        enable = gate_enable(flop_clock)
        if enable is None:
            fail(f"{name} is clocked by {bit_name(flop_clock)}, which is neither clk nor a latch-based gate on clk")
        if kind == "$adffe":
            fail(f"{name} has an enable of its own behind a gate")
        gated += 1
    elif kind == "$adffe":
        if param(cell, "EN_POLARITY").as_int() != 1:
            fail(f"{name} has an active-low enable")
        enable = single_bit(port(cell, "EN"), f"enable of {name}")
    if kind == "$dff":
        fail(f"{name} has no reset")
    if bit_name(single_bit(port(cell, "ARST"), f"reset of {name}")) != bit_name(reset):
        fail(f"{name} is reset by a net other than rst_n")
    if param(cell, "ARST_POLARITY").as_int() != 0:
        fail(f"{name} has an active-high reset")
    data = port(cell, "D")
    state = port(cell, "Q")
    value = param(cell, "ARST_VALUE")
    module.remove(cell)
    if enable is None:
        module.addSdff(ys.IdString(name), signal(clock), signal(reset), data, state, value, True, False)
    else:
        module.addSdffe(ys.IdString(name), signal(clock), signal(enable), signal(reset), data, state, value,
                        True, True, False)
    reset_flops += 1

ys.run_pass("opt_clean -purge", design)
for cell in module.cells_.values():
    if cell.type.str() == "$dlatch":
        fail(f"latch {cell.name.str()} still drives logic after the gates were replaced")
print(f"MODEL {gated} gated flop cells made enabled, {reset_flops} reset flop cells made synchronous")

# ALIASES AND NAMES
aliases = {}


def find(key):
    while aliases.get(key, key) != key:
        key = aliases[key]
    return key


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        if a.is_wire() and b.is_wire():
            first, second = find(bit_name(a)), find(bit_name(b))
            if first != second:
                aliases[first] = second

named = {}
for wire in module.wires_.values():
    for offset in range(wire.width):
        named.setdefault(find(f"{wire.name.str()}[{offset}]"), []).append((wire.name.str(), offset))

flop_bits = set()
for cell in module.cells_.values():
    if cell.type.str() in ("$sdff", "$sdffe"):
        flop_bits.update(find(bit_name(bit)) for bit in port(cell, "Q").to_sigbit_vector())


def partner(bit):
    """The bit of the reference register that has the name and offset of a revised register bit."""
    for name, offset in named.get(find(bit_name(bit)), []):
        if not name.startswith("\\u_revised."):
            continue
        reference = module.wire(ys.IdString("\\u_reference." + name[len("\\u_revised."):]))
        if reference is None or reference.width <= offset:
            continue
        reference_bit = find(f"{reference.name.str()}[{offset}]")
        if reference_bit in flop_bits and reference_bit != find(bit_name(bit)):
            return ys.SigSpec(reference, offset, 1)
    return None


# CUTS
# A cut drives the readers of a revised signal with the reference signal that
# the invariant makes equal to it, and asserts the revised signal's own value
# equal to the reference in every step. In a step where that assertion holds
# the cut changes nothing, so the proof stays sound, and the solver then meets
# the same multiplier and adder terms in both lanes.
def cut(pairs, label):
    targets = {find(bit_name(single_bit(revised, label))): index for index, (revised, _) in enumerate(pairs)}
    own = module.addWire(ys.IdString(f"\\{label}$own"), len(pairs))
    driven = set()
    for cell in list(module.cells_.values()):
        for port_name, sig in list(cell.connections_.items()):
            if not cell.output(port_name):
                continue
            bits = sig.to_sigbit_vector()
            hits = [targets.get(find(bit_name(bit))) if bit.is_wire() else None for bit in bits]
            if all(index is None for index in hits):
                continue
            rewired = ys.SigSpec()
            for bit, index in zip(bits, hits):
                rewired.append(ys.SigSpec(bit.wire, bit.offset, 1) if index is None else ys.SigSpec(own, index, 1))
                if index is not None:
                    driven.add(index)
            cell.setPort(port_name, rewired)
    if len(driven) != len(pairs):
        fail(f"{label}: {len(pairs) - len(driven)} of {len(pairs)} bits have no driving cell")
    revised_sig = ys.SigSpec()
    reference_sig = ys.SigSpec()
    for revised, reference in pairs:
        revised_sig.append(revised)
        reference_sig.append(reference)
    module.connect(revised_sig, reference_sig)
    equal = module.addWire(ys.IdString(f"\\{label}$equal"), 1)
    module.addEq(ys.IdString(f"\\{label}$compare"), ys.SigSpec(own), reference_sig, ys.SigSpec(equal))
    module.addAssert(ys.IdString(f"\\{label}"), ys.SigSpec(equal), ys.SigSpec(ys.Const(1, 1)))


if PORTS_ONLY:
    for cell in list(module.cells_.values()):
        if cell.type.str() == "$check" and not cell.name.str().startswith("\\port_"):
            module.remove(cell)
    print("MODEL port assertions only, no cuts")
else:
    # Every register of the revised lane whose name the reference lane also has
    register_pairs = []
    for cell in module.cells_.values():
        if cell.type.str() not in ("$sdff", "$sdffe"):
            continue
        for bit in port(cell, "Q").to_sigbit_vector():
            reference = partner(bit)
            if reference is not None:
                register_pairs.append((ys.SigSpec(bit.wire, bit.offset, 1), reference))
    cut(register_pairs, "equal_registers")

    # Taps as the miter names them
    tap_revised = module.wire(ys.IdString("\\tap_revised"))
    tap_reference = module.wire(ys.IdString("\\tap_reference"))
    if tap_revised is None or tap_reference is None or tap_revised.width != tap_reference.width:
        fail("the miter names no taps")
    cut([(ys.SigSpec(tap_revised, offset, 1), ys.SigSpec(tap_reference, offset, 1))
         for offset in range(tap_revised.width)], "equal_taps")
    print(f"MODEL cuts on {len(register_pairs)} register bits of equal name and {tap_revised.width} tap bits")

ys.run_pass("opt -fast", design)

# START IN RESET
# One cycle with the reset asserted, kept as the initial state of every flop.
ys.run_pass("chformal -lower", design)
ys.run_pass("sim -clock clk -resetn rst_n -rstlen 1 -n 1 -w", design)
ys.run_pass(f"write_rtlil {MODEL}", design)
