#!/usr/bin/env python3
"""Names the bitstream that each boot of the boot test loaded, from the bytes the boot model read.

Each boot's stream is compared, from its preamble to the DONE command, with the same span of every
candidate bitstream. Exit status 1 unless every boot loaded exactly the expected one.
"""
import argparse
import hashlib
import os
import sys

PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])


def span(data):
    """Bytes from the preamble to the end of the DONE command, without trailing 8'hFF."""
    start = data.find(PREAMBLE)
    if start < 0:
        return b""
    return data[start:].rstrip(b"\xff")


def digest(data):
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="prefix of the boot files, <prefix><n>.bin")
    parser.add_argument("--bitstream", action="append", default=[], metavar="NAME=FILE",
                        help="a candidate bitstream")
    parser.add_argument("--expect", nargs="+", required=True, metavar="NAME",
                        help="the bitstream each boot must load in order, or none")
    args = parser.parse_args()

    candidates = {}
    try:
        for item in args.bitstream:
            name, _, path = item.partition("=")
            if not name or not path or name == "none" or name in candidates:
                print(f"boot identity: bad candidate {item!r}")
                return 1
            with open(path, "rb") as handle:
                data = handle.read()
            candidates[name] = span(data)
            if len(candidates[name]) == 0:
                print(f"boot identity: {path} holds no preamble")
                return 1
            print(f"{name}: {path}, {len(data)} bytes, sha256 {digest(data)}; "
                  f"preamble to DONE {len(candidates[name])} bytes, sha256 {digest(candidates[name])}")
    except OSError as error:
        print(f"boot identity: {error}")
        return 1
    unknown = [name for name in args.expect if name != "none" and name not in candidates]
    if unknown:
        print(f"boot identity: no candidate named {', '.join(unknown)}")
        return 1
    if len(set(candidates.values())) != len(candidates):
        print("boot identity: two candidates have the same stream, so a boot cannot tell them apart")
        return 1

    failed = 0
    passed = 0
    for number, expected in enumerate(args.expect, start=1):
        path = f"{args.dump}{number}.bin"
        try:
            with open(path, "rb") as handle:
                loaded = span(handle.read())
        except OSError as error:
            print(f"FAIL boot {number}: {error}")
            failed += 1
            continue
        found = [name for name, stream in candidates.items() if stream == loaded]
        name = found[0] if found else "none"
        verdict = "pass" if name == expected else "FAIL"
        failed += name != expected
        passed += name == expected
        print(f"{verdict} boot {number}: loaded {name}, expected {expected} "
              f"({len(loaded)} bytes from the preamble, sha256 {digest(loaded)})")
    extra = f"{args.dump}{len(args.expect) + 1}.bin"
    if os.path.exists(extra):
        print(f"FAIL more boots than expected: {extra}")
        failed += 1
    print(f"{passed} of {len(args.expect)} boots loaded the expected bitstream")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
