# ============================================================================
# gds_blocks.py
# Hardened block copies inside an assembled GDS
# ============================================================================

import sys

import pya


# The layout viewer drops the message of sys.exit and exits with 0, so a
# failure is printed and the exit code given as a number.
def fail(message):
    print(f"{gds}: {message}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)

# ----------------------------------------------------------------------------
# Top and block cells
# ----------------------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected {top} alone")
if not layout.has_cell(block):
    fail(f"no cell {block}")

block_cell = layout.cell(block)
if block_cell.bbox().empty() or block_cell.child_instances() == 0:
    fail(f"{block} has no layout")

# ----------------------------------------------------------------------------
# Placements
# ----------------------------------------------------------------------------
# A rotated or mirrored copy would need its own abstract and its own pin
# order, so every copy must be unrotated.
placements = []
for instance in layout.cell(top).each_inst():
    if instance.cell.name != block:
        continue
    if instance.is_regular_array():
        fail(f"{block} is placed as an array")
    transform = instance.dcplx_trans
    placements.append((transform.disp.x, transform.disp.y, transform.angle, transform.is_mirror()))
placements.sort()

print(f"{block}: {block_cell.child_instances()} instances inside, bbox {block_cell.dbbox()}")
for x, y, angle, mirror in placements:
    orientation = ("M" if mirror else "R") + f"{angle:.0f}"
    print(f"{block} copy at ({x:.3f}, {y:.3f}) um, {orientation}")

if len(placements) != int(copies):
    fail(f"{len(placements)} copies of {block}, expected {copies}")
turned = [placement for placement in placements if placement[2] != 0 or placement[3]]
if turned:
    fail(f"{len(turned)} copies of {block} are not placed R0")
