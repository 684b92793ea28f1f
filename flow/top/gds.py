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

# cells and blocks from the LEF hold only pins and outlines; their layout comes from the kit's GDS
# and from each block's own stream
blocks = dict(entry.split("=", 1) for entry in block_gds.split())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# a block's own vias and cells may share names with the top's, so only the kit's cells are taken
# by name and the block's others come in under names of their own
kit_cells = set()
for path in cell_gds.split():
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
for name, path in blocks.items():
    source = pya.Layout()
    source.read(path)
    source_top = source.cell(name)
    target = layout.cell(name)
    if source_top is None or target is None:
        print("%s: no cell %s in the stream or in the design" % (path, name))
        sys.exit(1)
    if abs(source.dbu - layout.dbu) > 1e-12:
        print("%s: database unit %g, not the design's %g" % (path, source.dbu, layout.dbu))
        sys.exit(1)

    # the block's own top cell becomes the design's cell of that name; copying shapes alone would
    # leave out its instances, so both are copied cell by cell
    mapped = {}
    for cell in source.each_cell():
        if cell.cell_index() == source_top.cell_index():
            mapped[cell.cell_index()] = target.cell_index()
        elif cell.name in kit_cells:
            mapped[cell.cell_index()] = layout.cell(cell.name).cell_index()
        else:
            mapped[cell.cell_index()] = layout.add_cell("%s_%s" % (name, cell.name))
    layers = [(index, layout.layer(info)) for index, info in zip(source.layer_indexes(), source.layer_infos())]
    for cell in source.each_cell():
        if cell.cell_index() != source_top.cell_index() and cell.name in kit_cells:
            continue
        destination = layout.cell(mapped[cell.cell_index()])
        for source_layer, target_layer in layers:
            destination.shapes(target_layer).insert(cell.shapes(source_layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index]
            destination.insert(array)

# only the cells that the design uses
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# the memories are abstracts that the kit ships without a layout
allowed = set(empty.split())
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in allowed]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing or orphans:
    print("cells without layout: %s" % " ".join(sorted(missing)))
    print("cells outside the design: %s" % " ".join(sorted(orphans)))
    sys.exit(1)

# no time stamps, so that the same layout streams to the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(out_file, save)
print("%s: %d cells, top %s, empty abstracts %s" % (out_file, result.cells(), design,
                                                    " ".join(sorted(name for name in allowed if result.has_cell(name)))))
