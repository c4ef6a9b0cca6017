# Outline, macro rows and keep-outs, run as openroad -python flow/floorplan.py
import math
import os

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
setting = lambda name: float(os.environ[name])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_netlist.odb")
block = design.getBlock()
database = design.getDb()
to_dbu = block.getDbUnitsPerMicron()
um = lambda value: value / to_dbu


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


def find_master(name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    return None


# Cell area with every flop already swapped for its scan twin
cell_area = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master_area(master)
        macros.append(inst)
        continue
    area = master_area(master)
    if master.getName().startswith("sg13g2_df"):
        twin = find_master(master.getName().replace("sg13g2_df", "sg13g2_sdf"))
        if twin:
            area = master_area(twin)
    cell_area += area

site = next(library.findSite("CoreSite") for library in database.getLibs() if library.findSite("CoreSite"))
site_width, row_height = um(site.getWidth()), um(site.getHeight())
core_width, core_height = setting("CORE_WIDTH_UM"), setting("CORE_HEIGHT_UM")
if abs(core_width / site_width - round(core_width / site_width)) > 1e-6 or \
        abs(core_height / row_height - round(core_height / row_height)) > 1e-6:
    raise SystemExit(f"core {core_width} x {core_height} um is off the site grid")
utilization = (cell_area + macro_area) / (core_width * core_height)
print(f"cell area after scan {cell_area:.0f} um2, macros {macro_area:.0f} um2")
print(f"core {core_width:.2f} x {core_height:.2f} um, {100 * utilization:.1f}% after scan")

margin_x = math.ceil(setting("CORE_MARGIN_UM") / site_width) * site_width
margin_y = math.ceil(setting("CORE_MARGIN_UM") / row_height) * row_height
die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
design.evalTclString(
    f"initialize_floorplan -die_area {{{' '.join(f'{v:.3f}' for v in die)}}}"
    f" -core_area {{{' '.join(f'{v:.3f}' for v in core)}}} -site CoreSite")

# Tracks on the cells' grid
pitch_x, pitch_y = setting("TRACK_PITCH_X_UM"), setting("TRACK_PITCH_Y_UM")
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch {pitch_x} -y_offset 0 -y_pitch {pitch_y}")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")


# Macros by the name of their wrapper
def wrapper(inst):
    return inst.getName().split(".")[0].split("/")[0]


by_wrapper = {wrapper(inst): inst for inst in macros}
expected = [f"u_{unit}{index}" for unit in ("cs", "tb", "pm") for index in range(4)] + ["u_ev0", "u_ev1"]
missing = [name for name in expected if name not in by_wrapper]
if missing:
    raise SystemExit(f"floorplan: no macro under {', '.join(missing)}")

snap_x = lambda value: math.floor(value / site_width + 1e-6) * site_width
snap_y_down = lambda value: margin_y + math.floor((value - margin_y) / row_height + 1e-6) * row_height
snap_y_up = lambda value: margin_y + math.ceil((value - margin_y) / row_height - 1e-6) * row_height


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(int(round(x * to_dbu)), int(round(y * to_dbu)))
    inst.setPlacementStatus("FIRM")


wide = by_wrapper["u_cs0"].getMaster()
wide_width, wide_height = um(wide.getWidth()), um(wide.getHeight())
gap = setting("COLUMN_GAP_UM")
channel = setting("PIN_CHANNEL_UM")

# Rows from south to north: outer and inner rows face away from the south edge (MX), then R0 in the north
south_outer = core[1]
south_inner = snap_y_up(south_outer + wide_height + channel)
north_outer = snap_y_down(core[3] - wide_height)
north_inner = snap_y_down(north_outer - channel - wide_height)
band_bottom, band_top = south_inner + wide_height, north_inner
if band_top - band_bottom < 2 * wide_height:
    raise SystemExit(f"floorplan: middle band of {band_top - band_bottom:.1f} um is too short")
rows = [(south_inner, "MX"), (north_inner, "R0"), (south_outer, "MX"), (north_outer, "R0")]

# Columns in data-flow order: channel state, traceback, pore model
column_x = []
west_gap = setting("WEST_GAP_UM")
x = snap_x(core[0] + west_gap)
for unit in ("cs", "tb", "pm"):
    column_x.append(x)
    for index, (y, orient) in enumerate(rows):
        place(by_wrapper[f"u_{unit}{index}"], x, y, orient)
    x = math.ceil((x + wide_width + gap) / site_width) * site_width
rows_east = column_x[-1] + wide_width
if rows_east > core[2] - 100:
    raise SystemExit(f"floorplan: macro rows end {core[2] - rows_east:.1f} um from the east edge")

# Event buffers one above the other at the east end of the middle band, east of the PE row and
# clear of the macro rows, so that the row's traffic to the loader does not have to cross them.
# They keep a strip along the east edge free for the DMA pins' wiring.
narrow = by_wrapper["u_ev0"].getMaster()
narrow_width, narrow_height = um(narrow.getWidth()), um(narrow.getHeight())
middle = (band_bottom + band_top) / 2
event_x = snap_x(core[2] - setting("EVENT_EAST_MARGIN_UM") - narrow_width)
if event_x < rows_east:
    raise SystemExit(f"floorplan: event buffers at x = {event_x:.1f} um overlap the macro columns")
event_gap = setting("MACRO_HALO_UM") * 4
place(by_wrapper["u_ev0"], event_x, snap_y_down(middle - event_gap / 2 - narrow_height), "R0")
place(by_wrapper["u_ev1"], event_x, snap_y_up(middle + event_gap / 2), "R0")

# Halos: rows are cut under every macro and its halo
halo = setting("MACRO_HALO_UM")
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Soft blockages over the column gaps and their mouths into the middle band
mouth = setting("GAP_MOUTH_UM")
gaps = [(core[0], column_x[0])] + [(left + wide_width, left + wide_width + gap) for left in column_x[:-1]]
for x0, x1 in gaps:
    if x1 - x0 < 1:
        continue
    for y0, y1 in ((core[1], band_bottom + mouth), (band_top - mouth, core[3])):
        blockage = odb.dbBlockage_create(block, *(int(round(v * to_dbu)) for v in (x0, y0, x1, y1)))
        blockage.setSoft()

# Hard blockages over the pin channels between the inner and outer rows. Metal2 and Metal4 are
# blocked over the inner row, so a cell in a channel reaches the band only through the column gaps.
# The placer does not know that and parked logic there whose nets then ran over the inner row
# (2,346 tracks of vertical overflow over the north pore-model column, all in cells of zero capacity).
# The channels carry only the outer row's pin wiring to the gaps.
channel_rows = [(south_outer + wide_height, south_inner), (north_inner + wide_height, north_outer)]
for x in column_x:
    for y0, y1 in channel_rows:
        odb.dbBlockage_create(block, *(int(round(v * to_dbu)) for v in (x, y0, x + wide_width, y1)))

for inst in sorted(macros, key=lambda inst: inst.getName()):
    box = inst.getBBox()
    print(f"{wrapper(inst):6} {inst.getOrient():3} ({um(box.xMin()):8.2f}, {um(box.yMin()):8.2f})")
print(f"middle band {band_bottom:.2f} to {band_top:.2f} um, rows end at x = {rows_east:.2f} um")

design.writeDb(f"{build}/2_2_floorplan.odb")
