#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

DEVICE = "LFE5U-85F"
DEFAULT_DB = "/usr/local/share/trellis/database"
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8"]

CLOCK_CELLS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0", "CLKDIVF": "CLKI",
               "TRELLIS_ECLKBUF": "ECLKI"}
SINK_CELLS = set(CLOCK_CELLS) | {"IOLOGIC", "SIOLOGIC", "EHXPLLL"}

# RGMII RECEIVE FIGURES (ns)
RGMII_SETUP = 1.0          # TsetupR, receiver, PHY internal delay on (assumed met by the PHY)
RGMII_HOLD = 1.0           # TholdR
BOARD_SKEW = 0.05          # RXC against RXD and RX_CTL, each way (assumed)
WINDOW_SETUP = 0.52        # GDDRX1 centred receive with a PCLK clock, at the factory taps (assumed)
WINDOW_HOLD = 0.52
FACTORY_TAPS = 39          # DEL_MODE SCLK_CENTERED
TAP_STEP = 0.025           # assumed
TAP_SPREAD = 0.20          # of the taps added to or taken from the factory setting (assumed)
INSERTION_SPREAD = 0.5     # of the estimated extra clock insertion (assumed)
DETOUR_SPREAD = 1.0        # of a clock detour through general routing, which changes with every run
# The dedicated clock wire is taken to be as fast per tile as an x6 general wire (assumed).
RATE_ARC = "span6he_to_span6he_e6"
RATE_TILES = 6


class BudgetError(Exception):
    pass


# EXTRACTION
# This part runs inside nextpnr, which alone knows the delay class of every pip.

def extract(ctx, routed_path, out_path):
    with open(routed_path) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    bel_cell = {}
    cell_type = {}
    driver_of = {}
    for name, cell in module["cells"].items():
        cell_type[name] = cell["type"]
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if bel:
            bel_cell[bel] = name
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    driver_of[bit] = (name, port)

    records = []
    nets = {}
    seen = set()
    for net_name, net in module["netnames"].items():
        routing = net["attributes"].get("ROUTING")
        bits = tuple(net["bits"])
        if not routing or bits in seen:
            continue
        seen.add(bits)
        fields = routing.split(";")
        uphill = {fields[i]: fields[i + 1] for i in range(0, len(fields) - 2, 3)}
        driver = driver_of.get(bits[0], (None, None))
        nets[net_name] = {"driver": driver[0], "driver_port": driver[1], "bits": list(bits)}

        for wire in uphill:
            bel_pins = ctx.getWireBelPins(wire)
            sinks = []
            for bel_pin in bel_pins:
                cell = bel_cell.get(bel_pin.bel)
                if cell and cell_type[cell] in SINK_CELLS and (cell, bel_pin.pin) != driver:
                    sinks.append((cell, bel_pin.pin))
            if not sinks:
                continue

            delay = 0
            pips = 0
            fabric = False
            root = wire
            while uphill.get(root):
                pip = uphill[root]
                delay += ctx.getPipDelay(pip).maxDelay()
                pips += 1
                root = ctx.getPipSrcWire(pip)
                fabric = fabric or "PCLKCIB" in root
            complete = False
            root_pins = ctx.getWireBelPins(root)
            for bel_pin in root_pins:
                if bel_cell.get(bel_pin.bel) == driver[0]:
                    complete = True
            for cell, pin in sinks:
                records.append({"net": net_name, "cell": cell, "type": cell_type[cell], "pin": pin,
                                "wire": wire, "delay_ps": delay, "pips": pips, "root": root,
                                "complete": complete, "fabric": fabric})

    cells = {name: {"type": cell["type"], "bel": cell["attributes"].get("NEXTPNR_BEL", ""),
                    "connections": cell["connections"],
                    "del_value": cell.get("parameters", {}).get("DELAY.DEL_VALUE")}
             for name, cell in module["cells"].items()
             if cell["type"] in SINK_CELLS or cell["type"] == "TRELLIS_IO"}
    with open(out_path, "w") as handle:
        json.dump({"routed": routed_path, "records": records, "nets": nets, "cells": cells}, handle)


# READING

def run_nextpnr(routed_path, work_dir):
    out_path = os.path.join(work_dir, "delays.json")
    if os.path.exists(out_path):
        os.remove(out_path)
    env = dict(os.environ, IO_DELAYS_ROUTED=os.path.abspath(routed_path), IO_DELAYS_OUT=out_path)
    command = NEXTPNR + ["--json", routed_path, "--run", os.path.abspath(__file__), "--threads", "1",
                         "--log", os.path.join(work_dir, "extract.log")]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                text=True)
    except OSError as error:
        raise BudgetError(f"cannot run {command[0]}: {error.strerror}")
    if result.returncode != 0 or not os.path.exists(out_path):
        tail = result.stderr.strip().splitlines()[-3:]
        raise BudgetError(f"nextpnr could not read {routed_path}: {' | '.join(tail)}")
    with open(out_path) as handle:
        return json.load(handle)


def load_trellis(db_root):
    timing = os.path.join(db_root, "ECP5", "timing", "speed_8")
    try:
        with open(os.path.join(timing, "cells.json")) as handle:
            cells = json.load(handle)
        with open(os.path.join(timing, "interconnect.json")) as handle:
            interconnect = json.load(handle)
        with open(os.path.join(db_root, "ECP5", DEVICE, "iodb.json")) as handle:
            iodb = json.load(handle)
    except (OSError, ValueError) as error:
        raise BudgetError(f"cannot read the Trellis database under {db_root}: {error}")

    def arc(cell, kind, **match):
        for entry in cells.get(cell, []):
            if entry["type"] == kind and all(entry.get(key) == value for key, value in match.items()):
                return entry
        raise BudgetError(f"Trellis speed_8 has no {kind} {match} for {cell}")

    pad = arc("PIO:IOTYPE=LVCMOS25", "IOPath", from_pin="PAD", to_pin="PADDI")["rising"]
    iddr = arc("IOLOGIC:MODE=IDDRX1F", "SetupHold", pin="DI")
    oddr_data = arc("IOLOGIC:MODE=ODDRX2F", "SetupHold", pin="TXDATA0")
    oddr_sclk = arc("IOLOGIC:MODE=ODDRX2F", "SetupHold", pin=["posedge", "CLK"])
    if RATE_ARC not in interconnect:
        raise BudgetError(f"Trellis speed_8 has no interconnect class {RATE_ARC}")
    rate = interconnect[RATE_ARC]["delay"][2] / RATE_TILES / 1000.0

    rows = [m["row"] for m in iodb["pio_metadata"]]
    cols = [m["col"] for m in iodb["pio_metadata"]]
    centre = ((min(cols) + max(cols)) / 2.0, (min(rows) + max(rows)) / 2.0)
    top_pclkt = [abs(m["col"] - centre[0]) + abs(m["row"] - centre[1]) for m in iodb["pio_metadata"]
                 if m.get("function", "").startswith("PCLKT") and m["row"] == min(rows)]
    if not top_pclkt:
        raise BudgetError(f"{DEVICE} has no PCLKT pin on the top edge in the I/O database")
    return {
        "pad_ns": [value / 1000.0 for value in pad],
        "iddr_setup_ns": iddr["setup"][2] / 1000.0,
        "iddr_hold_ns": iddr["hold"][2] / 1000.0,
        "oddr_data_setup_ns": oddr_data["setup"][2] / 1000.0,
        "oddr_data_hold_ns": oddr_data["hold"][2] / 1000.0,
        "oddr_sclk_setup_ns": oddr_sclk["setup"][2] / 1000.0,
        "oddr_sclk_hold_ns": oddr_sclk["hold"][2] / 1000.0,
        "rate_ns_per_tile": rate,
        "centre": centre,
        "reference_tiles": sum(top_pclkt) / len(top_pclkt),
    }


def load_report(path, data_nets):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise BudgetError(f"cannot read {path}: {error}")
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            raise BudgetError(f"{path} has no '{section}' section (run nextpnr with --report and "
                              "--detailed-timing-report)")
    found = {}
    for entry in report["detailed_net_timings"]:
        if entry.get("net") in data_nets:
            delays = [endpoint["delay"][-1] for endpoint in entry.get("endpoints", [])]
            if not delays:
                raise BudgetError(f"{path}: net {entry['net']} has no endpoint delay")
            found[entry["net"]] = max(delays)
    missing = sorted(set(data_nets) - set(found))
    if missing:
        raise BudgetError(f"{path} has no timing for {len(missing)} receive nets, first {missing[0]}")
    return found


# CHAINS

class Design:
    def __init__(self, extracted):
        self.nets = extracted["nets"]
        self.cells = extracted["cells"]
        self.sink = {}
        for record in extracted["records"]:
            key = (record["cell"], record["pin"])
            if key not in self.sink or record["delay_ps"] > self.sink[key]["delay_ps"]:
                self.sink[key] = record

    def record(self, cell, pin):
        if (cell, pin) not in self.sink:
            raise BudgetError(f"no routed net reaches {cell} pin {pin}")
        return self.sink[(cell, pin)]

    def chain(self, cell, pin):
        # Walks from a sink back through clock buffers to the pin or PLL that starts it.
        steps = []
        while True:
            record = self.record(cell, pin)
            steps.append(record)
            driver = self.nets[record["net"]]["driver"]
            if driver is None:
                raise BudgetError(f"net {record['net']} has no driver")
            kind = self.cells.get(driver, {}).get("type")
            if kind not in CLOCK_CELLS:
                return driver, steps
            cell, pin = driver, CLOCK_CELLS[kind]

    def position(self, cell):
        match = re.match(r"X(\d+)/Y(\d+)/", self.cells.get(cell, {}).get("bel", ""))
        if not match:
            raise BudgetError(f"{cell} is not placed")
        return int(match.group(1)), int(match.group(2))


def chain_ps(steps):
    return sum(step["delay_ps"] for step in steps)


# RGMII RECEIVE

def rgmii_ports():
    ports = []
    for index in range(8):
        pins = [f"cap_rx_ctl[{index}]"] + [f"cap_rxd[{4 * index + bit}]" for bit in range(4)]
        ports.append((f"capture {index}", f"cap_rxc[{index}]", pins))
    ports.append(("management", "mgmt_rxc", ["mgmt_rx_ctl"] + [f"mgmt_rxd[{bit}]" for bit in range(4)]))
    return ports


def parameter_value(text):
    return int(text, 2) if re.fullmatch(r"[01]{32}", text) else int(text)


def delay_settings(design, label, pins):
    # Each input must be an adjustable DELAYF packed into its I/O logic, all five at one setting.
    settings = set()
    for pin in pins:
        cell = design.cells.get(f"{pin}$tr_io$IOL", {})
        if cell.get("del_value") is None:
            raise BudgetError(f"{label}: {pin} has no delay setting in its I/O logic")
        missing = [port for port in ("LOADN", "MOVE", "DIRECTION") if not cell["connections"].get(port)]
        if missing:
            raise BudgetError(f"{label}: {pin} delay has no {', '.join(missing)}, so it is not a DELAYF")
        settings.add(parameter_value(cell["del_value"]))
    if len(settings) != 1:
        raise BudgetError(f"{label}: the five delays are routed with DEL_VALUE {sorted(settings)}")
    return settings.pop()


def port_budgets(design, trellis, report_delays):
    centre_x, centre_y = trellis["centre"]
    rate = trellis["rate_ns_per_tile"]
    rows = []
    for label, clock, pins in rgmii_ports():
        chains = []
        data_ps = []
        for pin in pins:
            iologic = f"{pin}$tr_io$IOL"
            if iologic not in design.cells:
                raise BudgetError(f"{label}: no I/O logic cell {iologic} in the routed design")
            source, steps = design.chain(iologic, "CLK")
            if not source.startswith(clock):
                raise BudgetError(f"{label}: {pin} is clocked from {source}, not {clock}")
            chains.append(steps)
            data_ps.append(design.record(iologic, "PADDI")["delay_ps"] + design.record(iologic, "DI")["delay_ps"])
        worst = max(chains, key=chain_ps)
        entry = worst[-1]
        if entry["type"] != "DCCA":
            raise BudgetError(f"{label}: {clock} reaches its I/O logic without a DCC")

        x, y = design.position(f"{clock}$tr_io")
        rows.append({"label": label, "clock": clock,
                     "side": "top" if y == 0 else ("left" if x == 0 else "right"),
                     "tiles": abs(x - centre_x) + abs(y - centre_y),
                     "dcc_ps": entry["delay_ps"], "tree_ps": chain_ps(worst[:-1]), "fabric": entry["fabric"],
                     "incomplete": [s["root"] for s in worst if not s["complete"]],
                     "data_ps": max(data_ps), "routed_taps": delay_settings(design, label, pins),
                     "report_ns": max(report_delays.get(f"{pin}$TRELLIS_IO_IN", 0.0) for pin in pins)})

    dedicated = [row["dcc_ps"] for row in rows if not row["fabric"]]
    if not dedicated:
        raise BudgetError("no receive clock reaches its DCC on a dedicated route")
    reference = trellis["reference_tiles"]
    dedicated_ps = min(dedicated)
    setup_base = RGMII_SETUP - BOARD_SKEW - WINDOW_SETUP
    hold_base = RGMII_HOLD - BOARD_SKEW - WINDOW_HOLD
    for row in rows:
        length = (row["tiles"] - reference) * rate
        detour = (row["dcc_ps"] - dedicated_ps) / 1000.0 if row["fabric"] else 0.0
        extra = length + detour
        spread = abs(length) * INSERTION_SPREAD + detour * DETOUR_SPREAD
        taps = min(127, max(0, FACTORY_TAPS + round(extra / TAP_STEP)))
        shift = (taps - FACTORY_TAPS) * TAP_STEP
        row.update({
            "detour_ns": detour, "extra_ns": extra, "taps": taps, "shift_ns": shift,
            "setup_ns": setup_base - shift + extra,
            "hold_ns": hold_base + shift - extra,
            "setup_worst_ns": setup_base - shift - abs(shift) * TAP_SPREAD + extra - spread,
            "hold_worst_ns": hold_base + shift - abs(shift) * TAP_SPREAD - extra - spread,
        })
    return rows, reference


def print_ports(rows, reference, trellis):
    pad = trellis["pad_ns"]
    print(f"Trellis: LVCMOS25 pad {pad[0]:.3f}/{pad[1]:.3f}/{pad[2]:.3f} ns, IDDRX1F setup "
          f"{trellis['iddr_setup_ns']:.3f} ns hold {trellis['iddr_hold_ns']:.3f} ns, "
          f"x6 wire {trellis['rate_ns_per_tile'] * 1000:.1f} ps a tile")
    print(f"centre switch at column {trellis['centre'][0]:.1f}, row {trellis['centre'][1]:.1f}; "
          f"top PCLKT reference {reference:.1f} tiles")
    print(f"{'port':<12} {'clock':<12} {'side':<6} {'tiles':>5} {'to DCC':>6} {'tree':>5} {'data':>5} "
          f"{'report':>6} {'detour':>6} {'extra':>6} {'taps':>4} {'setup':>6} {'hold':>6} {'s wst':>6} {'h wst':>6}")
    for row in rows:
        print(f"{row['label']:<12} {row['clock']:<12} {row['side']:<6} {row['tiles']:>5.1f} "
              f"{row['dcc_ps']:>6} {row['tree_ps']:>5} {row['data_ps']:>5} {row['report_ns']:>6.2f} "
              f"{row['detour_ns']:>6.3f} {row['extra_ns']:>6.3f} {row['taps']:>4} {row['setup_ns']:>6.3f} "
              f"{row['hold_ns']:>6.3f} {row['setup_worst_ns']:>6.3f} {row['hold_worst_ns']:>6.3f}")
    stops = sorted({root for row in rows for root in row["incomplete"]})
    if stops:
        print(f"clock routes that stop without a pip at: {', '.join(stops[:4])}"
              f"{' ...' if len(stops) > 4 else ''} ({len(stops)} wires)")


def taps_line(rows):
    ordered = [row["taps"] for row in rows[::-1]]
    return "{" + ", ".join(f"8'd{taps}" for taps in ordered) + "}"


def rtl_taps(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise BudgetError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"localparam\s+\[71:0\]\s+RX_DELAY_TAPS\s*=\s*([^;]+);", text)
    if not match:
        raise BudgetError(f"{path} has no RX_DELAY_TAPS localparam")
    value = re.sub(r"\s+", " ", match.group(1).strip())
    repeated = re.fullmatch(r"\{9\{8'd(\d+)\}\}", value)
    if repeated:
        return [int(repeated.group(1))] * 9
    found = re.fullmatch(r"\{(8'd\d+(, 8'd\d+){8})\}", value)
    if not found:
        raise BudgetError(f"{path}: cannot read RX_DELAY_TAPS = {value}")
    return [int(field.split("'d")[1]) for field in found.group(1).split(", ")][::-1]


# LINK CLOCKS

def link_clocks(design, trellis):
    # Every lane sits on the left edge: bank 7 above the edge-clock tile at row 46, bank 6 below it
    lanes = {"bank 7": [], "bank 6": []}
    for name, cell in design.cells.items():
        if cell["type"] != "IOLOGIC" or (name, "ECLK") not in design.sink:
            continue
        x, y = design.position(name)
        if x != 0:
            raise BudgetError(f"{name}: ODDRX2F at column {x}, off the left edge")
        bank = "bank 7" if y < 46 else "bank 6"
        _, eclk = design.chain(name, "ECLK")
        _, sclk = design.chain(name, "CLK")
        lanes[bank].append({"cell": name, "eclk_ps": chain_ps(eclk), "sclk_ps": chain_ps(sclk),
                            "eclk_path": [s["net"] for s in eclk], "sclk_path": [s["net"] for s in sclk],
                            "dividers": [step["cell"] for step in sclk if step["type"] == "CLKDIVF"], "y": y,
                            "sclk_incomplete": any(not s["complete"] for s in sclk)})
    for bank, found in lanes.items():
        if not found:
            raise BudgetError(f"no ODDRX2F with an edge clock in {bank}")
    summary = {}
    for bank, found in lanes.items():
        summary[bank] = {
            "lanes": len(found),
            "eclk_ps": (min(l["eclk_ps"] for l in found), max(l["eclk_ps"] for l in found)),
            "sclk_ps": (min(l["sclk_ps"] for l in found), max(l["sclk_ps"] for l in found)),
            "eclk_path": max(found, key=lambda l: l["eclk_ps"])["eclk_path"],
            "sclk_path": max(found, key=lambda l: l["sclk_ps"])["sclk_path"],
            "sclk_incomplete": any(l["sclk_incomplete"] for l in found),
        }
    dividers = sorted({f"{cell} at {design.cells[cell]['bel']}"
                       for found in lanes.values() for lane in found for cell in lane["dividers"]})
    span = max(l["y"] for l in lanes["bank 6"]) - min(l["y"] for l in lanes["bank 7"])
    return summary, dividers, span


def print_link(summary, dividers, span, trellis):
    for bank in ("bank 7", "bank 6"):
        s = summary[bank]
        print(f"{bank:<6} {s['lanes']:>2} ODDRX2F  ECLK {s['eclk_ps'][0]}..{s['eclk_ps'][1]} ps via "
              f"{' <- '.join(s['eclk_path'])}")
        print(f"{'':<18}SCLK {s['sclk_ps'][0]}..{s['sclk_ps'][1]} ps via {' <- '.join(s['sclk_path'])}"
              f"{' (route stops before the DCC)' if s['sclk_incomplete'] else ''}")
    offset = summary["bank 7"]["eclk_ps"][1] - summary["bank 6"]["eclk_ps"][1]
    print(f"system clock dividers: {', '.join(dividers)}")
    print(f"bank 7 ECLK later than bank 6 by {offset} ps in the routed model; lanes span {span} rows")
    print(f"Trellis ODDRX2F: TXDATA setup {trellis['oddr_data_setup_ns']:.3f} hold "
          f"{trellis['oddr_data_hold_ns']:.3f} ns to SCLK; SCLK to ECLK setup "
          f"{trellis['oddr_sclk_setup_ns']:.3f} hold {trellis['oddr_sclk_hold_ns']:.3f} ns")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="RGMII receive budgets and link clock delays from a "
                                     "routed design (nextpnr JSON written with --write)")
    parser.add_argument("routed", help="routed design JSON")
    parser.add_argument("--report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--rtl", help="massicot_top.v, whose RX_DELAY_TAPS must equal the budget")
    parser.add_argument("--link-only", action="store_true", help="only the link clocks (probe designs)")
    parser.add_argument("--db", default=DEFAULT_DB, help="Trellis database root")
    parser.add_argument("--work", help="folder for the extracted delays (default: a temporary one)")
    args = parser.parse_args()

    try:
        trellis = load_trellis(args.db)
        if args.work:
            os.makedirs(args.work, exist_ok=True)
            design = Design(run_nextpnr(args.routed, args.work))
        else:
            with tempfile.TemporaryDirectory() as work:
                design = Design(run_nextpnr(args.routed, work))

        if not args.link_only:
            data_nets = [f"{pin}$TRELLIS_IO_IN" for _, _, pins in rgmii_ports() for pin in pins]
            report_delays = load_report(args.report, data_nets) if args.report else {}
            rows, reference = port_budgets(design, trellis, report_delays)
            print_ports(rows, reference, trellis)
            print(f"RX_DELAY_TAPS = {taps_line(rows)}")
            problems = []
            for row in rows:
                if row["fabric"]:
                    problems.append(f"{row['label']}: {row['clock']} reaches its DCC through general routing "
                                    f"({row['dcc_ps']} ps), so no fixed tap setting holds from run to run")
                elif min(row["setup_worst_ns"], row["hold_worst_ns"]) < 0:
                    problems.append(f"{row['label']}: no tap setting closes the window")
            print(f"routed DEL_VALUE = {taps_line([{'taps': r['routed_taps']} for r in rows])}")
            if args.rtl:
                for row, taps in zip(rows, rtl_taps(args.rtl)):
                    if not row["fabric"] and taps != row["taps"]:
                        problems.append(f"{row['label']}: RX_DELAY_TAPS holds {taps} taps, the budget gives "
                                        f"{row['taps']}")
                    if row["routed_taps"] != taps:
                        problems.append(f"{row['label']}: routed with DEL_VALUE {row['routed_taps']}, "
                                        f"RX_DELAY_TAPS holds {taps}")
                    row["rtl"] = taps
                print(f"{args.rtl}: RX_DELAY_TAPS = {taps_line([{'taps': r['rtl']} for r in rows])}")
            if problems:
                raise BudgetError("; ".join(problems))

        summary, dividers, span = link_clocks(design, trellis)
        print_link(summary, dividers, span, trellis)
    except BudgetError as error:
        print(f"io_delays: {error}", file=sys.stderr)
        return 1
    return 0


if "ctx" in globals():
    extract(ctx, os.environ["IO_DELAYS_ROUTED"], os.environ["IO_DELAYS_OUT"])
elif __name__ == "__main__":
    sys.exit(main())
