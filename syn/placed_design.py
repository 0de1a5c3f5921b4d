"""Cell sites of a design written by nextpnr --write."""

import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def load(path, tool):
    # Returns the top module and the tile of every placed cell, and stops the
    # calling tool when a site cannot be read or nothing is placed.
    with open(path) as handle:
        top = next(iter(json.load(handle)["modules"].values()))
    sites = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = BEL.match(bel)
        if match is None:
            sys.exit("%s: unknown bel %s" % (tool, bel))
        sites[name] = (int(match.group(1)), int(match.group(2)))
    if not sites:
        sys.exit("%s: no placed cell in %s" % (tool, path))
    return top, sites
