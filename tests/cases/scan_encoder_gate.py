#!/usr/bin/env python3
# Invert the test enable at the encoder gate's SE pin in a copy of a slice netlist (slice mutant 9)

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the gate's instance and the net on its SE pin
pattern = re.compile(r"(ICGx1_ASAP7_75t_\w+ \\u_encoder_gate\.u_icg\s+\([^;]*?\.SE\()([^)]+)(\))", re.S)
match = pattern.search(text)
if not match:
    sys.exit("scan_encoder_gate: no SE pin of u_encoder_gate.u_icg in " + source)
net = match.group(2).strip()

# Put an inverter between that net and the pin
inverter = f" INVx1_ASAP7_75t_R mutant_se_inverter (.A({net}),\n    .Y(mutant_se));\n"
edited = text[:match.start()] + inverter + match.group(1) + "mutant_se" + match.group(3) + text[match.end():]
edited, declared = re.subn(r"(\n\s*wire )", r"\n wire mutant_se;\1", edited, count=1)
if declared != 1:
    sys.exit("scan_encoder_gate: no wire declaration to add mutant_se beside")
open(target, "w").write(edited)
print(f"scan_encoder_gate: SE of u_encoder_gate.u_icg now takes the inverse of {net}")
