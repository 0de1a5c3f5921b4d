#!/usr/bin/env python3
"""Half-perimeter wire length of a placed design, by the unit that drives each net."""

import argparse
import collections
import re
import sys

from placed_design import load

UNITS = ("expanders[]", "groups[].u_merge_tree", "groups[].u_pin_group", "u_pattern_memory",
         "u_fail_logger", "u_regs", "u_run_control", "u_timebase", "u_bringup", "u_host")
SKIPPED_PORTS = {"CLK", "CLKA", "CLKB", "LSR", "WCK"}
LARGEST_NET = 5000                       # resets and enables that reach most of a domain


def unit_of(cell_name):
    generic = re.sub(r"\[\d+\]", "[]", cell_name)
    for unit in UNITS:
        if generic.startswith(unit):
            return unit
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="JSON written by nextpnr --write after placement")
    args = parser.parse_args()

    top, site = load(args.design, "wire_breakdown")

    # NETS
    pins = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        if cell["type"] == "DCCA":
            continue
        for port, bits in cell["connections"].items():
            if port in SKIPPED_PORTS:
                continue
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((name, output))

    length = collections.Counter()
    count = collections.Counter()
    for ends in pins.values():
        if len(ends) < 2 or len(ends) > LARGEST_NET:
            continue
        points = [site[name] for name, _ in ends if name in site]
        if len(points) < 2:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        units = {unit_of(name) for name, _ in ends}
        drivers = [unit_of(name) for name, output in ends if output]
        key = (drivers[0] if drivers else "?") + (", inside" if len(units) == 1 else ", to other units")
        length[key] += max(xs) - min(xs) + max(ys) - min(ys)
        count[key] += 1

    total = sum(length.values())
    print("%9s %6s %7s %6s  %s" % ("length", "share", "nets", "mean", "nets driven by"))
    for key, value in length.most_common():
        print("%9d %5.1f%% %7d %6.1f  %s" % (value, 100.0 * value / total, count[key], value / count[key], key))
    print("%9d         %7d         all nets" % (total, sum(count.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
