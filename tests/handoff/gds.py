# Layout of the hand-off: one top cell, its extent and the cells it uses (KLayout)
import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
print("handoff: gds top cells", " ".join(tops))
if tops != ["mailbox_engine"]:
    raise SystemExit("handoff: the GDS must have exactly one top cell, mailbox_engine")

top = layout.top_cell()
box = top.dbbox()
print("handoff: gds extent %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))

# The SRAM cells are empty, as the release ships no layout for them.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print("handoff: gds empty cells", " ".join(empty) if empty else "none")
print("handoff: gds cells", layout.cells())
if any(not name.startswith("fakeram") for name in empty):
    raise SystemExit("handoff: a cell other than an SRAM has no layout")
