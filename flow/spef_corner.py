#!/usr/bin/env python3
"""Write a copy of a SPEF with every capacitance scaled, for one corner of the extraction."""
import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--scale", type=float, required=True)
arguments = parser.parse_args()

scaled = 0
section = None
with open(arguments.spef) as source, open(arguments.output, "w") as output:
    for line in source:
        fields = line.split()
        if line.startswith("*D_NET"):
            if len(fields) != 3:
                sys.exit(f"spef_corner: cannot read {line.strip()}")
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * arguments.scale:.6g}\n"
            section = None
        elif line.startswith("*"):
            section = fields[0] if fields else None
        elif section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                sys.exit(f"spef_corner: cannot read {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * arguments.scale:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        output.write(line)
if scaled == 0:
    sys.exit("spef_corner: no capacitance found")
print(f"spef_corner: {scaled} capacitances scaled by {arguments.scale}")
