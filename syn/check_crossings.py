#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Clock names in the nextpnr report, matched in this order
DOMAINS = [
    ("sram_capture_clk", "sram capture"),
    ("pin_clk", "pin"),
    ("core_clk", "core"),
    ("sram_clk", "sram"),
    ("osc_50m", "ctl"),
    ("ctl_clk", "ctl"),
    ("rgmii_rxc", "rx"),
    ("ref_in", "ref"),
    ("<async>", "pad"),
]

# Bound for a crossing into each domain: one period of the receiving clock
RECEIVING_BOUND = {"ctl": 20.0, "core": 8.0, "pin": 8.0, "sram": 8.0, "rx": 8.0, "sram capture": 8.0,
                   "ref": 20.0}

# Crossings with a bound of their own, known by the cells at the path ends
EXCEPTIONS = [
    ("quasi-static configuration", r"u_regs\.(start_addr|pin_priority)", None, 100.0),
    ("drive enable clear", None, r"enable_reg", 20.0),
]


def domain(event):
    clock = event.split()[-1]
    for key, name in DOMAINS:
        if key in clock:
            return name
    return clock


def edge(event):
    return event.split()[0] if " " in event else ""


def classify(path):
    first = path["path"][0]["from"]["cell"]
    last = path["path"][-1]["to"]["cell"]
    for name, start, end, bound in EXCEPTIONS:
        if (start is None or re.search(start, first)) and (end is None or re.search(end, last)):
            return name, bound
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Check cross-domain paths of a nextpnr report against their bounds.")
    parser.add_argument("report", help="nextpnr --report JSON")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)

    failures = 0
    rows = []
    for path in report.get("critical_paths", []):
        source, target = path["from"], path["to"]
        if domain(source) == domain(target):
            continue
        receiving = domain(target)
        # Port timing is not a crossing, except the reference sampled on the
        # falling edge of pin_clk
        if domain(source) == "pad" or receiving == "pad":
            if not (receiving == "pin" and edge(target) == "negedge"):
                continue
        delay = sum(step["delay"] for step in path["path"])
        category, bound = classify(path)
        tight = RECEIVING_BOUND.get(receiving)
        if edge(target) == "negedge":
            category, bound, tight = "reference sample", 3.0, 3.0
        if category is None:
            category, bound = "synchronizer or handshake", tight
        if bound is None:
            verdict = "no bound"
            failures += 1
        elif delay > bound:
            verdict = "FAIL"
            failures += 1
        elif tight is not None and bound > tight and delay > tight:
            # The worst path of this pair is a looser crossing, so the
            # report does not show whether the tighter ones meet their bound
            verdict = "unproven"
            failures += 1
        else:
            verdict = "pass"
        first = path["path"][0]["from"]["cell"]
        last = path["path"][-1]["to"]["cell"]
        rows.append((domain(source), edge(source), receiving, edge(target), delay, bound, category, verdict, first, last))

    print("%-7s %-8s %-7s %-8s %8s %8s  %-28s %-9s %s" % ("from", "", "to", "", "delay", "bound", "worst path", "verdict", "cells"))
    for source, source_edge, target, target_edge, delay, bound, category, verdict, first, last in rows:
        print("%-7s %-8s %-7s %-8s %8.2f %8s  %-28s %-9s %s -> %s"
              % (source, source_edge, target, target_edge, delay,
                 "-" if bound is None else "%.1f" % bound, category, verdict, first, last))
    if not rows:
        print("no cross-domain paths in the report")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
