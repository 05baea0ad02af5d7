# ============================================================================
# floorplan.py
# Placement regions for nextpnr, run before packing
# ============================================================================

import os
import re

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

# The nine capture FIFO RAMs sit in the block RAM row at Y22, beside the ring
# writer that reads them in the SDRAM clock domain. Left to the placer, one
# route put five of them in rows Y46 and Y70, and the read enable net took
# 3.68 ns to the farthest, which missed the SDRAM clock
# (runs/pnr_closure/record.rst, section 10). The heap placer of nextpnr 0.11
# leaves a block RAM outside a region that it is constrained to (a one-RAM
# design put it at X55/Y82 against a region at Y20 to Y24), so the RAMs are
# given their sites, the nine sites of that row from X49 to X69.
CAPTURE_RAM = os.environ.get("FLOORPLAN_CAPTURE_RAM", "u_core.u_trace.u_fifo.u_memory.")
CAPTURE_SITES = ["X49/Y22/EBR0", "X51/Y22/EBR1", "X53/Y22/EBR2", "X55/Y22/EBR3",
                 "X58/Y22/EBR0", "X60/Y22/EBR1", "X62/Y22/EBR2", "X64/Y22/EBR3",
                 "X69/Y22/EBR0"]

rams = {}
for name, cell in ctx.cells:
    if name.startswith(CAPTURE_RAM) and cell.type == "DP16KD":
        piece = re.search(r"g_piece\[(\d+)\]", name)
        if piece is None:
            raise RuntimeError("floorplan: no piece index in %s" % name)
        rams[int(piece.group(1))] = cell

if sorted(rams) != list(range(len(CAPTURE_SITES))):
    raise RuntimeError("floorplan: capture FIFO RAM pieces %s under %s, 0 to 8 expected"
                       % (sorted(rams), CAPTURE_RAM))
for piece, cell in rams.items():
    cell.setAttr("BEL", CAPTURE_SITES[piece])
print("floorplan: %d capture FIFO RAMs at fixed sites in row Y22" % len(rams))
