# Holds a placed database and the flow settings to the floorplan and scan targets.
# Run as openroad -python scripts/check_floorplan.py [--rotate INSTANCE | --move INSTANCE] DATABASE
import argparse
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech

root = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(root / "flow"))
from interfaces import EDGES, LAYER, interface_of, plain

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--rotate", metavar="WRAPPER", help="turn this macro by 180 degrees before checking")
parser.add_argument("--move", metavar="WRAPPER", help="move this macro 100 um west before checking")
parser.add_argument("--widen", action="store_true", help="widen the die and core by one site before checking")
arguments = parser.parse_args()

settings = {}
for line in (root / "flow/settings.mk").read_text().splitlines():
    if match := re.match(r"^([A-Z_]+)\s*\??=\s*(.*)$", line):
        settings[match[1]] = match[2].strip()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
to_dbu = block.getDbUnitsPerMicron()
um = lambda value: value / to_dbu
die, core = block.getDieArea(), block.getCoreArea()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def wrapper(inst):
    return inst.getName().split(".")[0].split("/")[0]


macros = {wrapper(inst): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
if arguments.rotate or arguments.move:
    inst = macros[arguments.rotate or arguments.move]
    inst.setPlacementStatus("PLACED")
    if arguments.rotate:
        inst.setOrient("R180")
    else:
        x, y = inst.getLocation()
        inst.setLocation(x - int(100 * to_dbu), y)
    inst.setPlacementStatus("FIRM")

if arguments.widen:
    site_width = block.getRows()[0].getSite().getWidth()
    die.set_xhi(die.xMax() + site_width)
    core.set_xhi(core.xMax() + site_width)

# Outline frozen at RTL freeze
core_width, core_height = float(settings["CORE_WIDTH_UM"]), float(settings["CORE_HEIGHT_UM"])
if abs(um(core.dx()) - core_width) > 1e-3 or abs(um(core.dy()) - core_height) > 1e-3:
    fail(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um differs from the frozen {core_width:.2f} x {core_height:.2f} um")
print(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, {um(die.dx()) * um(die.dy()):.0f} um2")

# Utilization: cells and macros over the core
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
area = lambda inst: um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros.values())
core_area = um(core.dx()) * um(core.dy())
utilization = (cell_area + macro_area) / core_area
print(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, aspect {core.dx() / core.dy():.2f}")
print(f"utilization {100 * utilization:.1f}% ({len(cells)} cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
if abs(core.dx() / core.dy() - float(settings["ASPECT_RATIO"])) > 0.02:
    fail("outline is not at the planned aspect ratio")

# Macros: all present, inside the core, apart, and in their rows and orientations
expected = [f"u_{unit}{index}" for unit in ("cs", "tb", "pm") for index in range(4)] + ["u_ev0", "u_ev1"]
for name in expected:
    if name not in macros:
        fail(f"no macro under {name}")
halo = int(float(settings["MACRO_HALO_UM"]) * to_dbu)
middle = (core.yMin() + core.yMax()) // 2
boxes = {name: inst.getBBox() for name, inst in macros.items()}
for name, inst in sorted(macros.items()):
    box = boxes[name]
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        fail(f"{name} lies outside the core")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{name} is not fixed ({inst.getPlacementStatus()})")
    if name.startswith("u_ev"):
        designed = "R0"
    else:
        designed = "MX" if (box.yMin() + box.yMax()) // 2 < middle else "R0"
    if inst.getOrient() != designed:
        fail(f"{name} is {inst.getOrient()}, designed {designed}")
names = sorted(macros)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        one, two = boxes[first], boxes[second]
        if one.xMin() < two.xMax() and two.xMin() < one.xMax() and one.yMin() < two.yMax() and two.yMin() < one.yMax():
            fail(f"{first} overlaps {second}")

# Data-flow order of the columns and rows against the edges
if all(name in boxes for name in expected):
    for index in range(4):
        if not boxes[f"u_cs{index}"].xMax() < boxes[f"u_tb{index}"].xMin() < boxes[f"u_tb{index}"].xMax() < boxes[f"u_pm{index}"].xMin():
            fail(f"column order cs, tb, pm is broken in row {index}")
    for unit in ("cs", "tb", "pm"):
        stack = [boxes[f"u_{unit}{index}"].yMin() for index in (2, 0, 1, 3)]
        if stack != sorted(stack) or boxes[f"u_{unit}2"].yMin() != core.yMin() or boxes[f"u_{unit}3"].yMax() > core.yMax():
            fail(f"the {unit} column is not stacked south outer, inner, inner, north outer")
    if max(box.xMax() for box in boxes.values()) >= core.xMax():
        fail("macro rows reach the east edge")

    # Routing gaps: west of the channel-state column and between columns, as designed
    slack = int(1 * to_dbu)
    west_gap = int(float(settings["WEST_GAP_UM"]) * to_dbu)
    column_gap = int(float(settings["COLUMN_GAP_UM"]) * to_dbu)
    for index in range(4):
        if boxes[f"u_cs{index}"].xMin() - core.xMin() < west_gap - slack:
            fail(f"west gap in row {index} is narrower than {settings['WEST_GAP_UM']} um")
        for west, east in (("cs", "tb"), ("tb", "pm")):
            width = boxes[f"u_{east}{index}"].xMin() - boxes[f"u_{west}{index}"].xMax()
            if width < column_gap - slack:
                fail(f"gap between u_{west}{index} and u_{east}{index} is {um(width):.1f} um, designed {settings['COLUMN_GAP_UM']}")

# Keep-outs: no cell inside a macro's halo
intruders = 0
for inst in cells:
    box = inst.getBBox()
    for macro in boxes.values():
        if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
            intruders += 1
            break
if intruders:
    fail(f"{intruders} cells inside a macro halo of {um(halo):.1f} um")

# Pins on the sides of their interfaces
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    edge, _ = interface_of(bterm.getName())
    pins = bterm.getBPins()
    if not pins:
        misplaced.append(f"{plain(bterm.getName())} (unplaced)")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            side = {box.xMin() == die.xMin(): "west", box.xMax() == die.xMax(): "east",
                    box.yMax() == die.yMax(): "north", box.yMin() == die.yMin(): "south"}.get(True)
            if side != edge or box.getTechLayer().getName() != LAYER[edge]:
                misplaced.append(f"{plain(bterm.getName())} ({side}, {box.getTechLayer().getName()})")
if misplaced:
    fail(f"{len(misplaced)} pins off their interface's edge, e.g. {', '.join(misplaced[:4])}")

# Supply taps: three on the north edge and three on the south edge for each rail, on TopMetal1
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    sides = {"north": 0, "south": 0}
    for pin in bterm.getBPins() if bterm else []:
        for box in pin.getBoxes():
            if box.getTechLayer().getName() != "TopMetal1":
                fail(f"{name} has a pin on {box.getTechLayer().getName()}")
            if box.yMax() >= core.yMax() - 20 * to_dbu:
                sides["north"] += 1
            elif box.yMin() <= core.yMin() + 20 * to_dbu:
                sides["south"] += 1
    taps = int(settings["SUPPLY_TAPS_PER_EDGE"])
    if sides != {"north": taps, "south": taps}:
        fail(f"{name} has taps {sides}, designed {taps} on each of north and south")

# Routing layers in the flow settings
signal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
if settings["MIN_ROUTING_LAYER"] not in signal_layers or settings["MAX_ROUTING_LAYER"] not in signal_layers:
    fail(f"signal routing {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} leaves Metal1 to Metal5")
if set(settings["SUPPLY_LAYERS"].split()) - {"Metal5", "TopMetal1"}:
    fail(f"supply layers {settings['SUPPLY_LAYERS']} go beyond Metal5 and TopMetal1")

# Scan: every flop is a scan flop
plain_flops = [inst.getName() for inst in cells if re.match(r"sg13g2_df", inst.getMaster().getName())]
scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
print(f"scan flops {len(scan_flops)}, plain flops {len(plain_flops)}")
if plain_flops:
    fail(f"{len(plain_flops)} flops are not scan flops, e.g. {plain(plain_flops[0])}")

print(f"floorplan check: {len(failures)} failures" if failures else "floorplan check: pass", flush=True)
os._exit(1 if failures else 0)
