#!/usr/bin/env python3
import argparse
import json
import os
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO", "IOLOGIC", "DCCA"]


def load(folder):
    with open(os.path.join(folder, "status")) as handle:
        status = int(handle.read().strip() or 1)
    report = {}
    path = os.path.join(folder, "report.json")
    if os.path.exists(path):
        with open(path) as handle:
            report = json.load(handle)
    return status, report


def verdict(status, report):
    # nextpnr exits with an error on a timing miss too, after writing its report.
    fmax = report.get("fmax", {})
    slow = [name for name, entry in fmax.items() if entry["achieved"] < entry["constraint"]]
    if status == 0 and fmax and not slow:
        return "pass"
    if fmax and slow:
        return "timing"
    return "fail (%d)" % status


def main():
    parser = argparse.ArgumentParser(description="Report nextpnr results of several seeds side by side.")
    parser.add_argument("--committed", required=True, help="seed that the release is built from")
    parser.add_argument("folders", nargs="+", help="build/pnr/seedN folders")
    args = parser.parse_args()

    runs = []
    for folder in args.folders:
        seed = os.path.basename(os.path.normpath(folder))[len("seed"):]
        status, report = load(folder)
        runs.append((seed, status, report))

    clocks = sorted({name for _, _, report in runs for name in report.get("fmax", {})})
    width = 22
    print("%-28s" % "seed" + "".join("%*s" % (width, seed) for seed, _, _ in runs))
    print("%-28s" % "result" + "".join("%*s" % (width, verdict(status, report))
                                       for _, status, report in runs))
    for clock in clocks:
        cells = []
        for _, _, report in runs:
            entry = report.get("fmax", {}).get(clock)
            if entry is None:
                cells.append("-")
            else:
                cells.append("%.1f / %.1f MHz" % (entry["achieved"], entry["constraint"]))
        print("%-28s" % clock[:28] + "".join("%*s" % (width, cell) for cell in cells))
    for resource in RESOURCES:
        cells = []
        for _, _, report in runs:
            entry = report.get("utilization", {}).get(resource)
            cells.append("-" if entry is None else "%d / %d" % (entry["used"], entry["available"]))
        print("%-28s" % resource + "".join("%*s" % (width, cell) for cell in cells))

    # The committed seed must meet every clock, and with more seeds at least
    # one of the others must as well.
    passed = {seed for seed, status, report in runs if verdict(status, report) == "pass"}
    others = [seed for seed, _, _ in runs if seed != args.committed]
    if args.committed not in passed:
        print("committed seed %s misses timing or did not run" % args.committed)
        return 1
    if others and not passed.intersection(others):
        print("no seed other than %s meets timing" % args.committed)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
