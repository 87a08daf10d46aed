# GDS merge of the final layout
import os
import pya

definition = os.environ["GDS_DEF"]
output = os.environ["GDS_OUT"]
technology_file = os.environ["GDS_LYT"]
lefs = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_CELLS"].split()
print(f"gds merge: {definition} into {output}")

# Take the layer map and reader options from the kit's technology
# Its LEF paths count from the DEF's folder, so the LEFs are named here in full instead.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False

# Read the cells' layouts so that the DEF's instances resolve to them
# A tile's GDS carries its own copies of the kit's cells, so keep the first
# layout of each cell name rather than drawing the shapes of both.
cells = pya.Layout()
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds:
    cells.read(path, cell_options)
config.macro_layouts = [cells]
config.macro_resolution_mode = 0
options.lefdef_config = config

# Read the DEF, with wires, vias and pins on the map's layers
layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()
print(f"gds merge: top cell {top.name}, {top.child_instances()} instances")

# Refuse cells that came without a layout, macros aside
macros = set(os.environ.get("GDS_BLACK_BOXES", "").split())
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in macros]
if empty:
    raise SystemExit(f"gds merge: cells without layout: {' '.join(sorted(empty)[:10])}")

layout.write(output)
print(f"gds merge: wrote {output}")
