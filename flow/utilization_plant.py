#!/usr/bin/env python3
"""Adds cells of one kind to massicot_top's own count in a copy of a yosys stat, for the plants."""
import json
import re
import sys

import utilization


def main():
    path, kind, amount = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(path).read()

    # growth=N adds what brings the growth over release 1.0 to exactly N
    if amount.startswith("growth="):
        with open(utilization.REFERENCE) as handle:
            release = json.load(handle)["utilization"]
        top = utilization.totals(utilization.parse(path), "massicot_top", {})
        if kind == "LUT4":
            extra = release["lut_equivalents"] + int(amount[7:]) - utilization.lut_equivalent(top)
        elif kind == "DP16KD":
            extra = release["ebr"] + int(amount[7:]) - top.get("DP16KD", 0)
        else:
            sys.exit(f"utilization_plant: no growth rule for {kind}")
        if extra < 0:
            sys.exit(f"utilization_plant: the design already grows beyond {amount[7:]} {kind}")
    else:
        extra = int(amount)
    top = text.index("=== massicot_top ===")
    end = text.index("===", top + len("=== massicot_top ==="))
    match = re.compile(rf"^(\s+)(\d+)(\s+{re.escape(kind)})$", re.M).search(text, top, end)
    if match:
        text = text[:match.start()] + f"{match[1]}{int(match[2]) + extra}{match[3]}" + text[match.end():]
    else:
        cells = re.compile(r"^(\s+)(\d+)(\s+cells)$", re.M).search(text, top, end)
        if not cells:
            sys.exit("utilization_plant: no cells line in massicot_top")
        text = text[:cells.end()] + f"\n{cells[1]}{extra}   {kind}" + text[cells.end():]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
