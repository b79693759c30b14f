#!/usr/bin/env python3
"""Adds a delay to the interconnect entries between two pins of an SDF, for the crossing plants."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="driving pin, as the SDF writes it unescaped")
    parser.add_argument("--sink", required=True, help="regular expression on the unescaped sink pin")
    parser.add_argument("--add-ps", type=int, required=True)
    args = parser.parse_args()

    changed = 0
    with open(args.sdf) as source, open(args.output, "w") as output:
        for line in source:
            match = re.fullmatch(r"(\s*)\(INTERCONNECT (\S+) (\S+) (\(.*\)) (\(.*\))\)\n", line)
            if match and re.sub(r"\\(.)", r"\1", match[2]) == args.source \
                    and re.search(args.sink, re.sub(r"\\(.)", r"\1", match[3])):
                values = [" (" + ":".join(str(int(v) + args.add_ps) for v in part[1:-1].split(":")) + ")"
                          for part in (match[4], match[5])]
                line = f"{match[1]}(INTERCONNECT {match[2]} {match[3]}{''.join(values)})\n"
                changed += 1
            output.write(line)
    if changed == 0:
        sys.exit("sdf_plant: no interconnect entry matched")
    print(f"sdf_plant: {changed} entries {args.add_ps:+d} ps")


if __name__ == "__main__":
    main()
