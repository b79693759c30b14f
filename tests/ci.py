#!/usr/bin/env python3
"""Runs every CI step and prints one closing count."""
import pathlib
import subprocess
import sys
import threading
import time

# Steps of one lane run in order, because they share build folders or the reference model's
# objects. Lanes run side by side.
LANES = [
    [
        ("lint", ["make", "lint"]),
        ("testbench edge check", ["make", "tb-edge-check", "tb-edge-check-plant"]),
        ("reference model unit tests", ["make", "refmodel-test"]),
        ("host tool tests", ["make", "host-test"]),
        ("top-level testbench, short case", ["make", "tb-short"]),
        ("four-state top-level run", ["make", "tb-fourstate"]),
    ],
    [
        ("synthesis and pack", ["make", "pack-only"]),
        ("reset levels across clocks", ["make", "reset-crossings", "reset-crossings-plant", "hold-copy-proof",
                                       "hold-copy-plant"]),
        ("frozen pin file and clock plan, identity",
         ["make", "frozen-check", "frozen-plant", "top-identity-test", "top-identity-plant"]),
        ("histogram area constraint", ["make", "top-area-probe", "floorplan-plant", "pnr-timeout-plant"]),
        ("size growth over release 1.0", ["make", "utilization", "utilization-plant"]),
    ],
    [
        ("planted faults", ["make", "mutation-run", "MUTATION_JOBS=3"]),
        ("proofs of the link", ["make", "late-ring-proof", "late-ring-proof-plant", "fifo-count-proof",
                                 "fifo-count-proof-plant"]),
        ("proofs of the cell core change", ["make", "cell-change-proof", "cell-change-proof-plant"]),
    ],
    [
        ("capture unit tests", ["make", "-j4", "capture-test"]),
        ("cell core unit tests", ["make", "-j4", "cell-test"]),
        ("link unit tests", ["make", "-j4", "link-test"]),
        ("primitive model, crossing buffer and link start-up tests",
         ["make", "top-models-test", "top-xbuf-test", "top-start-test"]),
        ("flash and boot model tests", ["make", "flashmodel-test"]),
        ("pin file check", ["make", "lpf-check", "top-pins-check"]),
    ],
    [
        ("cell buffer unit tests", ["make", "-j4", "cellbuf-test"]),
        ("histogram unit tests", ["make", "-j4", "hist-test"]),
        ("management network unit tests", ["make", "-j3", "mgmt-test"]),
        ("management command unit tests", ["make", "-j3", "mgmtcmd-test"]),
        ("flash controller unit tests", ["make", "-j3", "flash-test"]),
    ],
]

LOGS = pathlib.Path("build/ci")
lock = threading.Lock()
results = {}


def run_lane(lane):
    for name, command in lane:
        log = LOGS / (name.replace(" ", "_").replace(",", "") + ".log")
        start = time.time()
        with lock:
            print(f"=== {name}: {' '.join(command)} (log {log})", flush=True)
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        text = log.read_text(errors="replace").splitlines()
        with lock:
            results[name] = code
            shown = text if code else text[-15:]
            for line in shown:
                print(f"    {line}")
            verdict = "passed" if code == 0 else f"FAILED (exit {code})"
            print(f"=== {name}: {verdict} in {seconds:.0f} s", flush=True)


def main():
    only = set(sys.argv[1:])
    lanes = [[step for step in lane if not only or step[0] in only] for lane in LANES]
    LOGS.mkdir(parents=True, exist_ok=True)
    start = time.time()
    threads = [threading.Thread(target=run_lane, args=(lane,)) for lane in lanes if lane]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    names = [name for lane in lanes for name, _ in lane]
    misses = [name for name in names if results.get(name, 1) != 0]
    for name in misses:
        print(f"miss: {name}")
    print(f"steps took {time.time() - start:.0f} s")
    print(f"{len(names) - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
