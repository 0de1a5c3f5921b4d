# Placement regions for nextpnr-ecp5 (--pre-place), in tile coordinates of the
# LFE5U-85F (x 0 to 126 from the left, y 0 to 95 from the top).
import re

# REGIONS
# Each group's pin path sits beside its channel balls and its merge tree
# between the pin path and the expanders in the middle of the die. Block RAM
# rows are at y 22, 46, 70 and 82, so every tree region spans two of them for
# its 24 FIFO blocks. The pattern memory stays under the SRAM balls.
REGIONS = {
    "pins0": (1, 8, 30, 52),
    "pins1": (1, 44, 30, 92),
    "pins2": (96, 6, 125, 50),
    "pins3": (96, 42, 125, 90),
    "tree0": (10, 10, 62, 50),
    "tree1": (10, 44, 62, 92),
    "tree2": (64, 10, 118, 50),
    "tree3": (64, 44, 118, 92),
    "expanders": (30, 2, 96, 94),
    "memory": (10, 1, 116, 30),
}

RULES = [
    (r"groups\[(\d)\]\.u_pin_group\.", "pins{0}"),
    (r"groups\[(\d)\]\.u_merge_tree\.", "tree{0}"),
    (r"expanders\[\d+\]\.", "expanders"),
    (r"u_pattern_memory\.", "memory"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

count = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    for pattern, region in RULES:
        match = re.match(pattern, cell_name)
        if match:
            region = region.format(*match.groups())
            ctx.constrainCellToRegion(cell_name, region)
            count[region] += 1
            break

for name in sorted(count):
    print("floorplan: %-10s %6d cells" % (name, count[name]))
