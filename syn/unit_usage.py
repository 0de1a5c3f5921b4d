"""Sum Yosys per-module statistics up the hierarchy and print logic use by unit."""

import collections
import re
import sys

KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")


def parse(path):
    text = open(path).read().split("=== design hierarchy ===")[0]
    modules = {}
    for match in re.finditer(r"^=== (.+?) ===$(.*?)(?=^=== |\Z)", text, re.S | re.M):
        cells, children, in_children = collections.Counter(), collections.Counter(), False
        for line in match.group(2).splitlines():
            if line.strip().endswith("submodules"):
                in_children = True
                continue
            item = re.match(r"^\s+(\d+)\s+(\S.*?)\s*$", line)
            if item is None:
                continue
            count, name = int(item.group(1)), item.group(2)
            if in_children:
                children[name] += count
            elif name in KINDS:
                cells[name] += count
        modules[match.group(1)] = (cells, children)
    return modules


def total(modules, name, memo={}):
    if name not in memo:
        cells, children = modules.get(name, (collections.Counter(), {}))
        result = collections.Counter(cells)
        for child, count in children.items():
            for kind, value in total(modules, child).items():
                result[kind] += value * count
        memo[name] = result
    return memo[name]


def unit_name(module):
    return re.sub(r"^\$paramod\$?[0-9a-f]*\\?", "", module).split("\\")[0]


def main():
    modules = parse(sys.argv[1])
    top = sys.argv[2] if len(sys.argv) > 2 else "pms_top"
    units = collections.Counter()
    counts = collections.Counter()
    cells, children = modules[top]
    for child, count in children.items():
        name = unit_name(child)
        counts[name] += count
        for kind, value in total(modules, child).items():
            units[(name, kind)] += value * count
    print(f"{'unit':24s} {'count':>5s} {'logic':>7s} {'FF':>7s} {'EBR':>4s}")
    grand = collections.Counter()
    for name in sorted(counts):
        logic = units[(name, "LUT4")] + 2 * units[(name, "CCU2C")] + 4 * units[(name, "TRELLIS_DPR16X4")]
        grand["logic"] += logic
        grand["FF"] += units[(name, "TRELLIS_FF")]
        grand["EBR"] += units[(name, "DP16KD")]
        print(f"{name:24s} {counts[name]:5d} {logic:7d} {units[(name, 'TRELLIS_FF')]:7d} {units[(name, 'DP16KD')]:4d}")
    logic = cells["LUT4"] + 2 * cells["CCU2C"]
    print(f"{'(top glue)':24s} {1:5d} {logic:7d} {cells['TRELLIS_FF']:7d} {cells['DP16KD']:4d}")
    print(f"{'total':24s} {'':5s} {grand['logic'] + logic:7d} {grand['FF'] + cells['TRELLIS_FF']:7d} {grand['EBR']:4d}")


if __name__ == "__main__":
    main()
