#!/usr/bin/env python3
"""Plants each active fault of table.tsv in a copy of the tree and runs the check that must catch it."""
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

from operators import LPF_OPERATORS, RTL_OPERATORS

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = pathlib.Path(__file__).with_name("table.tsv")

# The checks run against a fault in each folder. Lint is one of CI's checks, so it runs first for
# every RTL fault.
CHECKS = {
    "rtl/common": ["lint", "capture-test"],
    "rtl/capture": ["lint", "capture-test"],
    "rtl/time": ["lint", "capture-test"],
    "rtl/regbus": ["lint", "capture-test"],
    "rtl/cellbuf": ["lint", "cellbuf-test"],
    "rtl/cell": ["lint", "cell-test"],
    "rtl/hist": ["lint", "hist-test"],
    "rtl/link": ["lint", "link-test"],
    "rtl/mgmt": ["lint", "mgmt-test", "mgmtcmd-test"],
    "rtl/flash": ["lint", "flash-test"],
    "rtl/top": ["lint", "tb-short"],
    "constraints": ["lpf-check"],
}


def check_for(path):
    for folder, targets in CHECKS.items():
        if path.startswith(folder + "/"):
            return targets
    return None


def plant(tree, path, operator_name, line):
    operators = LPF_OPERATORS if operator_name.startswith("lpf-") else RTL_OPERATORS
    target = tree / path
    lines = target.read_text().splitlines(keepends=True)
    for index, text in enumerate(lines):
        if text.strip() == line:
            code, sep, comment = text.partition("//")
            faulty = operators[operator_name](code)
            if faulty is None or faulty == code:
                return False
            lines[index] = faulty + sep + comment if faulty else ""
            if lines[index] and not lines[index].endswith("\n"):
                lines[index] += "\n"
            target.write_text("".join(lines))
            return True
    return False


def run_fault(row):
    """Returns (caught, lines to print) for one active row."""
    ident, path, operator_name, line, _status = row
    targets = check_for(path)
    if targets is None:
        return False, [f"fault {ident}: no check is mapped for {path}"]
    with tempfile.TemporaryDirectory(prefix="fault", dir="/tmp") as scratch:
        tree = pathlib.Path(scratch) / "tree"
        shutil.copytree(ROOT, tree, ignore=shutil.ignore_patterns("build", ".git"))
        (tree / "build").mkdir()
        if not plant(tree, path, operator_name, line):
            return False, [f"fault {ident}: line no longer present in {path}; the row must leave the table"]
        result = subprocess.run(["make", "-j4", "-C", str(tree)] + targets,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            return True, [f"fault {ident}: caught by {' '.join(targets)} ({operator_name} in {path})"]
        tail = result.stdout.splitlines()[-5:]
        return False, [f"fault {ident}: NOT caught by {' '.join(targets)} ({operator_name} in {path})"] + tail


def main():
    if not TABLE.exists():
        print("mutation: table.tsv is missing")
        print("0 passed, 1 failed")
        return 1
    rows = [row.split("\t") for row in TABLE.read_text().splitlines()[1:] if row.strip()]
    caught, missed = 0, 0
    active = [row for row in rows if row[4] == "active"]
    if len(active) < 3:
        print(f"mutation: only {len(active)} active faults, at least 3 are required")
        missed += 1
    for row in rows:
        if row[4] != "active":
            print(f"fault {row[0]}: {row[4]}, not run")
    # Each fault runs in a copy of its own, so several run side by side
    jobs = max(1, int(os.environ.get("MUTATION_JOBS", "1")))
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for was_caught, lines in pool.map(run_fault, active):
            print("\n".join(lines), flush=True)
            if was_caught:
                caught += 1
            else:
                missed += 1
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
