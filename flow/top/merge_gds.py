# Streams the routed top DEF into GDS and merges the kit's cells, the SRAM and the hardened tile:
#   klayout -zz -rd design=NAME -rd def_file=FILE -rd lefs="LEF ..." -rd cells="GDS ..." -rd block=GDS \
#       -rd tech=LYT -rd out=FILE -r merge_gds.py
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

# Cells from LEF are outlines and pins: empty them
from_lef = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        from_lef.append(cell.name)

# The tile
# Its via cells are renamed first, because the top's own vias can share their names but not their shapes.
# Its standard cells come from the same kit views, so they fill the top's empty cells of the same name.
tile = pya.Layout()
tile.read(block)
prefix = os.path.splitext(os.path.basename(block))[0]
for cell in tile.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{prefix}_{cell.name}"
renamed = f"{out}.{prefix}.gds"
tile.write(renamed)
layout.read(renamed)
os.remove(renamed)

# Kit cells and SRAMs into the cells still empty
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or not target.is_empty() or target.cell_index() == top.cell_index():
            continue
        target.copy_tree(source)

# Only the design's tree goes out
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

errors = 0
for name in from_lef:
    cell = streamed.cell(name)
    if cell is not None and cell.is_empty():
        print(f"merge_gds: cell {name} has no layout")
        errors += 1

# Port shapes need their drawing layer too, or the chip's wires stop at a pin purpose that the decks
# don't connect.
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
print(f"merge_gds: {copied} pin shapes copied to their drawing layers")

# No time stamps, so that one layout always streams to the same bytes and a
# signed-off GDS is still recognized after a rebuild
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(out, save_options)
sys.exit(1 if errors else 0)
