#!/usr/bin/env python3
"""Writes a copy of a synthesized netlist with one cone of metal fix 1 broken."""
import re
import sys

# CASES
# constant_id_load: the ID read register loads a constant, so no net of its
# cone is the register-word load.
# held_count_bit: bit 5 of the drop count holds its value, so no single pin
# gates the carry of every bit.
CASES = {
    "constant_id_load": (r"u_regs\.axil_rdata\[8\]", lambda pins: "1'b0"),
    "held_count_bit": (r"u_tracker\.drop_count\[5\]", lambda pins: pins["Q"]),
}

case, source, target = sys.argv[1:4]
register, new_d = CASES[case]
text = open(source).read()
instance = re.search(r"\\" + register + r"\$\S*\s*\((.*?)\);", text, re.S)
if not instance:
    sys.exit(f"{case}: no register {register} in {source}")
body = instance.group(1)
pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
new_body = re.sub(r"\.D\(\s*[^()]*?\s*\)", lambda match: f".D({new_d(pins)} )", body, count=1)
if new_body == body:
    sys.exit(f"{case}: the D pin of {register} was not rewired")
open(target, "w").write(text[:instance.start(1)] + new_body + text[instance.end(1):])
