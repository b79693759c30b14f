#!/usr/bin/env python3
"""Writes a copy of a Yosys JSON netlist with some loads of one net moved to another net."""
import argparse
import json
import sys


def bits_of(netnames, name):
    if name.endswith("]") and name not in netnames:
        base, index = name[:-1].rsplit("[", 1)
        return [netnames[base]["bits"][int(index)]]
    return netnames[name]["bits"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="massicot_top")
    parser.add_argument("--source", required=True, help="net whose loads are moved")
    parser.add_argument("--target", required=True, help="net that takes them")
    parser.add_argument("--cells", default="", help="move only loads of cells named with this prefix")
    parser.add_argument("--limit", type=int, default=0, help="move at most this many loads")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    try:
        source = bits_of(module["netnames"], args.source)
        target = bits_of(module["netnames"], args.target)
    except (KeyError, ValueError, IndexError) as error:
        print(f"netlist plant: no net {error}")
        return 1
    if len(source) != 1 or len(target) != 1:
        print("netlist plant: source and target must be single bits")
        return 1

    moved = 0
    for name, cell in sorted(module["cells"].items()):
        if not name.startswith(args.cells):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for index, bit in enumerate(bits):
                if bit == source[0] and (not args.limit or moved < args.limit):
                    bits[index] = target[0]
                    moved += 1
    if not moved:
        print(f"netlist plant: no load of {args.source} under '{args.cells}'")
        return 1
    json.dump(design, open(args.out, "w"))
    print(f"netlist plant: {moved} loads of {args.source} moved to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
