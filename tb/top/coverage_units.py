import argparse
import math
import re
import sys

TARGET = 90.0


# Shares are cut, not rounded, so that 89.96% never shows as 90.0%.
def percent(hit, lines):
    return math.floor(1000 * hit / lines) / 10

UNIT = re.compile(r"(?:^|/)rtl/([^/]+)/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("missed", help="written with one file:line for every rtl line not hit")
    args = parser.parse_args()

    # DA lines of every rtl/ file, by unit folder
    units = {}
    missed = []
    unit = path = None
    with open(args.info) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if line.startswith("SF:"):
                path = line[3:]
                match = UNIT.search(path)
                unit = match.group(1) if match else None
                if unit:
                    path = path[match.start():].lstrip("/")
            elif line.startswith("DA:") and unit:
                fields = line[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    sys.exit(f"coverage: unparsed line {args.info}:{number}: {line}")
                lines = units.setdefault(unit, {})
                key = (path, int(fields[0]))
                lines[key] = lines.get(key, 0) + int(fields[1])
            elif line == "end_of_record":
                unit = path = None

    if not units:
        sys.exit("coverage: no rtl lines in the coverage data")

    # table
    print(f"{'unit':<10} {'hit':>6} {'lines':>6} {'cover':>7}")
    total = hit_total = 0
    for name in sorted(units):
        lines = units[name]
        hit = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit_total += hit
        share = percent(hit, len(lines))
        flag = f"  under {TARGET:.0f}%" if hit < TARGET / 100 * len(lines) else ""
        print(f"rtl/{name:<6} {hit:>6} {len(lines):>6} {share:>6.1f}%{flag}")
        missed += sorted(key for key, count in lines.items() if count == 0)
    share = percent(hit_total, total)
    met = hit_total >= TARGET / 100 * total
    print(f"{'total':<10} {hit_total:>6} {total:>6} {share:>6.1f}%")

    with open(args.missed, "w") as out:
        for path, line in missed:
            out.write(f"{path}:{line}\n")

    print(f"rtl line coverage {hit_total} of {total}, {share:.1f}%, target {TARGET:.0f}%: "
          f"{'met' if met else 'NOT met'}; lines not hit in {args.missed}")
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
