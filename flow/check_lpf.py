#!/usr/bin/env python3
"""Checks the pin file against the top level's ports and the device's package data."""
import json
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
IODB = pathlib.Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")) \
    / "ECP5" / "LFE5U-85F" / "iodb.json"

# ref_clk runs at 125 MHz and is constrained at 127 MHz to carry the PLL clocks' period jitter
CLOCK_PORTS = {"ref_clk": 127.0, "mgmt_rxc": 125.0}
CLOCK_PORTS.update({f"cap_rxc[{n}]": 125.0 for n in range(8)})
LEFT_BANKS, RIGHT_BANKS, TOP_BANKS, BOTTOM_BANKS = {6, 7}, {2, 3}, {0, 1}, {4, 8}

# The far end aligns each bank's lanes on the frame pair in the same bank.
LINK_BANK = {"link_clk": 6, "link_frame[0]": 6, "link_frame[1]": 7}
LINK_BANK.update({f"link_data[{lane}]": 7 if lane < 6 else 6 for lane in range(16)})
BANK_IO_TYPES = {0: {"LVCMOS25"}, 1: {"LVCMOS25"}, 2: {"LVCMOS25", "LVDS"}, 3: {"LVCMOS25", "LVDS"},
                 4: {"LVCMOS25"}, 6: {"LVCMOS25", "LVDS"}, 7: {"LVCMOS25", "LVDS"}, 8: {"LVCMOS33"}}


def top_ports():
    text = (ROOT / "rtl" / "top" / "massicot_top.v").read_text()
    header = text[text.index("module massicot_top"):text.index(");")]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
        name = match.group(4)
        if match.group(2) is None:
            ports.append(name)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            ports.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    return ports


def main():
    errors = []
    lpf_path = ROOT / "constraints" / "massicot.lpf"
    try:
        iodb = json.loads(IODB.read_text())
        lpf = lpf_path.read_text()
        ports = top_ports()
    except (OSError, ValueError) as error:
        print(f"lpf-check: cannot read an input: {error}")
        print("0 passed, 1 failed")
        return 1

    package = iodb["packages"]["CABGA554"]
    banks = {(m["col"], m["row"], m["pio"]): m for m in iodb["pio_metadata"]}
    locate, io_type, frequency = {}, {}, {}
    for number, raw in enumerate(lpf.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        match = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            locate[match.group(1)] = match.group(2)
            continue
        match = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if match:
            found = re.search(r"IO_TYPE=(\w+)", match.group(2))
            if found:
                io_type[match.group(1)] = found.group(1)
            continue
        match = re.match(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', line, re.IGNORECASE)
        if match:
            frequency[match.group(2)] = float(match.group(3))
            continue
        if re.match(r"(BLOCK|SYSCONFIG|COMMERCIAL|INDUSTRIAL|USE|MAXDELAY|INPUT_SETUP|CLOCK_TO_OUT)\b", line):
            continue
        errors.append(f"line {number} not understood: {line}")

    used_sites = {}
    for port in ports:
        site = locate.get(port)
        kind = io_type.get(port)
        if site is None:
            errors.append(f"{port}: no LOCATE")
            continue
        if kind is None:
            errors.append(f"{port}: no IO_TYPE")
            continue
        if site in used_sites:
            errors.append(f"{port}: site {site} already used by {used_sites[site]}")
        used_sites[site] = port
        if site not in package:
            errors.append(f"{port}: {site} is not a pin of CABGA554")
            continue
        pin = package[site]
        meta = banks.get((pin["col"], pin["row"], pin["pio"]), {})
        bank = meta.get("bank")
        function = meta.get("function", "")
        if bank not in BANK_IO_TYPES or kind not in BANK_IO_TYPES[bank]:
            errors.append(f"{port}: {kind} on {site} in bank {bank}")
        if kind == "LVDS" and pin["pio"] != "A":
            errors.append(f"{port}: LVDS on {site}, which is not the A side of a pair")
        if port in CLOCK_PORTS and "PCLKT" not in function:
            errors.append(f"{port}: {site} ({function or 'no function'}) is not a PCLKT pin")
        if port in LINK_BANK:
            if bank != LINK_BANK[port] or kind != "LVDS":
                errors.append(f"{port}: {kind} in bank {bank}, wanted LVDS in bank {LINK_BANK[port]}")
        if port == "link_credit" and (bank not in LEFT_BANKS | RIGHT_BANKS or kind != "LVDS"):
            errors.append(f"{port}: wanted an LVDS input on a side")
        if re.match(r"(cap|mgmt)_rx(d|_ctl)", port) and bank not in TOP_BANKS | BOTTOM_BANKS:
            errors.append(f"{port}: RGMII data in bank {bank}, not top or bottom")

    # The B pin of an LVDS pair belongs to the pair and cannot carry another port.
    for port, site in locate.items():
        if io_type.get(port) != "LVDS" or site not in package:
            continue
        pin = package[site]
        if pin["pio"] != "A":
            continue
        mate = [name for name, other in package.items()
                if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], "B")]
        if mate and mate[0] in used_sites:
            errors.append(f"{port}: complement {mate[0]} is also given to {used_sites[mate[0]]}")

    for port, mhz in CLOCK_PORTS.items():
        if frequency.get(port) != mhz:
            errors.append(f"{port}: FREQUENCY {frequency.get(port)} MHz, wanted {mhz}")
    for name in locate:
        if name not in ports:
            errors.append(f"{name}: located but not a port of massicot_top")

    for error in errors:
        print(f"lpf-check: {error}")
    checked = len(ports) + len(CLOCK_PORTS)
    print(f"lpf-check: {len(ports)} ports, {len(errors)} errors")
    print(f"{checked - min(len(errors), checked)} passed, {len(errors)} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
