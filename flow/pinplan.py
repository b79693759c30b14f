#!/usr/bin/env python3
"""Write the pin file and pin table of massicot_top from the Trellis I/O database."""

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_DB = "/usr/local/share/trellis/database"

LVDS_OUTPUT_BANKS = (2, 3, 6, 7)
BANK_VOLTAGE = {0: "2.5", 1: "2.5", 2: "2.5", 3: "2.5", 4: "2.5", 6: "2.5", 7: "2.5", 8: "3.3"}
RGMII_HZ = 125
# The reference is constrained 1.6 % above its 125 MHz, so that it and the PLL clocks derived from
# it keep their period jitter as margin, which nextpnr's timing does not charge (Clock and reset
# plan, Jitter in the clock budgets).
REFERENCE_CONSTRAINT_MHZ = 127
EDGE_CLOCK_ROW = 46      # ECLK_L tile, which holds the ECLKSYNCB and CLKDIVF of banks 6 and 7
LINK_PAIRS = 19          # 16 lanes, the clock and two frame pairs
BANK7_LANES = 6


class PlanError(Exception):
    pass


# DATABASE

def load_pins(db_root):
    path = os.path.join(db_root, "ECP5", DEVICE, "iodb.json")
    try:
        with open(path) as handle:
            iodb = json.load(handle)
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error.strerror}")
    if PACKAGE not in iodb.get("packages", {}):
        raise PlanError(f"{path} has no package {PACKAGE}")

    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PlanError(f"pin {name} has no metadata entry")
        m = meta[key]
        pins[name] = {
            "name": name,
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
            "bank": m["bank"],
            "function": m.get("function", ""),
        }

    rows = [p["row"] for p in pins.values()]
    cols = [p["col"] for p in pins.values()]
    for p in pins.values():
        if p["row"] == min(rows):
            p["side"] = "top"
        elif p["row"] == max(rows):
            p["side"] = "bottom"
        elif p["col"] == min(cols):
            p["side"] = "left"
        elif p["col"] == max(cols):
            p["side"] = "right"
        else:
            raise PlanError(f"pin {name} is on no edge")
    return pins


def pll_reference_pads(db_root, pins):
    # The reference selector of each corner PLL takes a few pads on fixed wires of its own tile.
    root = os.path.join(db_root, "ECP5")
    try:
        with open(os.path.join(root, DEVICE, "tilegrid.json")) as handle:
            tiles = json.load(handle)
    except (OSError, ValueError) as error:
        raise PlanError(f"cannot read the tile grid of {DEVICE}: {error}")
    at = {(p["row"], p["col"], p["pio"]): p["name"] for p in pins.values()}
    corners = {}
    for name, tile in tiles.items():
        kind = tile["type"]
        match = re.fullmatch(r"PLL0_([UL][LR])", kind)
        if not match:
            continue
        row, col = map(int, re.match(r"\w+_R(\d+)C(\d+):", name).groups())
        path = os.path.join(root, "tiledata", kind, "bits.db")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise PlanError(f"cannot read {path}: {error.strerror}")
        pads = []
        for offset, pio in re.findall(r"^\.fixed_conn \w+_JREFCLK0_\d 85K_(\w+?)_JPADDI([A-D])_PIO$", text, re.M):
            drow = sum({"N": -1, "S": 1}.get(way, 0) * int(n) for way, n in re.findall(r"([NSEW])(\d+)", offset))
            dcol = sum({"W": -1, "E": 1}.get(way, 0) * int(n) for way, n in re.findall(r"([NSEW])(\d+)", offset))
            pad = at.get((row + drow, col + dcol, pio))
            if pad is None:
                raise PlanError(f"{kind} names a pad at R{row + drow}C{col + dcol}{pio}, which is not bonded")
            pads.append(pad)
        if not pads:
            raise PlanError(f"{path} gives {kind} no pad input")
        corners[match.group(1)] = pads
    if sorted(corners) != ["LL", "LR", "UL", "UR"]:
        raise PlanError(f"found PLL corners {sorted(corners)}, wanted four")
    return corners


def by_function(pins, function):
    found = [p for p in pins.values() if p["function"] == function]
    if len(found) != 1:
        raise PlanError(f"{len(found)} pins have function {function}")
    return found[0]


def partner(pins, pin):
    mate = {"A": "B", "C": "D"}.get(pin["pio"])
    if mate is None:
        raise PlanError(f"{pin['name']} is not the true side of a pair")
    for p in pins.values():
        if (p["row"], p["col"], p["pio"]) == (pin["row"], pin["col"], mate):
            return p
    raise PlanError(f"{pin['name']} has no bonded complement")


# PLAN

class Plan:
    def __init__(self, pins):
        self.pins = pins
        self.used = {}
        self.rows = []

    def take(self, port, pin, iotype, group, direction, note=""):
        if pin["name"] in self.used:
            raise PlanError(f"{pin['name']} given to both {self.used[pin['name']]} and {port}")
        voltage = BANK_VOLTAGE.get(pin["bank"])
        if voltage is None:
            raise PlanError(f"{port} placed in bank {pin['bank']}, which is not planned")
        if iotype.startswith("LVCMOS") and iotype[-2] + "." + iotype[-1] != voltage:
            raise PlanError(f"{port} is {iotype} in a {voltage} V bank")
        self.used[pin["name"]] = port
        self.rows.append({"port": port, "pin": pin, "iotype": iotype, "group": group,
                          "direction": direction, "note": note})

    def take_pair(self, port, pin, group, direction):
        mate = partner(self.pins, pin)
        if mate["name"] in self.used:
            raise PlanError(f"complement {mate['name']} of {port} is already taken")
        if direction == "out":
            if pin["pio"] != "A" or pin["bank"] not in LVDS_OUTPUT_BANKS:
                raise PlanError(f"{port} at {pin['name']} has no true LVDS driver")
        self.take(port, pin, "LVDS", group, direction, f"complement {mate['name']}")
        self.used[mate["name"]] = port + " (complement)"

    def free(self, predicate):
        return [p for p in self.pins.values() if p["name"] not in self.used and predicate(p)]


def clock_pins(pins):
    pclkt = sorted((p for p in pins.values() if p["function"].startswith("PCLKT")),
                   key=lambda p: (p["side"], p["row"], p["col"]))
    sides = {}
    for p in pclkt:
        sides.setdefault(p["side"], []).append(p)
    return pclkt, sides


def build(pins):
    plan = Plan(pins)
    pclkt, sides = clock_pins(pins)

    # CLOCK INPUTS
    # The C pins are taken first on the sides so that the A/B pairs keep their LVDS drivers.
    # PCLKT1_1 has no dedicated path onto the global network in the routing data, so nextpnr
    # reaches its clock buffer through general routing. It takes ref_clk, whose arrival no
    # source-synchronous budget depends on, and receive port 4 moves to the side.
    plan.take("ref_clk", by_function(pins, "PCLKT1_1"), "LVCMOS25", "clock", "in")
    side_clocks = [("cap_rxc[0]", "PCLKT7_0"), ("cap_rxc[1]", "PCLKT7_1"),
                   ("cap_rxc[4]", "PCLKT6_0"),
                   ("cap_rxc[6]", "PCLKT2_0"), ("cap_rxc[7]", "PCLKT2_1"),
                   ("mgmt_rxc", "PCLKT3_0")]
    for port, function in side_clocks:
        plan.take(port, by_function(pins, function), "LVCMOS25", "clock", "in")
    top_clocks = sorted((p for p in sides.get("top", []) if p["function"] != "PCLKT1_1"),
                        key=lambda p: p["col"])
    if len(top_clocks) != 3:
        raise PlanError(f"expected three free top PCLKT pins, found {len(top_clocks)}")
    top_ports = [2, 3, 5]
    for port_index, pin in zip(top_ports, top_clocks):
        plan.take(f"cap_rxc[{port_index}]", pin, "LVCMOS25", "clock", "in")

    # RGMII RECEIVE DATA
    # Ports with a top clock take the free top pins nearest their clock pin, then the
    # side-clocked ports fill in from their own end of the top edge.
    def rgmii_names(port_index):
        if port_index == 8:
            return ["mgmt_rx_ctl"] + [f"mgmt_rxd[{bit}]" for bit in range(4)]
        return [f"cap_rx_ctl[{port_index}]"] + [f"cap_rxd[{4 * port_index + bit}]" for bit in range(4)]

    anchor = {port_index: pin["col"] for port_index, pin in zip(top_ports, top_clocks)}
    anchor.update({0: -1, 1: -1, 4: -1, 6: 1000, 7: 1000, 8: 1000})
    order = [2, 3, 5, 0, 1, 4, 6, 7, 8]
    for port_index in order:
        candidates = plan.free(lambda p: p["side"] == "top" and not p["function"].startswith("PCLK"))
        candidates.sort(key=lambda p: (abs(p["col"] - anchor[port_index]), p["pio"]))
        chosen = sorted(candidates[:5], key=lambda p: (p["col"], p["pio"]))
        if len(chosen) < 5:
            raise PlanError(f"top edge has no room for RGMII port {port_index}")
        for name, pin in zip(rgmii_names(port_index), chosen):
            plan.take(name, pin, "LVCMOS25", f"rgmii{port_index}", "in")

    # LINK LANES
    # Every output pair sits on the left, in banks 6 and 7, so that one ECLKSYNCB and the CLKDIVF
    # on its output clock all ODDRX2F. Each bank carries its own frame pair, so the far end can
    # realign bank 7 when its ODDRX2F load one edge-clock cycle away from those of bank 6. The clock
    # and frame pair 0 take the bank 6 pairs nearest the middle of the lanes' distance range, and
    # frame pair 1 the bank 7 pair nearest the middle of that bank.
    sites = [p for p in pins.values() if p["side"] == "left" and p["bank"] in (6, 7) and p["pio"] == "A"
             and p["name"] not in plan.used]
    if len(sites) < LINK_PAIRS:
        raise PlanError(f"banks 6 and 7 have {len(sites)} free A/B pairs, {LINK_PAIRS} needed")
    sites.sort(key=lambda p: (abs(p["row"] - EDGE_CLOCK_ROW), p["row"]))
    sites = sites[:LINK_PAIRS]

    def nearest_middle(group, reference):
        distances = [abs(p["row"] - EDGE_CLOCK_ROW) for p in reference]
        middle = (min(distances) + max(distances)) / 2
        return sorted(group, key=lambda p: abs(abs(p["row"] - EDGE_CLOCK_ROW) - middle))

    bank6 = [p for p in sites if p["bank"] == 6]
    bank7 = [p for p in sites if p["bank"] == 7]
    clock, frame = sorted(nearest_middle(bank6, sites)[:2], key=lambda p: p["row"])
    upper_frame = nearest_middle(bank7, bank7)[0]
    plan.take_pair("link_clk", clock, "link", "out")
    plan.take_pair("link_frame[0]", frame, "link", "out")
    plan.take_pair("link_frame[1]", upper_frame, "link", "out")
    lanes = sorted((p for p in sites if p not in (clock, frame, upper_frame)), key=lambda p: p["row"])
    for lane, pin in enumerate(lanes):
        plan.take_pair(f"link_data[{lane}]", pin, "link", "out")
    bank7_lanes = [lane for lane, pin in enumerate(lanes) if pin["bank"] == 7]
    if bank7_lanes != list(range(BANK7_LANES)):
        raise PlanError(f"bank 7 carries lanes {bank7_lanes}, wanted 0 to {BANK7_LANES - 1}")

    # CREDIT RETURN AND BOARD RESET
    credit = plan.free(lambda p: p["bank"] == 3 and p["pio"] == "A" and not p["function"])
    credit.sort(key=lambda p: p["row"])
    plan.take_pair("link_credit", credit[0], "credit", "in")
    reset = plan.free(lambda p: p["bank"] == 7 and p["pio"] == "C" and not p["function"])
    reset.sort(key=lambda p: p["row"])
    plan.take("board_rst_n", reset[0], "LVCMOS25", "board", "in")

    # BOTTOM BANK
    bottom = sorted(plan.free(lambda p: p["bank"] == 4), key=lambda p: (p["col"], p["pio"]))
    bottom_ports = [("mgmt_txc", "out"), ("mgmt_tx_ctl", "out")]
    bottom_ports += [(f"mgmt_txd[{bit}]", "out") for bit in range(4)]
    bottom_ports += [("phy_mdc", "out"), ("phy_mdio", "inout"), ("phy_rst_n", "out"),
                     ("pps_in", "in"), ("programn_out", "out")]
    if len(bottom) < len(bottom_ports):
        raise PlanError("bank 4 is too small")
    for (name, direction), pin in zip(bottom_ports, bottom):
        group = "mgmt_tx" if name.startswith("mgmt") else "board"
        plan.take(name, pin, "LVCMOS25", group, direction)

    # CONFIGURATION FLASH
    flash = [("qspi_cs_n", "SN/CSN", "out"), ("qspi_dq[0]", "D0/MOSI/IO0", "inout"),
             ("qspi_dq[1]", "D1/MISO/IO1", "inout"), ("qspi_dq[2]", "D2/IO2", "inout"),
             ("qspi_dq[3]", "D3/IO3", "inout")]
    for name, function, direction in flash:
        plan.take(name, by_function(pins, function), "LVCMOS33", "flash", direction)

    return plan, pclkt, sides


# OUTPUT

def lpf_text(plan):
    lines = ["# Generated by flow/pinplan.py from the Trellis I/O database. Do not edit.", ""]
    groups = {}
    for row in plan.rows:
        groups.setdefault(row["group"], []).append(row)
    clocks = {row["port"]: row for row in groups["clock"]}

    def emit(title, rows):
        lines.append(f"# {title}")
        for row in rows:
            lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]["name"]}";')
            extra = " SLEWRATE=FAST" if row["group"] == "mgmt_tx" else ""
            lines.append(f'IOBUF PORT "{row["port"]}" IO_TYPE={row["iotype"]}{extra};')
            if row["port"] == "ref_clk":
                lines.append(f'FREQUENCY PORT "{row["port"]}" {REFERENCE_CONSTRAINT_MHZ} MHZ;')
            elif row["group"] == "clock":
                lines.append(f'FREQUENCY PORT "{row["port"]}" {RGMII_HZ} MHZ;')
        lines.append("")

    emit("REFERENCE CLOCK", [clocks["ref_clk"]])
    for port_index in range(8):
        emit(f"CAPTURE PORT {port_index}",
             [clocks[f"cap_rxc[{port_index}]"]] + groups[f"rgmii{port_index}"])
    emit("MANAGEMENT RECEIVE", [clocks["mgmt_rxc"]] + groups["rgmii8"])
    emit("MANAGEMENT TRANSMIT", groups["mgmt_tx"])
    emit("LINK", groups["link"])
    emit("CREDIT RETURN", groups["credit"])
    emit("BOARD", groups["board"])
    emit("CONFIGURATION FLASH", groups["flash"])
    return "\n".join(lines).rstrip() + "\n"


def rst_table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out


def doc_text(plan, pclkt, sides, pins, pll_pads):
    count = {side: len(sides.get(side, [])) for side in ("top", "bottom", "left", "right")}
    clocks_from_pins = 10
    side_needed = clocks_from_pins - count["top"]
    moved = 9 - (count["top"] - 1)
    package_pins = len(pins)
    port_pins = len(plan.used)

    bank_use = {}
    for name, port in plan.used.items():
        bank_use[pins[name]["bank"]] = bank_use.get(pins[name]["bank"], 0) + 1
    bank_size = {}
    for p in pins.values():
        bank_size[p["bank"]] = bank_size.get(p["bank"], 0) + 1

    def free_pairs(side):
        total = 0
        for p in pins.values():
            if p["side"] == side and p["pio"] == "A" and p["bank"] in LVDS_OUTPUT_BANKS:
                mate = partner(pins, p)
                if p["name"] not in plan.used and mate["name"] not in plan.used:
                    total += 1
        return total

    def all_pairs(side):
        return sum(1 for p in pins.values()
                   if p["side"] == side and p["pio"] == "A" and p["bank"] in LVDS_OUTPUT_BANKS)

    text = [
        ".. Generated by flow/pinplan.py from the Trellis I/O database. Do not edit.",
        "",
        "Pin and bank plan",
        "=================",
        "",
        f"The design uses {port_pins} of the {package_pins} user pins of the {DEVICE}-8BG554"
        f" ({PACKAGE}). The generator reads the Trellis I/O database, applies the placement"
        " rules below and writes this table and the pin file. A pin is never moved by hand.",
        "",
        "Banks",
        "-----",
        "",
    ]
    bank_rows = []
    side_of_bank = {}
    for p in pins.values():
        side_of_bank[p["bank"]] = p["side"]
    lanes_in = {bank: sorted(int(row["port"][10:-1]) for row in plan.rows
                             if row["port"].startswith("link_data[") and row["pin"]["bank"] == bank)
                for bank in (6, 7)}
    spare_left = {0: "no spare LVDS pair is left", 1: "one spare LVDS pair is left"}.get(
        free_pairs("left"), f"{free_pairs('left')} spare LVDS pairs are left")
    spare = [p for p in pins.values() if p["side"] == "left" and p["name"] not in plan.used
             and re.match(r"(GR_PCLK|PCLKT|\w+_GPLL)", p["function"])]
    spare.sort(key=lambda p: (p["row"], p["pio"]))
    named = [f"{p['name']} ({p['function']})" for p in spare]
    spare_clock_pins = ", ".join(named[:-1]) + " and " + named[-1] if len(named) > 1 else "".join(named)
    pin_functions = ", ".join(f"{row['pin']['name']} ({row['pin']['function']})" for row in plan.rows
                              if row["port"].startswith("link_data[") and row["pin"]["function"])
    contents = {
        0: "RGMII receive data, two top clock inputs",
        1: "RGMII receive data, two top clock inputs",
        2: "two receive clocks",
        3: "credit pair, management receive clock",
        4: "management transmit, MDC, MDIO, PHY reset, PPS, PROGRAMN drive",
        6: f"link lanes {lanes_in[6][0]} to {lanes_in[6][-1]}, clock pair, frame pair 0, one receive clock",
        7: f"link lanes {lanes_in[7][0]} to {lanes_in[7][-1]}, frame pair 1, two receive clocks, board reset",
        8: "configuration flash",
    }
    for bank in sorted(bank_size):
        bank_rows.append([str(bank), side_of_bank[bank], f"{BANK_VOLTAGE[bank]} V",
                          f"{bank_use.get(bank, 0)} of {bank_size[bank]}", contents[bank]])
    text += rst_table(["bank", "side", "VCCIO", "pins used", "contents"], bank_rows)
    text += [
        "",
        "Every 2.5 V single-ended pin is LVCMOS25 and the flash pins are LVCMOS33. The flash clock"
        " leaves through ``USRMCLK`` on the dedicated configuration clock pin, so it has no entry here.",
        "",
        "Clock pins",
        "----------",
        "",
        "nextpnr gives a dedicated path onto the global network only from a PCLKT pin. The"
        f" package has {len(pclkt)} of them: {count['top']} on the top, {count['left']} on the left,"
        f" {count['right']} on the right and {count['bottom']} on the bottom. Nine RGMII receive"
        f" clocks and ``ref_clk`` make {clocks_from_pins} clocks from pins, so at least"
        f" {side_needed} must enter on the sides even when every top PCLKT pin carries a receive clock.",
        "",
        "The rule that RGMII sits on the top and bottom and the rule that clocks enter on PCLKT pins"
        f" therefore cannot both hold. The top takes {count['top'] - 1} receive clocks and ``ref_clk``,"
        f" and the other {moved} receive clocks move to side PCLKT pins. ``ref_clk`` takes PCLKT1_1,"
        " because that pin reaches its clock buffer only through general routing, which no"
        " source-synchronous budget can absorb. Every RXD and RX_CTL stays on"
        " the top edge, so each side-clocked port has its clock and data on different edges and"
        " carries the longer clock insertion in its own RGMII budget. The bottom has no PCLKT pin,"
        " so it takes no receive port.",
        "",
        "On the sides the C pins are used first, because a PCLKT pin on an A pin removes one true"
        " LVDS pair. One A pin is still needed on each side, since each side has only two C-pin"
        " PCLKT pins and three clocks.",
        "",
    ]
    clock_rows = []
    for row in sorted(plan.rows, key=lambda r: r["pin"]["side"] + r["pin"]["name"]):
        if row["group"] == "clock":
            pin = row["pin"]
            clock_rows.append([f"``{row['port']}``", pin["name"], pin["function"], pin["side"],
                               str(pin["bank"]), pin["pio"]])
    text += rst_table(["port", "pin", "function", "side", "bank", "PIO"], clock_rows)
    port_on = {row["pin"]["name"]: row["port"] for row in plan.rows}
    pll_role = {"UL": "link PLL", "UR": "cell PLL", "LL": "unused", "LR": "unused"}
    pll_rows = []
    for corner in ("UL", "UR", "LL", "LR"):
        pads = ", ".join(f"{pad} (``{port_on[pad]}``)" if pad in port_on else f"{pad} (free)"
                         for pad in pll_pads[corner])
        pll_rows.append([corner, pll_role[corner], pads])
    free_pll_pads = [pad for corner in ("UL", "LL") for pad in pll_pads[corner] if pad not in port_on]
    text += [
        "",
        "Each corner PLL can take its reference straight from a few pads, which the Trellis routing data"
        " lists for the reference selector of the PLL's tile. Only the two left-corner PLLs reach the"
        " left edge clocks, so the floorplan fixes the link PLL in the upper left and the cell PLL in"
        " the upper right.",
        "",
    ]
    text += rst_table(["corner", "holds", "pads with a dedicated reference path"], pll_rows)
    text += [
        "",
        "``ref_clk`` on E13 is a reference pad of the upper-right PLL only. nextpnr uses none of these"
        " paths while ``ref_clk`` also clocks logic. It feeds both PLLs from the ``ref_clk`` global"
        " instead, as *Clock and reset plan* (Reference clock into the PLLs) describes, where the"
        f" choice between E13 and the free left-corner reference pad {', '.join(free_pll_pads)} is made.",
        "",
        "LVDS pairs",
        "----------",
        "",
        "A true LVDS output driver exists only on the A pin of an A/B pair in the left and right"
        " banks (2, 3, 6 and 7). The top and bottom banks offer emulated LVDS outputs only. This"
        " follows the I/O section of the ECP5 and ECP5-5G sysI/O Usage Guide, and the Trellis"
        " database agrees, since only the left and right PIC tiles have an ``OUTPUT_LVDS`` setting"
        " and only for PIO A. The complement pin is driven by the same buffer and is listed as"
        " taken.",
        "",
        f"Every output pair of the link sits on the left. Bank 7 carries lanes {lanes_in[7][0]} to"
        f" {lanes_in[7][-1]} and frame pair 1, and bank 6 carries lanes {lanes_in[6][0]} to {lanes_in[6][-1]},"
        " the clock pair and frame pair 0. One ECLKSYNCB in the edge-clock tile between the two banks"
        f" (row {EDGE_CLOCK_ROW}) drives the edge clock of bank 6 and, through the neighbour connection,"
        " that of bank 7, and the CLKDIVF takes the same edge clock. Both frame pairs carry the same"
        " pattern, so the far end finds the word boundary of each bank from that bank's own frame pair."
        " The clock pair and frame pair 0 sit in the middle of the lanes' distance from the edge-clock"
        " tile, and frame pair 1 in the middle of bank 7. The credit return pair is an LVDS input on"
        " the first free A/B pair of bank 3.",
        "",
        f"Of the {all_pairs('left')} A/B pairs on the left, {free_pairs('left') + LINK_PAIRS} can carry"
        f" LVDS and the link takes {LINK_PAIRS} of them, so {spare_left} on the left. The right side has"
        f" {free_pairs('right') + 1} of {all_pairs('right')} (1 carries the credit return).",
        "",
        f"Lanes sit on pins with a clock or PLL function: {pin_functions}. On the left,"
        f" {spare_clock_pins} stay free. No requirement needs them, since every receive clock and"
        " ``ref_clk`` already have their pins.",
        "",
        "Pin table",
        "---------",
        "",
    ]
    if free_pairs("right") + 1 < 18:
        raise PlanError("the right side keeps fewer than 18 A/B pairs, so the link could not move there")
    table = []
    group_order = ["clock"] + [f"rgmii{index}" for index in range(9)]
    group_order += ["mgmt_tx", "link", "credit", "board", "flash"]
    for row in sorted(plan.rows, key=lambda r: group_order.index(r["group"])):
        pin = row["pin"]
        table.append([f"``{row['port']}``", row["direction"], pin["name"], str(pin["bank"]),
                      f"R{pin['row']}C{pin['col']}{pin['pio']}", row["iotype"],
                      pin["function"] or "", row["note"]])
    text += rst_table(["port", "dir", "pin", "bank", "site", "I/O type", "function", "note"], table)
    return "\n".join(line.rstrip() for line in text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", DEFAULT_DB))
    parser.add_argument("--lpf", default="constraints/massicot.lpf")
    parser.add_argument("--doc", default="doc/pins.rst")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        pins = load_pins(args.db)
        plan, pclkt, sides = build(pins)
        pll_pads = pll_reference_pads(args.db, pins)
        outputs = {args.lpf: lpf_text(plan), args.doc: doc_text(plan, pclkt, sides, pins, pll_pads)}
    except PlanError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1

    status = 0
    for path, text in outputs.items():
        if args.check:
            try:
                with open(path) as handle:
                    current = handle.read()
            except OSError:
                current = None
            if current != text:
                print(f"pinplan: {path} differs from the generated plan", file=sys.stderr)
                status = 1
        else:
            with open(path, "w") as handle:
                handle.write(text)
    if status == 0:
        print(f"pinplan: {len(plan.used)} pins, {len(plan.rows)} ports", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
