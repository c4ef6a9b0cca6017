#!/usr/bin/env python3
"""Clock tree table for the integration notes, from the final stage's reports/clocks_CORNER.txt files."""
import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "axi_clk", "jtag_tck")


def read_clocks(path):
    clocks = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("clock "):
            match = re.match(r"clock (\S+) registers (\d+) min (\S+) mean (\S+) max (\S+) macros (\d+) min (\S+) max (\S+) reference", line)
            if not match:
                sys.exit(f"clock_table: unreadable line in {path}: {line}")
            name, registers, low, mean, high, macros, macro_low, macro_high = match.groups()
            clocks[name] = (int(registers), float(low), float(mean), float(high), int(macros), macro_low, macro_high)
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing:
        sys.exit(f"clock_table: {path} has no line for {', '.join(missing)}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("fast")
    args = parser.parse_args()
    for path in (args.slow, args.fast):
        if not Path(path).is_file():
            sys.exit(f"clock_table: {path} is missing")
    corners = {"slow": read_clocks(args.slow), "fast": read_clocks(args.fast)}

    header = ["clock", "registers", "insertion, slow (ns)", "skew, slow (ns)", "insertion, fast (ns)", "skew, fast (ns)", "SRAM clock pins, slow (ns)"]
    rows = []
    for clock in CLOCKS:
        row = [f"``{clock}``", f"{corners['slow'][clock][0]:,}"]
        for corner in ("slow", "fast"):
            registers, low, mean, high, *_ = corners[corner][clock]
            row += [f"{mean:.3f}", f"{high - low:.3f}"]
        macros, macro_low, macro_high = corners["slow"][clock][4:]
        row.append(f"{float(macro_low):.3f} to {float(macro_high):.3f}" if macros else "none")
        rows.append(row)
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
