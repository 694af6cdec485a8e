# ============================================================================
# gds.py  Final DEF streamed to GDS with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
flow_out = os.environ.get("FLOW_OUT", "build/flow")
design = "hrpd"
def_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(flow_out, "6_final.def")
gds_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(flow_out, "6_final.gds")

# The SRAM has no layout in the kit and stays an empty cell, a black box
empty_allowed = re.compile(r"fakeram_.*")

cell_lefs = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
]
cell_gds = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
]

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, which
# drops the signal vias when the DEF lies elsewhere. The LEF files are
# therefore given here by their full paths.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in cell_lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {design}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The cells that the DEF reader drew from LEF abstracts are emptied and
# filled from the kit's GDS. Vias that the reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cell_gds:
    layout.read(os.path.join(platform, name))

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = 0
for cell in final.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"gds: {cell.name} has no layout in the kit")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1

instances = sum(1 for _ in final_top.each_inst())
print(f"gds: {instances} instances of {final.cells() - 1} cells under {design}")
if errors:
    sys.exit(f"gds: {errors} errors, {gds_file} not written")

final.write(gds_file)
print(f"gds: wrote {gds_file}")
