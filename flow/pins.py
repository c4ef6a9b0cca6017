# Pins by interface and edge, run as openroad -python flow/pins.py
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from interfaces import EDGES, LAYER, bit_order, interface_of

build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_floorplan.odb")
block = design.getBlock()
to_dbu = block.getDbUnitsPerMicron()
layers = design.getDb().getTech()
die, core = block.getDieArea(), block.getCoreArea()
pitch_x = int(round(float(os.environ["TRACK_PITCH_X_UM"]) * to_dbu))
pitch_y = int(round(float(os.environ["TRACK_PITCH_Y_UM"]) * to_dbu))

signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
groups = {edge: [] for edge in EDGES}
for bterm in signals:
    if bterm.getName() == "core_clk":
        continue
    edge, rank = interface_of(bterm.getName())
    if edge is None:
        raise SystemExit(f"pins: {bterm.getName()} belongs to no interface")
    groups[edge].append((rank, bit_order(bterm.getName()), bterm))

# Macro rows, found by query. The band lies between the rows of wide SRAMs; the event buffers
# stand inside it at its east end and do not bound it.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
widest = max(inst.getMaster().getWidth() for inst in macros)
row_macros = [inst for inst in macros if inst.getMaster().getWidth() == widest]
middle_y = (core.yMin() + core.yMax()) // 2
south_tops = [inst.getBBox().yMax() for inst in row_macros if inst.getBBox().yMax() < middle_y]
north_bottoms = [inst.getBBox().yMin() for inst in row_macros if inst.getBBox().yMin() > middle_y]
band = (max(south_tops), min(north_bottoms))
rows_east = max(inst.getBBox().xMax() for inst in macros)
halo = int(round(float(os.environ["MACRO_HALO_UM"]) * to_dbu))


def make_pin(bterm, layer_name, x, y, vertical):
    layer = layers.findLayer(layer_name)
    half = layer.getWidth() // 2
    depth = int(round(1.0 * to_dbu))
    pin = odb.dbBPin_create(bterm)
    if vertical:
        top = y == die.yMax()
        box = (x - half, y - depth if top else y, x + half, y if top else y + depth)
    else:
        right = x == die.xMax()
        box = (x - depth if right else x, y - half, x if right else x + depth, y + half)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def spread(pins, low, high, pitch):
    step = max(pitch, ((high - low) // (len(pins) + 1)) // pitch * pitch)
    first = (low + (high - low - step * (len(pins) - 1)) // 2) // pitch * pitch
    return [first + index * step for index in range(len(pins))]


# West and east pins along the middle band, in interface order from south to north
for edge in ("west", "east"):
    pins = [bterm for *_, bterm in sorted(groups[edge], key=lambda item: item[:2])]
    x = die.xMin() if edge == "west" else die.xMax()
    for bterm, y in zip(pins, spread(pins, band[0], band[1], pitch_y)):
        make_pin(bterm, LAYER[edge], x, y, vertical=False)

# North-east corner: AXI, TAP, scan, clocks and resets east of the macro rows
pins = [bterm for *_, bterm in sorted(groups["north"], key=lambda item: item[:2])]
for bterm, x in zip(pins, spread(pins, rows_east + halo, core.xMax(), pitch_x)):
    make_pin(bterm, LAYER["north"], x, die.yMax(), vertical=True)

# core_clk above the gap between the traceback and pore-model columns, near the middle of the band
north_row = sorted((inst for inst in macros if inst.getBBox().yMax() == max(i.getBBox().yMax() for i in macros)),
                   key=lambda inst: inst.getBBox().xMin())
gap_centre = (north_row[1].getBBox().xMax() + north_row[2].getBBox().xMin()) // 2
make_pin(block.findBTerm("core_clk"), LAYER["north"], gap_centre // pitch_x * pitch_x, die.yMax(), vertical=True)

for edge in EDGES:
    print(f"{edge:5} {len(groups[edge]) + (edge == 'north')} pins on {LAYER[edge]}")
design.writeDb(f"{build}/2_floorplan.odb")
