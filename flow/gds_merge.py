import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_fills = True

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# CELL VIEWS
# The DEF brings only abstracts of the cells and macros. Their GDS replaces them by name.
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

missing = [name for name in abstracts
           if layout.cell(name) is None or layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell()]
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

# Cells that the kit libraries add and the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"wrote {out} with top cell {top.name}")
