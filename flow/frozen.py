#!/usr/bin/env python3
"""Checks the pin file and the clock plan against those of release 1.0, and writes its reference."""
import argparse
import ast
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

REFERENCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_1.0.json")
PIN_FILE = "constraints/massicot.lpf"
CLOCK_TYPES = ["EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DCCA"]
ROUTED_TYPES = CLOCK_TYPES + ["TRELLIS_ECLKBUF"]


class FrozenError(Exception):
    pass


def run(command, cwd=None, stdin=None):
    try:
        result = subprocess.run(command, cwd=cwd, input=stdin, capture_output=True, text=True)
    except OSError as error:
        raise FrozenError(f"cannot run {command[0]}: {error.strerror}")
    if result.returncode != 0:
        raise FrozenError(f"{' '.join(command[:3])} failed: {(result.stderr or result.stdout).strip()[-400:]}")
    return result.stdout


def read(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        raise FrozenError(f"cannot read {path}: {error.strerror}")


# SOURCE VALUES
def pin_file(root):
    data = read(os.path.join(root, PIN_FILE))
    frequencies = {}
    for line in data.decode().splitlines():
        if not line.lstrip().upper().startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', line.strip())
        if not match:
            raise FrozenError(f"unparsed frequency line in the pin file: {line.strip()}")
        frequencies[match[1]] = float(match[2])
    if not frequencies:
        raise FrozenError("no FREQUENCY line in the pin file")
    return {"sha256": hashlib.sha256(data).hexdigest(), "bytes": len(data)}, frequencies


def clock_primitives(root):
    """Parameters and clock connections of the clock primitives, from the elaborated RTL."""
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "clocks.json")
        run(["yosys", "-q", "-p", "read_verilog -lib +/lattice/cells_bb_ecp5.v; "
             "read_verilog -D SYNTHESIS rtl/*/*.v; hierarchy -top massicot_top; flatten; delete p:*; "
             f"select {' '.join('t:' + kind for kind in CLOCK_TYPES)} i:* %u; write_json -selected {netlist}"],
            cwd=root)
        design = json.loads(read(netlist))
    top = design.get("modules", {}).get("massicot_top")
    if top is None:
        raise FrozenError("no massicot_top in the elaborated RTL")

    # Each bit is named by the top-level port or the other primitive pins on it.
    owners = {}
    for name, port in top.get("ports", {}).items():
        for index, bit in enumerate(port["bits"]):
            owners.setdefault(bit, []).append(f"{name}[{index}]" if len(port["bits"]) > 1 else name)
    for name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                owners.setdefault(bit, []).append(f"{name}.{pin}")
    cells = {}
    for name, cell in sorted(top["cells"].items()):
        if cell["type"] not in CLOCK_TYPES:
            raise FrozenError(f"unexpected cell {name} ({cell['type']}) in the selection")
        connections = {}
        for pin, bits in sorted(cell["connections"].items()):
            names = []
            for bit in bits:
                if isinstance(bit, str):
                    names.append(f"constant {bit}")
                else:
                    others = sorted(owner for owner in owners[bit] if owner != f"{name}.{pin}")
                    names.append(" ".join(others) if others else "logic")
            connections[pin] = names
        cells[name] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                       "connections": connections}
    return cells


def pll_sites(root):
    text = read(os.path.join(root, "flow", "floorplan.py")).decode()
    for node in ast.parse(text).body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "PLL_SITES" for target in node.targets):
            return ast.literal_eval(node.value)
    raise FrozenError("no PLL_SITES in flow/floorplan.py")


def clock_targets(root):
    text = read(os.path.join(root, "mk", "top.mk")).decode()
    match = re.search(r"^TOP_CLOCKS :?= .*$", text, re.M)
    if not match:
        raise FrozenError("no TOP_CLOCKS line in mk/top.mk")
    words = run(["make", "-s", "-f", "-", "print"], stdin=f"{match[0]}\nprint:\n\t@echo $(TOP_CLOCKS)\n").split()
    targets = {}
    for word in words:
        name, _, mhz = word.partition("=")
        try:
            targets[name] = float(mhz)
        except ValueError:
            raise FrozenError(f"unparsed clock target {word!r} in TOP_CLOCKS")
    return targets


def source_values(root):
    pins, frequencies = pin_file(root)
    return {"pin_file": pins, "frequencies": frequencies, "targets": clock_targets(root),
            "primitives": clock_primitives(root), "pll_sites": pll_sites(root)}


# ROUTED VALUES
def clock_name(net):
    name = re.sub(r"^(posedge|negedge) ", "", net)
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def routed_values(routed, log, report):
    try:
        design = json.loads(read(routed))
        report_data = json.loads(read(report))
    except ValueError as error:
        raise FrozenError(f"not JSON: {error}")
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        raise FrozenError(f"{routed} has {len(modules)} modules, wanted one flattened module")
    cells = {}
    for name, cell in modules[0].get("cells", {}).items():
        if cell.get("type") in ROUTED_TYPES:
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                raise FrozenError(f"{name} has no placement in {routed}")
            cells[name] = {"type": cell["type"], "bel": bel, "parameters": cell.get("parameters", {})}

    text = read(log).decode()
    if "Info: Program finished normally." not in text:
        raise FrozenError(f"{log} does not end normally")
    routes = re.findall(r"routing clock net (\S+) using global (\d+)", text)
    if not routes:
        raise FrozenError(f"no global clock route in {log}")
    globals_used = {}
    for net, index in routes:
        if clock_name(net) in globals_used:
            raise FrozenError(f"{net} routed twice on a global")
        globals_used[clock_name(net)] = int(index)

    fmax = report_data.get("fmax")
    if not fmax:
        raise FrozenError(f"{report} has no fmax section")
    constraints = {}
    for net, entry in fmax.items():
        value = entry.get("constraint")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise FrozenError(f"unparsed constraint of {net} in {report}")
        constraints[clock_name(net)] = value
    return {"cells": cells, "globals": globals_used, "constraints": constraints}


# COMPARISON
def shown(value):
    # Yosys writes integer parameters as 32-bit binary strings
    if isinstance(value, str) and re.fullmatch(r"[01]{32}", value):
        return str(int(value, 2))
    return json.dumps(value, sort_keys=True)


def differences(label, reference, actual):
    lines = []
    for key in sorted(set(reference) | set(actual)):
        if key not in actual:
            lines.append(f"{label} {key}: missing")
        elif key not in reference:
            lines.append(f"{label} {key}: added, {shown(actual[key])}")
        elif isinstance(reference[key], dict) and isinstance(actual[key], dict):
            lines += differences(f"{label} {key}", reference[key], actual[key])
        elif reference[key] != actual[key]:
            lines.append(f"{label} {key}: {shown(reference[key])} in release 1.0, now {shown(actual[key])}")
    return lines


def close(reference, actual, tolerance):
    lines = []
    for key in sorted(set(reference) | set(actual)):
        if key not in actual or key not in reference:
            lines.append(f"clock {key}: {'missing' if key not in actual else 'added'}")
        elif abs(reference[key] - actual[key]) > tolerance:
            lines.append(f"clock {key}: {reference[key]:.3f} MHz in release 1.0, now {actual[key]:.3f} MHz")
    return lines


def report(rows):
    failures = 0
    for name, problems in rows:
        print(f"frozen: {name:42} {'same as release 1.0' if not problems else 'CHANGED'}")
        for problem in problems:
            print(f"  {problem}")
        failures += bool(problems)
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


def check_source(root, reference):
    actual = source_values(root)
    expected = reference["source"]
    pins = []
    if actual["pin_file"] != expected["pin_file"]:
        pins.append(f"SHA-256 {actual['pin_file']['sha256']}, {actual['pin_file']['bytes']} bytes, "
                    f"release 1.0 has {expected['pin_file']['sha256']}, {expected['pin_file']['bytes']} bytes")
    plls = {name: cell for name, cell in actual["primitives"].items() if cell["type"] == "EHXPLLL"}
    edge = {name: cell for name, cell in actual["primitives"].items() if cell["type"] != "EHXPLLL"}
    rows = [
        ("pin file", pins),
        ("pin clock frequencies", differences("port", expected["frequencies"], actual["frequencies"])),
        ("clock targets of the report check", differences("clock", expected["targets"], actual["targets"])),
        ("PLL parameters and connections", differences("PLL", {name: cell for name, cell in expected["primitives"].items()
                                                               if cell["type"] == "EHXPLLL"}, plls)),
        ("edge clock and clock buffers", differences("cell", {name: cell for name, cell in expected["primitives"].items()
                                                             if cell["type"] != "EHXPLLL"}, edge)),
        ("PLL sites of the floorplan", differences("PLL", expected["pll_sites"], actual["pll_sites"])),
    ]
    return report(rows)


def check_routed(routed, log, report_path, reference):
    actual = routed_values(routed, log, report_path)
    expected = reference["routed"]
    count = []
    if len(actual["globals"]) != 12:
        count.append(f"{len(actual['globals'])} clocks on globals, wanted twelve")
    rows = [
        ("clock cells, sites and parameters", differences("cell", expected["cells"], actual["cells"])),
        ("twelve globals", count),
        ("global of each clock", differences("clock", expected["globals"], actual["globals"])),
        ("clock constraints in the report", close(expected["constraints"], actual["constraints"], 0.01)),
    ]
    return report(rows)


# REFERENCE
def release_routed_sha(record):
    match = re.search(r"^\| top/pnr/seed1/routed\.json \|[^|]*\| ([0-9a-f]{64}) \|$", record, re.M)
    if not match:
        raise FrozenError("no SHA-256 of top/pnr/seed1/routed.json in the release record")
    return match[1]


def release_utilization(record):
    """The total row of the release record's utilization by unit."""
    match = re.search(r"^\| total \| ([0-9,]+) \| ([0-9,]+) \| ([0-9,]+) \| ([0-9,]+) \| ([0-9,]+) \|$", record, re.M)
    if not match:
        raise FrozenError("no total row of the utilization by unit in the release record")
    luts, _, flip_flops, ebr, _ = (int(group.replace(",", "")) for group in match.groups())
    return {"lut_equivalents": luts, "flip_flops": flip_flops, "ebr": ebr}


def generate(commit, routed, log, report_path, output):
    root = run(["git", "rev-parse", "--show-toplevel"]).strip()
    full = run(["git", "-C", root, "rev-parse", commit]).strip()
    record = run(["git", "-C", root, "show", f"{full}:runs/release/1.0.md"])
    wanted = release_routed_sha(record)
    got = hashlib.sha256(read(routed)).hexdigest()
    if got != wanted:
        raise FrozenError(f"{routed} has SHA-256 {got}, the release record gives {wanted}")
    with tempfile.TemporaryDirectory() as folder:
        archive = subprocess.run(["git", "-C", root, "archive", full, "rtl", "constraints", "flow", "mk"],
                                 capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", folder], input=archive, check=True)
        source = source_values(folder)
    reference = {
        "generator": "flow/frozen.py generate",
        "release": "1.0",
        "commit": full,
        "source": source,
        "routed_source": f"top/pnr/seed1/routed.json of the release run, SHA-256 {got}, with its log and report",
        "routed": routed_values(routed, log, report_path),
        "utilization_source": "runs/release/1.0.md of the release commit, Utilization by unit, total row "
                              "(make utilization on the release RTL); routed figures from the report of "
                              "the release run's seed 1",
        "utilization": release_utilization(record),
    }
    try:
        used = json.loads(read(report_path))["utilization"]
        reference["utilization"]["routed"] = {kind: used[kind]["used"] for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")}
    except (KeyError, TypeError) as error:
        raise FrozenError(f"no utilization figure {error} in {report_path}")
    with open(output, "w") as handle:
        json.dump(reference, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"frozen: reference of commit {full[:8]} written to {output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default=REFERENCE)
    commands = parser.add_subparsers(dest="command", required=True)
    source = commands.add_parser("check", help="pin file, PLLs, edge clock and targets of a tree")
    source.add_argument("--root", default=".")
    routed = commands.add_parser("routed", help="clock cells, sites and globals of a routed seed")
    routed.add_argument("routed")
    routed.add_argument("--log", required=True)
    routed.add_argument("--report", required=True)
    make = commands.add_parser("generate", help="write the reference from the release commit and run")
    make.add_argument("--commit", default="5b3dff3")
    make.add_argument("--routed", required=True)
    make.add_argument("--log", required=True)
    make.add_argument("--report", required=True)
    make.add_argument("--out", default=REFERENCE)
    args = parser.parse_args()

    try:
        if args.command == "generate":
            return generate(args.commit, args.routed, args.log, args.report, args.out)
        reference = json.loads(read(args.reference))
        if args.command == "check":
            return check_source(os.path.abspath(args.root), reference)
        return check_routed(args.routed, args.log, args.report, reference)
    except (FrozenError, KeyError, ValueError) as error:
        print(f"frozen: FAIL, {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
