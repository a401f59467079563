# Run as: klayout -b -r flow/merge_gds.py -rd top=NAME -rd def_file=FILE -rd lyt=FILE
#           -rd lefs="FILES" -rd cells="GDS FILES" -rd allow_empty=REGEX -rd out=FILE
# Streams a routed DEF to GDS and puts the cells' own layouts in place of
# their LEF views.
import os
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# READ THE DEF
# The technology file gives the layer map, but its LEF paths count from the
# DEF's folder, which loses every via without an error when the DEF lies
# elsewhere. The LEF files are therefore named here, with full paths.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells other than the top and the vias hold LEF shapes only.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cells.split():
    layout.read(name)

# COPY OF THE TOP'S TREE
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout, as allowed")
        else:
            print(f"merge_gds: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge_gds: {cell.name} is placed nowhere")
        errors += 1

# ROUTING PRESENT
# Signal routes run on M2 and up, so each of these via layers must hold cuts.
for name, layer, datatype in (("V1", 21, 0), ("V2", 25, 0), ("V3", 35, 0), ("V4", 45, 0)):
    index = merged.find_layer(layer, datatype)
    cuts = 0
    if index is not None:
        shapes = merged.top_cell().begin_shapes_rec(index)
        while not shapes.at_end():
            cuts += 1
            shapes.next()
    print(f"merge_gds: {name} cuts {cuts}")
    if cuts == 0:
        print(f"merge_gds: no {name} cuts, the routes lost their vias")
        errors += 1

if errors:
    fail(f"{errors} faults, {out} not written")
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
merged.write(out, save_options)
print(f"merge_gds: wrote {out}")
