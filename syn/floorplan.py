# ============================================================================
# floorplan.py
# Placement regions for nextpnr, run before packing
# ============================================================================

import os

# The bridge sits beside its bank 4 pins. nextpnr times the falling-edge
# input registers in the I/O cells as rising-edge ones, so it gives the
# usb_txe_n path into the output registers a whole period, where the design
# has one low time, and would place that logic anywhere.
BRIDGE = os.environ.get("FLOORPLAN_BRIDGE", "u_core.u_bridge.")
ctx.createRectangularRegion("bridge", 94, 84, 125, 94)

placed = 0
for name, cell in ctx.cells:
    if not name.startswith(BRIDGE) or cell.type not in ("LUT4", "TRELLIS_FF", "CCU2C"):
        continue
    if "syn_useioff" in cell.attrs:
        continue
    ctx.constrainCellToRegion(name, "bridge")
    placed += 1

if placed < 100:
    raise RuntimeError("floorplan: %d bridge cells under %s" % (placed, BRIDGE))
print("floorplan: %d bridge cells in region bridge" % placed)
