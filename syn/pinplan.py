#!/usr/bin/env python3

import argparse
import json
import sys
from collections import OrderedDict

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_VOLTAGE = {0: "2.5", 1: "2.5", 2: "3.3", 3: "3.3", 4: "2.5", 6: "3.3", 7: "3.3", 8: "3.3"}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}

# Dual-purpose bank-8 pins that the configuration engine drives or samples
# in master SPI mode. The flash must sit on exactly these, and nothing else may.
SPI_CONFIG_FUNCTIONS = ("SN/CSN", "D0/MOSI/IO0", "D1/MISO/IO1", "D2/IO2", "D3/IO3",
                        "HOLDN/DI/BUSY/CSSPIN/CEN", "DOUT/CSON", "WRITEN", "CS1N")

CLOCKS = [
    ("PORT", "ref_in", 25.0),
    ("PORT", "osc_50m", 50.0),
    ("PORT", "rgmii_rxc", 125.0),
    ("NET", "pin_clk", 125.0),
    ("NET", "core_clk", 90.0),
    ("NET", "sram_clk", 125.0),
]


def load_pads(path):
    with open(path) as handle:
        database = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pads = []
    for ball, loc in database["packages"][PACKAGE].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        pads.append({
            "ball": ball,
            "bank": info["bank"],
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
            "function": info.get("function", ""),
        })
    return pads


def edge_order(pad):
    if BANK_SIDE[pad["bank"]] in ("left", "right"):
        return (pad["row"], pad["pio"])
    return (pad["col"], pad["pio"])


def partner(pad, pads):
    """Complement of a true differential pad (A with B, C with D)."""
    other = {"A": "B", "C": "D"}.get(pad["pio"])
    for candidate in pads:
        if (candidate["row"], candidate["col"], candidate["pio"]) == (pad["row"], pad["col"], other):
            return candidate
    return None


class Plan:
    def __init__(self, pads):
        self.pads = pads
        self.used = {}
        self.ports = OrderedDict()

    def take(self, port, pad, iotype, group):
        if pad["ball"] in self.used:
            sys.exit("pinplan: ball %s wanted by %s and %s" % (pad["ball"], port, self.used[pad["ball"]]))
        self.used[pad["ball"]] = port
        self.ports[port] = dict(pad, iotype=iotype, group=group)

    def by_function(self, function):
        found = [p for p in self.pads if p["function"] == function]
        if len(found) != 1:
            sys.exit("pinplan: function %s found %d times" % (function, len(found)))
        return found[0]

    def free(self, banks):
        return sorted((p for p in self.pads if p["bank"] in banks and p["ball"] not in self.used
                       and not (p["bank"] == 8 and p["function"] in SPI_CONFIG_FUNCTIONS)),
                      key=lambda p: (banks.index(p["bank"]), edge_order(p)))

    def fixed(self, port, function, bank, iotype, group, differential=False):
        pad = self.by_function(function)
        if pad["bank"] != bank:
            sys.exit("pinplan: %s is in bank %d, not %d" % (function, pad["bank"], bank))
        self.take(port, pad, iotype, group)
        if differential:
            self.used[partner(pad, self.pads)["ball"]] = port + " (complement)"

    def ball(self, port, ball, iotype, group):
        found = [p for p in self.pads if p["ball"] == ball]
        if len(found) != 1:
            sys.exit("pinplan: ball %s found %d times" % (ball, len(found)))
        self.take(port, found[0], iotype, group)

    def sequence(self, ports, banks, iotype, group, reverse=False):
        free = self.free(banks)
        if reverse:
            free.reverse()
        if len(free) < len(ports):
            sys.exit("pinplan: %s needs %d pads in banks %s, %d free" % (group, len(ports), banks, len(free)))
        for port, pad in zip(ports, free):
            self.take(port, pad, iotype, group)

    def pair(self, port, banks, iotype, group):
        for pad in self.free(banks):
            mate = partner(pad, self.pads)
            if mate is not None and mate["ball"] not in self.used:
                self.take(port, pad, iotype, group)
                self.used[mate["ball"]] = port + " (complement)"
                return
        sys.exit("pinplan: no free differential pair for %s" % port)

    def channels(self, first, last, banks, group):
        """Four pads of one I/O row per channel, rows taken in order."""
        rows = []
        for pad in self.free(banks):
            key = (pad["bank"], pad["row"], pad["col"])
            row = [p for p in self.free(banks) if (p["bank"], p["row"], p["col"]) == key]
            if len(row) == 4 and key not in [r[0] for r in rows]:
                rows.append((key, sorted(row, key=lambda p: p["pio"])))
        for channel, (key, row) in zip(range(first, last + 1), rows):
            names = ["ch_drive[%d]" % channel, "ch_enable[%d]" % channel,
                     "ch_comp_high[%d]" % channel, "ch_comp_low[%d]" % channel]
            for name, pad in zip(names, row):
                self.take(name, pad, "LVCMOS33", group)
        if len(rows) < last - first + 1:
            sys.exit("pinplan: %s needs %d whole rows, %d free" % (group, last - first + 1, len(rows)))


def build(pads):
    plan = Plan(pads)

    # LEFT SIDE
    # The backplane reference and start trigger are LVDS pairs that a board
    # receiver turns into 3.3 V single-ended signals before they reach bank 7.
    plan.fixed("ref_in", "ULC_GPLL0T_IN", 7, "LVCMOS33", "backplane")
    plan.fixed("osc_50m", "LLC_GPLL0T_IN", 6, "LVCMOS33", "board")
    plan.ball("trig_in", "C4", "LVCMOS33", "backplane")
    plan.channels(0, 15, [7, 6], "channels left")
    plan.sequence(["slot_id[%d]" % i for i in range(4)], [6], "LVCMOS33", "board")

    # RIGHT SIDE
    plan.channels(16, 31, [2, 3], "channels right")
    plan.sequence(["trig_out[0]", "trig_out[1]", "led[0]", "led[1]"], [3], "LVCMOS33", "board")

    # TOP SIDE
    plan.fixed("rgmii_rxc", "PCLKT0_0", 0, "LVCMOS25", "rgmii receive")
    plan.sequence(["rgmii_rx_ctl"] + ["rgmii_rxd[%d]" % i for i in range(4)],
                  [0], "LVCMOS25", "rgmii receive", reverse=True)
    sram_control = ["sram_clk_out", "sram_ce_n", "sram_we_n", "sram_oe_n", "sram_adv_n", "sram_cke_n"]
    plan.sequence(sram_control + ["sram_addr[%d]" % i for i in range(21)], [1], "LVCMOS25", "sram")
    plan.sequence(["sram_dq[%d]" % i for i in range(36)], [0, 1], "LVCMOS25", "sram")

    # BOTTOM SIDE
    plan.sequence(["rgmii_txc", "rgmii_tx_ctl"] + ["rgmii_txd[%d]" % i for i in range(4)]
                  + ["phy_mdc", "phy_mdio", "phy_reset_n"], [4], "LVCMOS25", "rgmii transmit")
    plan.fixed("flash_cs_n", "SN/CSN", 8, "LVCMOS33", "flash")
    plan.fixed("flash_dq[0]", "D0/MOSI/IO0", 8, "LVCMOS33", "flash")
    plan.fixed("flash_dq[1]", "D1/MISO/IO1", 8, "LVCMOS33", "flash")
    plan.fixed("flash_dq[2]", "D2/IO2", 8, "LVCMOS33", "flash")
    plan.fixed("flash_dq[3]", "D3/IO3", 8, "LVCMOS33", "flash")
    plan.sequence(["programn_out"], [8], "LVCMOS33", "flash")

    # CHECKS
    for port, pad in plan.ports.items():
        if pad["iotype"].startswith("LVCMOS"):
            wanted = "3.3" if pad["iotype"] == "LVCMOS33" else "2.5"
            if BANK_VOLTAGE[pad["bank"]] != wanted:
                sys.exit("pinplan: %s is %s on a %s V bank" % (port, pad["iotype"], BANK_VOLTAGE[pad["bank"]]))
        if pad["iotype"] == "LVDS" and BANK_SIDE[pad["bank"]] not in ("left", "right"):
            sys.exit("pinplan: %s is LVDS on the %s side, where the database has no differential input"
                     % (port, BANK_SIDE[pad["bank"]]))
        if pad["iotype"] == "LVDS" and BANK_VOLTAGE[pad["bank"]] != "2.5":
            sys.exit("pinplan: %s is LVDS in bank %d at %s V, which the sysI/O documentation here does not settle"
                     % (port, pad["bank"], BANK_VOLTAGE[pad["bank"]]))
        if port.startswith("ch_"):
            channel = int(port.split("[")[1].rstrip("]"))
            side = "left" if channel < 16 else "right"
            if BANK_SIDE[pad["bank"]] != side:
                sys.exit("pinplan: %s is not on the %s side" % (port, side))
    return plan


def write_lpf(plan, path):
    lines = ["# Generated by syn/pinplan.py from the Trellis database, so edit the script and not this file.", ""]
    lines.append("# CLOCKS")
    for kind, name, mhz in CLOCKS:
        lines.append('FREQUENCY %s "%s" %.1f MHZ;' % (kind, name, mhz))
    groups = OrderedDict()
    for port, pad in plan.ports.items():
        groups.setdefault(pad["group"], []).append((port, pad))
    for group, members in groups.items():
        lines.append("")
        lines.append("# " + group.upper())
        for port, pad in members:
            lines.append('LOCATE COMP "%s" SITE "%s";' % (port, pad["ball"]))
            lines.append('IOBUF PORT "%s" IO_TYPE=%s;' % (port, pad["iotype"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bank_table(plan, pads):
    rows = []
    for bank in sorted(BANK_SIDE):
        available = sum(1 for p in pads if p["bank"] == bank)
        signals = sum(1 for p in plan.ports.values() if p["bank"] == bank)
        balls = sum(1 for ball, port in plan.used.items()
                    if next(p for p in pads if p["ball"] == ball)["bank"] == bank)
        rows.append((bank, BANK_SIDE[bank], BANK_VOLTAGE[bank], signals, balls, available))
    return rows


def list_table(handle, header, rows):
    handle.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        handle.write("   * - %s\n" % row[0])
        for cell in row[1:]:
            handle.write("     - %s\n" % cell)
    handle.write("\n")


def write_rst(plan, pads, handle):
    list_table(handle, ["Bank", "Side", "VCCIO", "Ports", "Balls used", "Available"],
               [[str(bank), side, volts + " V", str(signals), str(balls), str(available)]
                for bank, side, volts, signals, balls, available in bank_table(plan, pads)])

    rows = []
    for channel in range(32):
        names = ["ch_drive", "ch_enable", "ch_comp_high", "ch_comp_low"]
        balls = [plan.ports["%s[%d]" % (name, channel)]["ball"] for name in names]
        bank = plan.ports["ch_drive[%d]" % channel]["bank"]
        rows.append([str(channel), str(channel // 8), str(bank)] + balls)
    list_table(handle, ["Channel", "Group", "Bank", "Drive", "Enable", "Comp high", "Comp low"], rows)

    buses = OrderedDict()
    for port, pad in plan.ports.items():
        if port.startswith("ch_"):
            continue
        buses.setdefault(port.split("[")[0], []).append(pad)
    rows = []
    for bus, members in buses.items():
        banks = sorted({pad["bank"] for pad in members})
        functions = [pad["function"] for pad in members if pad["function"]]
        rows.append(["``%s``" % bus, ", ".join(pad["ball"] for pad in members),
                     ", ".join(str(bank) for bank in banks), members[0]["iotype"],
                     ", ".join(functions)])
    list_table(handle, ["Port", "Balls, from bit 0", "Bank", "I/O type", "Ball function"], rows)


def main():
    parser = argparse.ArgumentParser(description="Assign the pms_top ports to CABGA554 balls and write the LPF.")
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--lpf", default="syn/pms_top.lpf")
    parser.add_argument("--rst", action="store_true", help="print the bank and pin tables as reStructuredText")
    args = parser.parse_args()

    pads = load_pads(args.database)
    plan = build(pads)
    write_lpf(plan, args.lpf)

    if args.rst:
        write_rst(plan, pads, sys.stdout)
    else:
        for bank, side, volts, signals, balls, available in bank_table(plan, pads):
            print("bank %d %-6s %s V  ports %3d  balls %3d of %3d" % (bank, side, volts, signals, balls, available))
        print("ports %d" % len(plan.ports))


if __name__ == "__main__":
    main()
