# ==============================================================================
# merge_gds.py: final DEF merged with the kit's cell GDS
# ==============================================================================
import glob
import os
import sys

import klayout.db as db

design = "nemours_bc"
def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------
# The technology's LEF paths count from the DEF's folder; they are given in
# full here, or the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"fakeram7_{size}.lef") for size in ("256x256", "64x256")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# ------------------------------------------------------------------------------
# Cell views from the kit
# ------------------------------------------------------------------------------
# The abstracts that the DEF brought are emptied and refilled from the cell
# GDS; vias stay. The kit has no layout of the SRAMs, which remain empty
# cells in their places, as black boxes for the decks.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" not in gds:
        layout.read(gds)

# ------------------------------------------------------------------------------
# Checks and result
# ------------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
unknown = [name for name in empty if not name.startswith("fakeram7_")]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
print(f"merge_gds: {result.cells()} cells, empty: {' '.join(empty) or 'none'}")
if unknown or orphans:
    print(f"merge_gds: FAIL, cells without layout {unknown}, cells without parent {orphans}")
    sys.exit(1)

result.write(gds_file)
print(f"merge_gds: wrote {gds_file}")
