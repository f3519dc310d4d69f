# GDS of a routed level: its DEF with the cells' and macros' own layouts
import sys

import pya as db


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


names = globals()
lefs = names["lefs"].split()
layouts = names["layouts"].split()
abstracts = names.get("abstracts", "").split()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = names["map"]
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = layouts
lefdef.produce_lef_pins = False
lefdef.produce_cell_outlines = False

layout = db.Layout()
layout.read(names["def"], options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Every placed master must come from a layout file, or be a block whose
# layout is merged one level up
library = db.Layout()
for path in layouts:
    library.read(path)
drawn = {cell.name for cell in library.each_cell()}
masters = {layout.cell(index).name for index in top.each_child_cell()}
masters = {name for name in masters if not name.startswith("VIA_")}
missing = sorted(masters - drawn - set(abstracts))
if missing:
    fail(f"no layout for {len(missing)} masters: {missing[:10]}")

# No time stamps, so the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(names["out"], save)
print(f"{names['out']}: top {top.name}, {len(masters)} masters, dbu {layout.dbu}")
