#!/usr/bin/env python3
"""Worst hold slack per clock from nextpnr's detailed timing report."""

import argparse
import json
import sys

# Largest hold requirement of any ECP5 register input at speed grade 8 in the
# Trellis timing database (DP16KD WEB, 323 ps), applied to every endpoint.
HOLD_NS = 0.33


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json written with --detailed-timing-report")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        print("check_hold: no detailed_net_timings in " + args.report)
        return 1

    worst = {}
    spread = False
    for net in nets:
        launch = net["event"]
        for endpoint in net["endpoints"]:
            capture = endpoint["event"]
            if launch != capture or launch == "<async>":
                continue
            low, high = endpoint["delay"]
            if low != high:
                spread = True
            slack = low - HOLD_NS
            if launch not in worst or slack < worst[launch][0]:
                worst[launch] = (slack, low, net["driver"], endpoint["cell"], endpoint["port"])
    if not worst:
        print("check_hold: no same-clock endpoint in " + args.report)
        return 1
    if not spread:
        print("check_hold: minimum and maximum arrival are equal everywhere, so the report has no hold data")
        return 1

    failed = False
    print("%-44s %9s %9s  %s" % ("clock", "min (ns)", "slack", "endpoint"))
    for clock in sorted(worst):
        slack, low, driver, cell, port = worst[clock]
        failed |= slack < 0
        print("%-44s %9.3f %9.3f  %s -> %s.%s" % (clock, low, slack, driver, cell, port))
    print("hold requirement %.2f ns at every endpoint, clock skew not modelled" % HOLD_NS)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
