#!/usr/bin/env python3
"""Adds cells of one kind to massicot_top's own count in a copy of a yosys stat, for the plants."""
import re
import sys


def main():
    path, kind, extra = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(path).read()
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
