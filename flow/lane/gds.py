import sys

import pya

# the LEF paths of the platform's technology file count from the DEF's folder, and a DEF read from
# elsewhere then loses its vias with a warning alone, so every LEF is named here by its full path
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells from the LEF hold only pins and outlines; their layout comes from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# only the cells that the design uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print("cells without layout: %s" % " ".join(sorted(empty)))
    print("cells outside the design: %s" % " ".join(sorted(orphans)))
    sys.exit(1)

# no time stamps, so that the same layout streams to the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print("%s: %d cells, top %s" % (out_file, result.cells(), design))
