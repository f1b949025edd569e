# ==============================================================================
# gds.py : final GDS from the routed DEF and the cell layouts
# ==============================================================================

import os
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The reader takes a relative LEF path from the DEF's folder, and drops the
# vias of a LEF that it cannot find with only a warning, so every path is made
# absolute and must exist.
platform = os.path.abspath(os.environ["PLATFORM_DIR"])
def_file = sys.argv[1]
gds_file = sys.argv[2]

lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
]
missing_files = [path for path in lef_files if not os.path.exists(path)]
if missing_files:
    sys.exit(f"gds: no such LEF: {' '.join(missing_files)}")

cell_gds_files = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# The memories are timing and abstract views only; they keep the outline,
# pins and obstructions of their LEF. Cells named VIA_ are the DEF's own vias,
# which the reader draws.
ABSTRACT_ONLY = ("fakeram_256x128", "fakeregfile_64x64")

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# The technology gives the layer map; the LEF files are named here with full
# paths, since the technology's own list counts from the DEF's folder and a
# missing LEF would drop the vias with only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

library = db.Layout()
for path in cell_gds_files:
    library.read(path)

replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in ABSTRACT_ONLY or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

layout.write(gds_file)
print(f"gds: {gds_file} with {replaced} cell layouts, top {top.name}")
