# ============================================================================
# stream_gds.py
# GDS of a level: DEF wiring merged with cell layouts
# ============================================================================

import re
import sys

import klayout.db as db

settings   = {name: globals().get(name, "") for name in ("design_def", "out", "lyt", "lefs", "gds", "empty")}
lef_files  = settings["lefs"].split()
gds_files  = settings["gds"].split()
empty_ok   = re.compile(settings["empty"]) if settings["empty"] else None

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
technology = db.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions have no layer in the map, and would land
# on a free layer number
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(settings["design_def"], options)
top = layout.top_cell()
top_name = top.name

# Macros of the LEFs become cells, which are emptied here and filled from
# the GDS files. Via cells and the top keep what the DEF gave them.
masters = set()
for lef in lef_files:
    with open(lef) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))

used = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
        used.add(cell.name)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# A later file overwrites a cell of the same name. A hardened block's GDS
# brings the kit's cells again, unchanged.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files:
    layout.read(gds, merge)

# Kit cells that the design does not use came in as top cells of their own
for cell in layout.top_cells():
    if cell.name != top_name:
        layout.prune_cell(cell.cell_index(), -1)
top = layout.cell(top_name)
used = {name for name in used if layout.cell(name) is not None}

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and not (empty_ok and empty_ok.fullmatch(name)):
        missing.append(name)
if missing:
    print("no layout for: " + " ".join(missing), file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Block pins on their metal
# ----------------------------------------------------------------------------
# The DEF reader draws a block pin on the pin datatype alone. The same shape
# goes on the drawing datatype too, so that a wire of the level above that
# ends on the pin meets metal.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 251 or info.layer < 19 or info.layer > 90:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.each_shape(index):
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(metal).insert(shape)
            copied += 1

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
layout.write(settings["out"])
empty = sorted(name for name in used if layout.cell(name).is_empty())
print(f"streamed {settings['out']}: top {top.name}, {len(used)} masters, "
      f"{copied} pin shapes on metal, empty: {' '.join(empty) or 'none'}")
