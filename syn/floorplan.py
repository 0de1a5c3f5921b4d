# Block RAM sites for nextpnr-ecp5 (--pre-place), and the drive enable clear
# LUTs. The logic of each unit is left to the placer, which gathers it around
# the blocks it reads and writes.
import re

# SITES
# Block RAM rows are at y 22, 46, 70 and 82, with 52 sites each at the x
# positions below. Trees take the two middle rows, left for groups 0 and 1 and
# right for groups 2 and 3. The rings sit in the top row under the SRAM, the
# MAC buffers beside them by the RGMII receive pins, and each pin group's FIFOs
# at the end of the row nearest its balls.
COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
           49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
           96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120]
LEFT_END = COLUMNS[:8]
RIGHT_END = COLUMNS[-8:]
LEFT_TREE = COLUMNS[4:28]
RIGHT_TREE = COLUMNS[28:]
RINGS = COLUMNS[19:31]
LOGGER = COLUMNS[24:28]
HOST = COLUMNS[15:19]

PLAN = [
    (r"groups\[0\]\.u_merge_tree\.input_fifo\[(\d+)\]", 46, LEFT_TREE),
    (r"groups\[1\]\.u_merge_tree\.input_fifo\[(\d+)\]", 70, LEFT_TREE),
    (r"groups\[2\]\.u_merge_tree\.input_fifo\[(\d+)\]", 46, RIGHT_TREE),
    (r"groups\[3\]\.u_merge_tree\.input_fifo\[(\d+)\]", 70, RIGHT_TREE),
    (r"groups\[0\]\.u_pin_group\.lane\[(\d+)\]", 22, LEFT_END),
    (r"groups\[1\]\.u_pin_group\.lane\[(\d+)\]", 82, LEFT_END),
    (r"groups\[2\]\.u_pin_group\.lane\[(\d+)\]", 22, RIGHT_END),
    (r"groups\[3\]\.u_pin_group\.lane\[(\d+)\]", 82, RIGHT_END),
    (r"u_pattern_memory\.rings\[(\d+)\]", 22, RINGS),
    (r"u_fail_logger\.()", 82, LOGGER),
    (r"u_mac_(?:rx|tx)\.()", 22, HOST),
]

# ASSIGNMENT
# Blocks of one plan entry are sorted by instance index and then by name, so
# the two blocks of a tree FIFO sit side by side in index order.
blocks = {index: [] for index in range(len(PLAN))}
for cell_name, cell in ctx.cells:
    if cell.type != "DP16KD":
        continue
    for index, (pattern, _, _) in enumerate(PLAN):
        match = re.match(pattern, cell_name)
        if match:
            number = int(match.group(1)) if match.group(1) else 0
            blocks[index].append((number, cell_name))
            break
    else:
        raise SystemExit("floorplan: no site for block RAM " + cell_name)

for index, (pattern, row, columns) in enumerate(PLAN):
    names = sorted(blocks[index])
    if len(names) > len(columns):
        raise SystemExit("floorplan: %d blocks for %d sites (%s)" % (len(names), len(columns), pattern))
    for (_, cell_name), column in zip(names, columns):
        slot = COLUMNS.index(column) % 4
        ctx.cells[cell_name].setAttr("BEL", "X%d/Y%d/EBR%d" % (column, row, slot))
    print("floorplan: %2d blocks in row %d, x %d to %d, for %s" %
          (len(names), row, columns[0], columns[len(names) - 1], pattern))

# ENABLE CLEARS
# Each channel's drive enable clear LUT goes into the logic tile nearest its
# enable's I/O cell. Left to the placer, some were placed up to 72 tiles
# away, which puts a long route on the pin_clk reset's release.
slices = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        loc = ctx.getBelLocation(bel)
        slices.setdefault((loc.x, loc.y), []).append(str(bel))

for channel in range(32):
    pad = re.match(r"X(\d+)/Y(\d+)/", str(ctx.cells["ch_enable[%d]$tr_io" % channel].attrs["BEL"]))
    x, y = int(pad.group(1)), int(pad.group(2))
    tile = min((tile for tile in slices if slices[tile]),
               key=lambda tile: (abs(tile[0] - x) + abs(tile[1] - y), tile))
    ctx.cells["channels[%d].enable_clear_lut" % channel].setAttr("BEL", slices[tile].pop(0))
print("floorplan: 32 enable clear LUTs beside their I/O cells")
