#!/usr/bin/env python3
"""Draws new fault rows and appends them to table.tsv. Rows already drawn are never changed."""
import argparse
import pathlib
import random
import sys

from operators import LPF_OPERATORS, RTL_OPERATORS

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = pathlib.Path(__file__).with_name("table.tsv")
HEADER = "id\tfile\toperator\tline\tstatus\n"


def candidates(path, operators):
    rows = []
    in_block_comment = False
    for text in path.read_text().splitlines():
        stripped = text.strip()
        if "/*" in stripped:
            in_block_comment = "*/" not in stripped
            continue
        if in_block_comment:
            in_block_comment = "*/" not in stripped
            continue
        if not stripped or stripped.startswith(("//", "#", "`")):
            continue
        code = stripped.split("//")[0]
        for name, operator in operators.items():
            if operator(code) is not None and operator(code) != code:
                rows.append((name, stripped))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--add", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--under", default="rtl", help="draw the RTL rows from this folder")
    args = parser.parse_args()

    if not TABLE.exists():
        TABLE.write_text(HEADER)
    existing = TABLE.read_text().splitlines()[1:]
    next_id = len(existing) + 1
    rng = random.Random(args.seed * 1000 + next_id)

    rtl = sorted(p for p in (ROOT / args.under).rglob("*.v"))
    lpf = sorted((ROOT / "constraints").glob("*.lpf"))
    if not rtl or not lpf:
        print("draw: no RTL or no pin file to draw from")
        return 1
    has_lpf_row = any("\tlpf-" in row for row in existing)

    added = []
    for count in range(args.add):
        if not has_lpf_row and count == 0:
            path = rng.choice(lpf)
            pool = candidates(path, LPF_OPERATORS)
        else:
            path = rng.choice(rtl)
            pool = candidates(path, RTL_OPERATORS)
        if not pool:
            print(f"draw: nothing to draw in {path}")
            return 1
        operator, line = rng.choice(pool)
        added.append(f"{next_id}\t{path.relative_to(ROOT)}\t{operator}\t{line}\tactive")
        next_id += 1
    with TABLE.open("a") as table:
        for row in added:
            table.write(row + "\n")
            print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
