# ----------------------------------------------------------------------------
# gds.py  GDS of the routed layout with the kit's cells
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform_dir = os.environ["PLATFORM_DIR"]
top_name = "rdoq"

# SRAM macros of the kit ship no layout: they stay empty cells, black boxes
# whose pins and outline the LEF gives
sram_names = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x256"]
cell_gds = [f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]
lef_files = [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform_dir}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform_dir}/lef/{name}.lef" for name in sram_names]

# ============================================================================
# Layer map and reader settings from the platform's technology
# ============================================================================

# The LEF files are named here with full paths: the technology file's own
# list counts from the DEF's folder, and a DEF read from elsewhere would
# lose its vias with only a warning
technology = db.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.read_lef_with_def = False

# Standard cells come from the kit's GDS by their FOREIGN names
cell_layouts = []
for path in cell_gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

# ============================================================================
# Layout
# ============================================================================

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds.py: no top cell {top_name} in {def_file}")

# Every instantiated cell must have a layout, except the SRAMs
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.name not in sram_names and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds.py: cells without layout: {' '.join(sorted(set(missing))[:20])}")

for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    other.prune_cell()

layout.write(gds_file)
print(f"gds.py: {gds_file}, top {top_name}, {len(list(top.each_inst()))} instances, "
      f"{layout.cells()} cells, SRAMs as black boxes: {' '.join(sram_names)}")
