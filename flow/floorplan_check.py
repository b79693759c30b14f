#!/usr/bin/env python3
import argparse
import ast
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import EBR_COLUMNS, EBR_ROWS, site  # noqa: E402


def keepout_area():
    # The area is read from the nextpnr script itself, so the check and the run cannot disagree.
    text = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "keepout.py")).read()
    match = re.search(r"^KEEPOUT = (\([^)]*\))", text, re.M)
    if not match:
        sys.exit("floorplan_check: FAIL, no KEEPOUT line in flow/keepout.py")
    return ast.literal_eval(match[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    args = parser.parse_args()

    x0, y0, x1, y1 = keepout_area()
    reserved = [site(row, index) for row in EBR_ROWS for index in range(len(EBR_COLUMNS))
                if x0 <= EBR_COLUMNS[index] <= x1 and y0 <= row <= y1]

    design = json.load(open(args.routed))
    # nextpnr writes the routed design as module "top"
    modules = design.get("modules", {})
    top = modules.get("top") or modules.get("massicot_top")
    if top is None:
        sys.exit("floorplan_check: FAIL, no top module in the routed netlist")

    placed = 0
    inside = []
    buffers = []
    for name, cell in top["cells"].items():
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        x, y = int(match[1]), int(match[2])
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            continue
        # Clock buffers are fixed by the pin clocks before placement and take no logic or block
        # RAM site from the upgrade.
        if cell.get("type") == "DCCA" or re.search(r"/[LRTB]DCC\d+$", bel):
            buffers.append(f"{name} at {bel}")
            continue
        inside.append(f"{name} at {bel}")

    if placed == 0:
        sys.exit("floorplan_check: FAIL, no placed cell found")
    print(f"floorplan_check: keep-out X{x0}..{x1} Y{y0}..{y1}, {len(reserved)} EBR sites reserved "
          f"({', '.join(reserved)})")
    print(f"floorplan_check: {placed} placed cells, {len(inside)} inside the keep-out, "
          f"{len(buffers)} clock buffers on the edge sites inside it")
    for line in inside[:20]:
        print(f"  {line}")
    if len(reserved) < 16:
        sys.exit("floorplan_check: FAIL, fewer than 16 EBR sites reserved")
    if inside:
        sys.exit("floorplan_check: FAIL")
    print("floorplan_check: PASS")


if __name__ == "__main__":
    main()
