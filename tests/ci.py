#!/usr/bin/env python3
"""Runs every CI step in order and prints one closing count."""
import subprocess
import sys
import time

STEPS = [
    ("lint", ["make", "lint"]),
    ("reference model unit tests", ["make", "refmodel-test"]),
    ("host tool tests", ["make", "host-test"]),
    ("capture unit tests", ["make", "-j6", "capture-test"]),
    ("cell buffer unit tests", ["make", "-j6", "cellbuf-test"]),
    ("cell core unit tests", ["make", "-j6", "cell-test"]),
    ("link unit tests", ["make", "-j6", "link-test"]),
    ("primitive model, crossing buffer and link start-up tests",
     ["make", "top-models-test", "top-xbuf-test", "top-start-test"]),
    ("management network unit tests", ["make", "-j3", "mgmt-test"]),
    ("management command unit tests", ["make", "-j3", "mgmtcmd-test"]),
    ("flash controller unit tests", ["make", "-j3", "flash-test"]),
    ("flash and boot model tests", ["make", "flashmodel-test"]),
    ("pin file check", ["make", "lpf-check", "top-pins-check"]),
    ("top-level testbench, short case", ["make", "tb-short"]),
    ("four-state top-level run", ["make", "tb-fourstate"]),
    ("synthesis and pack", ["make", "pack-only"]),
    ("planted faults", ["make", "mutation-run"]),
]


def main():
    only = set(sys.argv[1:])
    passed, failed = 0, 0
    misses = []
    for name, command in STEPS:
        if only and name not in only:
            continue
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"=== {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed += 1
            misses.append(name)
            print(f"=== {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)
    for name in misses:
        print(f"miss: {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
