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


def region_of(cell_name):
    for pattern, region in RULES:
        match = re.match(pattern, cell_name)
        if match:
            return region.format(*match.groups())
    return None


# CLUSTERS
# Yosys names a flattened cell after a net it drives, so a flip-flop can carry
# the name of the unit across the boundary from the LUT that feeds it. Cells
# that nextpnr places together (a LUT and its flip-flop, a carry chain, a
# distributed RAM) are grouped first, and a group is bound only when its
# members agree on one region.
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


def union(first, second):
    root_first, root_second = find(first), find(second)
    if root_first != root_second:
        parent[root_first] = root_second


def driver_of(cell, port_name):
    try:
        net = cell.ports[port_name].net
    except (KeyError, IndexError):
        return None
    if net is None or net.driver.cell is None:
        return None
    return net.driver


for cell_name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        driver = driver_of(cell, "DI")
        if driver is not None and driver.cell.type == "TRELLIS_COMB":
            union(cell_name, driver.cell.name)
    elif cell.type == "TRELLIS_COMB":
        for port_name in ("FCI", "WD", "WAD0", "WRE"):
            driver = driver_of(cell, port_name)
            if driver is not None and driver.cell.type in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                union(cell_name, driver.cell.name)

members = {}
for cell_name, cell in ctx.cells:
    members.setdefault(find(cell_name), []).append(cell_name)

# BINDING
# I/O registers stay with their pads and are never bound.
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
count = {name: 0 for name in REGIONS}
split = 0
for group in members.values():
    regions = {region_of(name) for name in group if ctx.cells[name].type in PLACED_TYPES} - {None}
    if len(regions) > 1:
        split += len(group)
        continue
    if regions:
        region = regions.pop()
        for name in group:
            if ctx.cells[name].type in PLACED_TYPES:
                ctx.constrainCellToRegion(name, region)
                count[region] += 1

for name in sorted(count):
    print("floorplan: %-10s %6d cells" % (name, count[name]))
print("floorplan: %d cells left free because their cluster spans two regions" % split)
