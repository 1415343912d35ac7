import os
import re
import sys

import pya

definition, output, top_name, layer_map, lef_files, gds_files, allow_empty, wire_shapes = sys.argv[1:9]

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
# The technology's LEF paths count from the DEF's folder, so every LEF is given by its full path. A LEF
# that is not found leaves a hard block without its size, and a mirrored copy one block height too low.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(top_name)

# Cells keep only their LEF abstract after the DEF is read. Each is emptied and filled from the GDS
# files, a hard block's first, and the library's last, overwriting the copies the block brought.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# Every wire segment of the database is drawn again as a box, in microns from the flow's own listing.
# KLayout reads a DEF wire as one path whose ends take the first and last point's extension, while
# the database extends each segment on its own; where a wire turns back within its extension (a short
# last segment with extension 0), the path leaves out the stub that the database has.
gds_layer = {
    name: (int(number), int(datatype))
    for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", open(layer_map).read())
}
result_top = result.cell(top_name)
added = 0
with open(wire_shapes) as listing:
    for line in listing:
        layer, *corners = line.split()
        if layer not in gds_layer:
            print(f"stream: wire layer {layer} has no GDS layer")
            sys.exit(1)
        x0, y0, x1, y1 = (float(value) for value in corners)
        result_top.shapes(result.layer(*gds_layer[layer])).insert(pya.DBox(x0, y0, x1, y1))
        added += 1
print(f"stream: {added} wire segments of the database drawn")

errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(output)
print(f"stream: {output} written, {result.cells()} cells")
