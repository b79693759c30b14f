#!/usr/bin/env python3
import argparse
import ast
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import EBR_COLUMNS, EBR_ROWS, site  # noqa: E402

HISTOGRAM_EBR = 16


def fail(message):
    print(f"floorplan_check: FAIL, {message}")
    sys.exit(1)


def area_rules():
    # The area and the cell names are read from the nextpnr script itself, so the check and the
    # run cannot disagree.
    text = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "keepout.py")).read()
    area = re.search(r"^AREA = (\([^)]*\))", text, re.M)
    cells = re.search(r"^HISTOGRAM_CELLS = (r\"[^\"]*\")", text, re.M)
    if not area or not cells:
        fail("no AREA or HISTOGRAM_CELLS line in flow/keepout.py")
    return ast.literal_eval(area[1]), re.compile(ast.literal_eval(cells[1]))


def groups(cells, histogram):
    """Returns the cells that belong to the histograms, by the rule of flow/keepout.py."""
    # A carry chain, with the packer's own chain cells ($nextpnr_CCU2C_n), and a LUT with the
    # flip-flops it feeds on DI each take the region that most of their named cells ask.
    chain_of = {}

    def root(name):
        while chain_of.get(name, name) != name:
            name = chain_of[name]
        return name

    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell.get("connections", {}).get(port, []):
                    drivers[bit] = name
    for name, cell in cells.items():
        for port in ("FCI", "DI"):
            for bit in cell.get("connections", {}).get(port, []):
                driver = drivers.get(bit) if isinstance(bit, int) else None
                if driver and (port == "FCI" or cells[driver].get("type") == "TRELLIS_COMB"):
                    chain_of[root(driver)] = root(name)
    votes = {}
    for name in cells:
        if not name.startswith("$nextpnr_"):
            tally = votes.setdefault(root(name), [0, 0])
            tally[0 if histogram.match(name) else 1] += 1
    chosen = set()
    for name in cells:
        histogram_votes, base_votes = votes.get(root(name), (0, 1))
        if histogram_votes > base_votes:
            chosen.add(name)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("--histogram", action="store_true",
                        help="the design has the histograms, so their cells must be found")
    args = parser.parse_args()

    (x0, y0, x1, y1), histogram = area_rules()
    reserved = [site(row, index) for row in EBR_ROWS for index in range(len(EBR_COLUMNS))
                if x0 <= EBR_COLUMNS[index] <= x1 and y0 <= row <= y1]

    try:
        design = json.load(open(args.routed))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.routed}: {error}")
    # nextpnr writes the routed design as module "top"
    modules = design.get("modules", {})
    top = modules.get("top") or modules.get("massicot_top")
    if top is None:
        fail("no top module in the routed netlist")

    histogram_cells = groups(top["cells"], histogram)
    regrouped = sum(1 for name in top["cells"] if bool(histogram.match(name)) != (name in histogram_cells))
    counts = {"histogram": [0, 0], "base": [0, 0]}  # inside, outside
    misplaced, buffers, unplaced = [], [], []
    histogram_ebr = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            unplaced.append(f"{name} ({cell.get('type')}) at {bel or 'no bel'}")
            continue
        x, y = int(match[1]), int(match[2])
        inside = x0 <= x <= x1 and y0 <= y <= y1
        group = "histogram" if name in histogram_cells else "base"
        counts[group][0 if inside else 1] += 1
        if group == "histogram" and cell.get("type") == "DP16KD":
            histogram_ebr.append(bel)
        if group == "histogram" and not inside:
            misplaced.append(f"histogram cell {name} at {bel}, outside the area")
        elif group == "base" and inside:
            # Clock buffers are fixed by the pin clocks before placement and take no logic or
            # block RAM site from the upgrade.
            if cell.get("type") == "DCCA" or re.search(r"/[LRTB]DCC\d+$", bel):
                buffers.append(f"{name} at {bel}")
                counts["base"][0] -= 1
            else:
                misplaced.append(f"base cell {name} at {bel}, inside the area")

    print(f"floorplan_check: histogram area X{x0}..{x1} Y{y0}..{y1}, {len(reserved)} EBR sites "
          f"({', '.join(reserved)})")
    print(f"floorplan_check: {counts['histogram'][0]} histogram cells inside, "
          f"{counts['histogram'][1]} outside")
    print(f"floorplan_check: {counts['base'][1]} base cells outside, {counts['base'][0]} inside, "
          f"{len(buffers)} clock buffers on the edge sites inside")
    print(f"floorplan_check: {regrouped} cells follow the region of their carry chain or DI LUT against their name")
    print(f"floorplan_check: {len(histogram_ebr)} EBR sites used by the histograms"
          f"{' (' + ', '.join(sorted(histogram_ebr)) + ')' if histogram_ebr else ''}")
    failures = []
    for line in misplaced[:20]:
        print(f"  {line}")
    for line in unplaced[:20]:
        print(f"  unplaced {line}")
    if misplaced:
        failures.append(f"{len(misplaced)} cells on the wrong side of the area edge")
    if unplaced:
        failures.append(f"{len(unplaced)} cells with no readable bel")
    if counts["base"][1] == 0:
        failures.append("no base cell found")
    if len(reserved) < HISTOGRAM_EBR:
        failures.append(f"{len(reserved)} EBR sites in the area, fewer than {HISTOGRAM_EBR}")
    if len(histogram_ebr) > HISTOGRAM_EBR:
        failures.append(f"the histograms use {len(histogram_ebr)} EBR, more than {HISTOGRAM_EBR}")
    if args.histogram and counts["histogram"][0] == 0:
        failures.append("the design has histograms but no cell matches their names")
    if failures:
        fail("; ".join(failures))
    print("floorplan_check: PASS")


if __name__ == "__main__":
    main()
