#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from pinplan import DEFAULT_DB, PlanError, load_pins

# EBR SITES
# The LFE5U-85F has four EBR rows of 52 sites at these columns, each site named X<x>/Y<y>/EBR<n>
# with n counting 0 to 3 along the row.
EBR_COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51,
               53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100,
               102, 105, 107, 109, 111, 114, 116, 118, 120]
EBR_ROWS = [22, 46, 70, 82]


def site(row, index):
    return f"X{EBR_COLUMNS[index]}/Y{row}/EBR{index % 4}"


# BUFFER
# Groups 0 and 1 share row 46 and groups 2 and 3 row 70, each group in 16 neighbouring sites.
# Inside a group the four banks of one part sit side by side, so each first-level read select
# and each copy of the write word serves four neighbouring EBRs.
BUFFER_FIRST_SITE = 10


def buffer_site(bank, part):
    group = bank // 4
    row = 46 if group < 2 else 70
    index = BUFFER_FIRST_SITE + 16 * (group % 2) + 4 * part + bank % 4
    return site(row, index)


# PORT FIFOS
# Row 22 lies under the capture ports' pins on the top edge, which run from port 0 on the left to
# port 7 on the right. Each port gets five neighbouring sites, its two crossing-FIFO EBRs and then
# its three descriptor-FIFO EBRs.
PORT_FIRST_SITE = 6


def crossing_site(port, part):
    return site(22, PORT_FIRST_SITE + 5 * port + part)


def descriptor_site(port, part):
    return site(22, PORT_FIRST_SITE + 5 * port + 2 + part)


RULES = [
    (re.compile(r"^u_cell_core\.buffer\.banks\[(\d+)\]\.parts\[(\d+)\]\.ebr$"),
     lambda m: buffer_site(int(m[1]), int(m[2])), 64),
    (re.compile(r"^capture\[(\d+)\]\.u_port\.crossing_fifo\.deep_mem\.0\.(\d+)$"),
     lambda m: crossing_site(int(m[1]), int(m[2])), 16),
    (re.compile(r"^u_cell_core\.ports\[(\d+)\]\.queue\.ram\.0\.(\d+)$"),
     lambda m: descriptor_site(int(m[1]), int(m[2])), 24),
]


# PLLS
# Only the two left-corner PLLs reach the left edge-clock tile on a dedicated wire, and nextpnr
# stops when the link PLL's CLKOP cannot reach the ECLKSYNCB that way. Left to itself it puts the
# first PLL of its cell order next to ref_clk on E13, which is the upper-right PLL, so the link PLL
# is fixed in the upper left and the cell PLL takes the upper right.
PLL_SITES = {"u_clock_gen.link_pll": "X1/Y4/EHXPLL_UL", "u_clock_gen.cell_pll": "X125/Y4/EHXPLL_UR"}


# DELAY CONTROL STAGES
# MOVE and DIRECTION of a port's five DELAYF leave ref_clk through one register pair that must sit
# beside the pins, because the crossing is bounded at one ref_clk period. nextpnr does not time
# the path into the DELAYF, so left alone it puts the pair anywhere between the controller and the
# pins. Each pair is fixed in the first slice row inside the edge, at the middle of its pins.
STAGE_CELL = re.compile(r"^(capture\[(\d+)\]\.u_pins|u_mgmt_io)\.stage_(move|direction)_TRELLIS_FF_Q$")
STAGE_ROWS = {"top": 2, "bottom": 93}


def port_pins(lpf_path, port):
    if port is None:
        names = ["mgmt_rx_ctl"] + [f"mgmt_rxd[{bit}]" for bit in range(4)]
    else:
        names = [f"cap_rx_ctl[{port}]"] + [f"cap_rxd[{4 * port + bit}]" for bit in range(4)]
    sites = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', open(lpf_path).read()))
    missing = [name for name in names if name not in sites]
    if missing:
        sys.exit(f"floorplan: FAIL, no site for {', '.join(missing)} in {lpf_path}")
    return [sites[name] for name in names]


def stage_sites(top, lpf_path, db_root):
    try:
        pins = load_pins(db_root)
    except PlanError as error:
        sys.exit(f"floorplan: FAIL, {error}")
    pairs = {}
    for name, cell in top["cells"].items():
        match = STAGE_CELL.match(name)
        if match:
            port = None if match[2] is None else int(match[2])
            pairs.setdefault(port, {})[match[3]] = (name, cell)

    placed = {}
    used = set()
    for port in sorted(pairs, key=lambda p: -1 if p is None else p):
        if set(pairs[port]) != {"move", "direction"}:
            sys.exit(f"floorplan: FAIL, port {port} lacks a MOVE or DIRECTION stage")
        sides = {pins[site]["side"] for site in port_pins(lpf_path, port)}
        if len(sides) != 1 or sides - set(STAGE_ROWS):
            sys.exit(f"floorplan: FAIL, the pins of port {port} are not on one of {sorted(STAGE_ROWS)}")
        columns = sorted(pins[site]["col"] for site in port_pins(lpf_path, port))
        x, y = columns[len(columns) // 2], STAGE_ROWS[sides.pop()]
        slice_name = next(f"X{x}/Y{y}/SLICE{letter}" for letter in "ABCD"
                          if f"X{x}/Y{y}/SLICE{letter}" not in used)
        used.add(slice_name)
        for flop, signal in enumerate(("move", "direction")):
            name, cell = pairs[port][signal]
            cell["attributes"]["BEL"] = f"{slice_name}.FF{flop}"
            placed[name] = cell["attributes"]["BEL"]
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lpf", default="constraints/massicot.lpf")
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", DEFAULT_DB))
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    top = design["modules"]["massicot_top"]

    placed = {}
    counts = [0] * len(RULES)
    for name, cell in top["cells"].items():
        if cell["type"] != "DP16KD":
            continue
        for number, (pattern, where, _) in enumerate(RULES):
            match = pattern.match(name)
            if match:
                bel = where(match)
                if bel in placed.values():
                    sys.exit(f"floorplan: {name} and another cell both want {bel}")
                placed[name] = bel
                cell["attributes"]["BEL"] = bel
                counts[number] += 1
                break

    # A rule that finds fewer cells than it expects means the RTL's names changed, and the run
    # stops rather than place and route without its floorplan.
    failed = False
    for (pattern, _, expected), found in zip(RULES, counts):
        print(f"floorplan: {found:3d} of {expected:3d} EBR fixed by {pattern.pattern}")
        if found != expected:
            failed = True
    if failed:
        sys.exit("floorplan: FAIL, a rule did not find all its cells")

    for name, bel in PLL_SITES.items():
        cell = top["cells"].get(name)
        if cell is None or cell["type"] != "EHXPLLL":
            sys.exit(f"floorplan: FAIL, no PLL {name} to fix at {bel}")
        cell["attributes"]["BEL"] = bel
        print(f"floorplan: {name} fixed at {bel}")

    stages = stage_sites(top, args.lpf, args.db)
    if len(stages) != 18:
        sys.exit(f"floorplan: FAIL, {len(stages)} delay control stages found, 18 expected")
    for name, bel in stages.items():
        print(f"floorplan: {name} fixed at {bel}")

    # nextpnr hands out globals in the reverse of the order in which it holds the buffers, those it
    # inserts itself first. The buffers of the pin clocks go to the front of the netlist, so they
    # come last, after ref_clk, cell_clk and link_sclk have taken globals that reach block RAM.
    buffers_first = {name: cell for name, cell in top["cells"].items() if cell["type"] == "DCCA"}
    buffers_first.update((name, cell) for name, cell in top["cells"].items() if cell["type"] != "DCCA")
    top["cells"] = buffers_first

    json.dump(design, open(args.output, "w"))
    print(f"floorplan: {len(placed)} EBR fixed, written to {args.output}")


if __name__ == "__main__":
    main()
