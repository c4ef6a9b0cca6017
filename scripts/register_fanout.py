#!/usr/bin/env python3
"""Registers that a net reaches through gates, in a flat structural Verilog netlist.

Traces forward from each named net through every cell that is not a register or a macro, and
prints the cells that load the net directly and the registers (and macros) whose data or control
inputs the trace reaches; a scan data input (SCD) ends the trace without counting. Used to list the
registers whose logic reads a renamed register in an ECO's [frozen] exceptions. Exits 1 if a named
net has no load in the netlist.

    scripts/register_fanout.py NETLIST.v NET [NET ...]   (escaped names as the netlist writes them)
"""
import collections
import re
import sys

if len(sys.argv) < 3:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
cells = re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "RM_IHPSG13")
loads = collections.defaultdict(list)
outputs = collections.defaultdict(list)
for master, name, body in cells:
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        net = net.strip()
        if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
            outputs[name].append(net)
        else:
            loads[net].append((name, master, pin))

for net in sys.argv[2:]:
    if not loads[net]:
        sys.exit(f"register_fanout: net {net} has no load in {sys.argv[1]}")
direct = sorted({cell for net in sys.argv[2:] for cell, _, _ in loads[net]})
registers, seen, pending = set(), set(), list(sys.argv[2:])
while pending:
    for cell, master, pin in loads[pending.pop()]:
        if master.startswith(SEQUENTIAL):
            if pin != "SCD":
                registers.add(cell)
        elif cell not in seen:
            seen.add(cell)
            pending.extend(outputs[cell])
print(f"direct loads {len(direct)}: {' '.join(direct)}")
print(f"registers {len(registers)}")
for register in sorted(registers):
    print(register)
