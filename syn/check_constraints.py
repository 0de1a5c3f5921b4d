"""Check the pin constraints and place-and-route settings against the specification."""

import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
ROOT = Path(__file__).resolve().parents[1]

# Clock frequencies of the specification, in MHz
CLOCKS = {
    "ref_in": 25.0,
    "osc_50m": 50.0,
    "rgmii_rxc": 125.0,
    "pin_clk": 125.0,
    "core_clk": 90.0,
    "sram_clk": 125.0,
}

# Bank supplies of the board
BANK_VCCIO = {0: 2.5, 1: 2.5, 4: 2.5, 2: 3.3, 3: 3.3, 6: 3.3, 7: 3.3, 8: 3.3}
LVCMOS = {2.5: "LVCMOS25", 3.3: "LVCMOS33"}
COMPLEMENT = {"A": "B", "C": "D"}

REQUIRED_FLAGS = ["--85k", "--package CABGA554", "--speed 8", "--lpf syn/pms_top.lpf"]
FORBIDDEN_FLAGS = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk"]


def top_ports():
    text = (ROOT / "rtl/top/pms_top.v").read_text()
    header = text[text.index("module pms_top"):text.index(");")]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        name = match.group(5)
        ports.update({name: None} if width == 1 else {f"{name}[{bit}]": None for bit in range(width)})
    return ports


def main():
    errors = []
    lpf = (ROOT / "syn/pms_top.lpf").read_text()

    # FREQUENCIES
    found = {}
    for line in lpf.splitlines():
        match = re.match(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHZ;', line)
        if match:
            found[match.group(1)] = float(match.group(2))
    for clock, frequency in CLOCKS.items():
        if found.get(clock) != frequency:
            errors.append(f"clock {clock}: {found.get(clock)} MHz in the constraints, {frequency} MHz specified")

    # SITES AND STANDARDS
    sites = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', lpf))
    standards = dict(re.findall(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)', lpf))
    package = json.loads(DATABASE.read_text())
    pads = package["packages"]["CABGA554"]
    banks = {(entry["row"], entry["col"], entry["pio"]): entry["bank"] for entry in package["pio_metadata"]}
    last_column = max(col for _, col, _ in banks)
    ports = top_ports()
    if len(ports) < 200:
        errors.append(f"only {len(ports)} top-level port bits parsed")
    balls = {}
    for port in ports:
        if port not in sites or port not in standards:
            errors.append(f"port {port} has no site or no I/O standard")
            continue
        ball = sites[port]
        if ball in balls:
            errors.append(f"ball {ball} holds {balls[ball]} and {port}")
        balls[ball] = port
        pad = pads.get(ball)
        if pad is None:
            errors.append(f"port {port}: {ball} is no I/O ball of CABGA554")
            continue
        bank = banks[(pad["row"], pad["col"], pad["pio"])]
        if standards[port] == "LVDS":
            # The Trellis database has no differential input on the top and
            # bottom edges. nextpnr or ecppack refuse one only when the
            # configuration is written, after a full place and route.
            if pad["col"] not in (0, last_column):
                errors.append(f"port {port}: LVDS on {ball}, bank {bank}, which is not on the left or right edge")
            if pad["pio"] not in COMPLEMENT:
                errors.append(f"port {port}: LVDS on {ball}, which is the complement side of its pair")
            # Whether the LVDS receiver may be used at a VCCIO of 3.3 V is not
            # settled by the sysI/O documentation available here, so the
            # backplane pairs go through a board receiver instead.
            if BANK_VCCIO[bank] != 2.5:
                errors.append(f"port {port}: LVDS on {ball}, bank {bank} at {BANK_VCCIO[bank]} V")
        elif standards[port] != LVCMOS[BANK_VCCIO[bank]]:
            errors.append(f"port {port}: {standards[port]} in bank {bank} at {BANK_VCCIO[bank]} V")
    for port in set(sites) - set(ports):
        errors.append(f"constraint for {port}, which is no top-level port")

    # LVDS COMPLEMENTS
    places = {(pad["row"], pad["col"], pad["pio"]): ball for ball, pad in pads.items()}
    for port in ports:
        if standards.get(port) != "LVDS" or sites.get(port) not in pads:
            continue
        pad = pads[sites[port]]
        mate = places.get((pad["row"], pad["col"], COMPLEMENT.get(pad["pio"])))
        if mate in balls:
            errors.append(f"port {port}: its complement ball {mate} holds {balls[mate]}")

    # FLOW SETTINGS
    makefile = (ROOT / "Makefile").read_text()
    for flag in REQUIRED_FLAGS:
        if flag not in makefile:
            errors.append(f"place and route runs without {flag}")
    for flag in FORBIDDEN_FLAGS:
        if flag in makefile:
            errors.append(f"place and route uses {flag}")

    for error in errors:
        print("check_constraints:", error)
    print(f"check_constraints: {len(ports)} port bits, {len(found)} clocks, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
