#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"cell_change_edit: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="replace the one occurrence of OLD by NEW")
    parser.add_argument("--delete", action="append", default=[], metavar="TEXT",
                        help="delete the one line that contains TEXT")
    parser.add_argument("--expect-word", nargs=2, action="append", default=[], metavar=("WORD", "N"),
                        help="the source must hold WORD exactly N times")
    parser.add_argument("--expect-text", action="append", default=[], metavar="TEXT",
                        help="the source must hold TEXT exactly once")
    parser.add_argument("--check-only", action="store_true",
                        help="make no edit and write the source as it is after the checks")
    parser.add_argument("--first-module", action="store_true",
                        help="keep the first module only")
    parser.add_argument("--insert", metavar="FILE",
                        help="insert FILE before the endmodule of the first module")
    args = parser.parse_args()

    with open(args.source) as handle:
        source = handle.read()
    text = source

    # Every edit must find its text exactly once, and the copy must differ from its source, so
    # that a later change in the RTL cannot leave a proof running on an unedited copy.
    for word, expected in args.expect_word:
        count = len(re.findall(r"\b" + re.escape(word) + r"\b", source))
        if count != int(expected):
            fail(f"{args.source}: '{word}' found {count} times, expected {expected}")

    for expected in args.expect_text:
        count = source.count(expected)
        if count != 1:
            fail(f"{args.source}: '{expected}' found {count} times, expected once")

    # TEXT EDITS
    for old, new in args.replace:
        count = text.count(old)
        if count != 1:
            fail(f"{args.source}: '{old}' found {count} times, expected once")
        text = text.replace(old, new)

    for target in args.delete:
        lines = text.split("\n")
        hits = [index for index, line in enumerate(lines) if target in line]
        if len(hits) != 1:
            fail(f"{args.source}: '{target}' on {len(hits)} lines, expected one")
        del lines[hits[0]]
        text = "\n".join(lines)

    # FIRST MODULE AND PROPERTIES
    if args.first_module or args.insert:
        lines = text.split("\n")
        ends = [index for index, line in enumerate(lines) if line.strip() == "endmodule"]
        if not ends:
            fail(f"{args.source}: no endmodule")
        end = ends[0]
        inserted = []
        if args.insert:
            with open(args.insert) as handle:
                inserted = handle.read().rstrip("\n").split("\n")
        tail = ["", "`default_nettype wire", ""] if args.first_module else lines[end + 1:]
        text = "\n".join(lines[:end] + inserted + [lines[end]] + tail)

    if args.check_only != (text == source):
        if args.check_only:
            fail(f"{args.source}: edits given with --check-only")
        fail(f"{args.source}: the copy equals its source")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
