import argparse
import collections
import re

import numpy as np

from placed_design import load

WIDTH = 130
HEIGHT = 100


# NETS
def load_nets(path):
    module, location = load(path, "routing_demand")
    bit_cells = collections.defaultdict(set)
    for name, cell in module["cells"].items():
        if name not in location:
            continue
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    bit_cells[bit].add(name)

    names = {}
    for net_name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(net_name) < len(names[bit])):
                names[bit] = net_name
    return location, bit_cells, names


def unit(net_name):
    parts = re.sub(r"\[\d+\]", "[]", net_name.replace("\\", "")).split(".")
    return ".".join(parts[:2]) if parts[0] == "groups[]" and len(parts) > 2 else parts[0]


# DEMAND MAP
# Each net spreads its half-perimeter evenly over its bounding box. Clock and
# other nets of more than 2,000 cells use global wires and are left out.
def demand(path):
    location, bit_cells, names = load_nets(path)
    total = np.zeros((WIDTH, HEIGHT))
    by_unit = collections.defaultdict(lambda: np.zeros((WIDTH, HEIGHT)))
    for bit, cells in bit_cells.items():
        if len(cells) < 2 or len(cells) > 2000:
            continue
        xs = [location[cell][0] for cell in cells]
        ys = [location[cell][1] for cell in cells]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        width, height = x1 - x0 + 1, y1 - y0 + 1
        density = (width + height) / (width * height)
        total[x0:x1 + 1, y0:y1 + 1] += density
        by_unit[unit(names.get(bit, ""))][x0:x1 + 1, y0:y1 + 1] += density
    return total, by_unit


def main():
    parser = argparse.ArgumentParser(description="Routing demand per tile of placed designs.")
    parser.add_argument("designs", nargs="+", help="placed or routed nextpnr JSON")
    arguments = parser.parse_args()

    for path in arguments.designs:
        total, by_unit = demand(path)
        used = total[total > 0]
        print("%s: %d tiles, mean %.1f, 90th percentile %.1f, 99th percentile %.1f, max %.1f" %
              (path, len(used), used.mean(), np.percentile(used, 90), np.percentile(used, 99), used.max()))
        print("  mean by band of 10 rows: " +
              " ".join("%.1f" % total[:, row:row + 10].mean() for row in range(0, HEIGHT, 10)))

        hot = total >= np.percentile(used, 99)
        hot_sum = float(total[hot].sum())
        shares = sorted(((float(grid[hot].sum()), name) for name, grid in by_unit.items()), reverse=True)
        for share, name in shares[:8]:
            print("  %5.1f%% of the hottest 1%% of tiles: %s" % (100 * share / hot_sum, name))


main()
