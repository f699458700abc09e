import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder, so the LEFs are
# named in full here
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)

# CELLS
# The DEF reader draws each cell from its LEF. Those drawings are cleared
# and replaced by the kit's layouts, vias excepted.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# PARTITIONS
# Each partition's final layout is copied in whole under its own name, and
# the copies of cells and vias it brings keep apart from the top's own
for path in block_gds.split():
    block = pya.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        raise SystemExit(f"{path}: the design has no cell {source.name}")
    target.clear()
    target.copy_tree(source)

# The design alone is kept, without the library's unused cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)

# The SRAMs have no layout and stay empty, as black boxes
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    raise SystemExit("no layout for " + ", ".join(sorted(empty)[:10]))
result.write(gds_file)
print(f"wrote {gds_file}: {result.cells()} cells")
