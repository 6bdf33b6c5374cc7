# Streams a routed DEF into GDS with the kit's cell layouts, for KLayout:
#   klayout -zz -rd design=NAME -rd def_file=FILE -rd lefs="LEF ..." -rd cells="GDS ..." \
#       -rd tech=LYT -rd out=FILE -r stream_gds.py
import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF files by full path, since the technology looks for them beside the DEF
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The DEF's fill comes in a cell of its own: its shapes go into the design's cell
fill_cell = layout.cell(f"{design}_DEF_FILL")
if fill_cell is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    layout.delete_cell(fill_cell.cell_index())

# The cells from LEF are outlines and pins: empty them and read the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# Only the design's tree goes out
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1

# Port shapes need their drawing layer too, or the top's wires stop at a pin
# purpose that the decks don't connect.
pin_datatype = 2
streamed_top = streamed.cell(design)
copied = 0
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = streamed.layer(info.layer, 0)
    pins = pya.Region(streamed_top.shapes(index))
    missing = pins - pya.Region(streamed_top.shapes(drawing))
    if not missing.is_empty():
        streamed_top.shapes(drawing).insert(missing)
        copied += missing.count()
print(f"stream_gds: {copied} pin shapes copied to their drawing layers")

# No time stamps, so that one layout always streams to the same bytes and a
# signed-off GDS is still recognized after a rebuild
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(out, save_options)
sys.exit(1 if errors else 0)
