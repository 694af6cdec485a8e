# ============================================================================
# gds_readback.py  Hand-off GDS read back, with the SRAM cells
# ============================================================================

import sys

import klayout.db as db

design = "hrpd"
gds_file = sys.argv[1]
sram = "fakeram_256x64"

layout = db.Layout()
layout.read(gds_file)

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"gds_readback: FAIL, top cells {tops}, expected only {design}")
top = layout.cell(design)
box = top.dbbox()
print(f"gds_readback: {design} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")

# ----------------------------------------------------------------------------
# SRAM cells
# ----------------------------------------------------------------------------

# The kit has no SRAM layout, so the cell is expected as an empty
# placeholder that the chip's GDS must fill
cell = layout.cell(sram)
if cell is None:
    sys.exit(f"gds_readback: FAIL, {sram} is missing")
placements = sum(1 for inst in top.each_inst() if inst.cell.name == sram)
shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
children = cell.child_cells()
if placements == 0:
    sys.exit(f"gds_readback: FAIL, {sram} is placed nowhere under {design}")
state = "an empty cell, without shapes, box or children" if shapes == 0 and children == 0 \
    else f"a cell with {shapes} shapes and {children} children"
print(f"gds_readback: {sram} placed {placements} times, {state}")

# ----------------------------------------------------------------------------
# Other cells
# ----------------------------------------------------------------------------

empty = [c.name for c in layout.each_cell() if c.is_empty() and c.name not in (design, sram)]
if empty:
    sys.exit(f"gds_readback: FAIL, {len(empty)} other empty cells, first {empty[0]}")
print(f"gds_readback: {layout.cells()} cells, {sum(1 for _ in top.each_inst())} instances under {design}")
print("gds_readback: PASS")
