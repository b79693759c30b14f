#!/usr/bin/env python3
"""Runs the cell testbenches on copies of the RTL with planted faults.

Every plant must make its testbench fail, and every named check of a testbench must fail under at
least one plant. A plant whose text is not found exactly once is an error, not a skip.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

TESTBENCHES = {
    "desc_fifo": "tb_desc_fifo.sv",
    "merge": "tb_merge.sv",
    "writer": "tb_ingress_writer.sv",
    "writer_rate": "tb_writer_rate.sv",
    "reassembly": "tb_reassembly.sv",
    "regs": "tb_cell_regs.sv",
    "counters": "tb_counters.sv",
    "strobes": "tb_hist_strobes.sv",
    "hist_bridge": "tb_hist_bridge.sv",
    "store": "tb_counter_store.sv",
    "core": "tb_cell_core.sv",
}
COPIED = ["rtl", "sim", "tb/unit/cell", "mk/cell.mk"]
TIMEOUT = 1500


class PlantError(Exception):
    pass


def read_plants(path):
    plants = []
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            if key == "plant":
                fields = value.split()
                if len(fields) != 2 or fields[1] not in TESTBENCHES:
                    raise PlantError(f"{path}:{number}: expected 'plant <id> <testbench>'")
                current = {"id": fields[0], "test": fields[1], "note": "", "equivalent": "",
                           "edits": []}
                plants.append(current)
            elif current is None:
                raise PlantError(f"{path}:{number}: '{key}' before any plant")
            elif key == "note":
                current["note"] = value
            elif key == "equivalent":
                current["equivalent"] = value
            elif key == "file":
                current["edits"].append({"file": value, "find": None, "replace": None})
            elif key in ("find", "replace"):
                if not current["edits"] or current["edits"][-1][key] is not None:
                    if key == "find" and current["edits"]:
                        current["edits"].append({"file": current["edits"][-1]["file"],
                                                 "find": None, "replace": None})
                    else:
                        raise PlantError(f"{path}:{number}: '{key}' out of place")
                current["edits"][-1][key] = value.replace("\\n", "\n")
            else:
                raise PlantError(f"{path}:{number}: unknown key '{key}'")
    for plant in plants:
        if not plant["edits"] or any(e["find"] is None or e["replace"] is None for e in plant["edits"]):
            raise PlantError(f"plant {plant['id']}: every edit needs a file, a find and a replace")
    return plants


def check_names(tb_path):
    with open(tb_path) as handle:
        return re.findall(r'check_add\("([^"]+)"\)', handle.read())


def run_plant(plant, root, build):
    work = os.path.join(build, plant["id"])
    tree = os.path.join(work, "tree")
    shutil.rmtree(work, ignore_errors=True)
    for item in COPIED:
        source = os.path.join(root, item)
        target = os.path.join(tree, item)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            shutil.copy(source, target)
    for edit in plant["edits"]:
        path = os.path.join(tree, edit["file"])
        with open(path) as handle:
            text = handle.read()
        count = text.count(edit["find"])
        if count != 1:
            return {"plant": plant, "status": "error",
                    "detail": f"text found {count} times in {edit['file']}: {edit['find']!r}",
                    "failed": [], "last": ""}
        with open(path, "w") as handle:
            handle.write(text.replace(edit["find"], edit["replace"]))
    command = ["make", "-s", "-f", "mk/cell.mk", f"BUILD={os.path.abspath(work)}",
               f"cell-test-{plant['test']}"]
    try:
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=TIMEOUT)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        code = "timeout"
    with open(os.path.join(work, "output.log"), "w") as handle:
        handle.write(output)
    failed = re.findall(r"^FAIL (.+): ([1-9][0-9]*) errors in [0-9]+ checks$", output, re.MULTILINE)
    built = "passed, " in output
    # A simulation assertion stops the run before the closing line, and that is a catch.
    assertion = re.search(r"^.*%Fatal: .*Assertion failed.*$", output, re.MULTILINE)
    lines = [line for line in output.splitlines() if re.match(r"^[0-9]+ passed, [0-9]+ failed$", line)]
    if assertion and not lines:
        lines = [assertion.group(0).strip()]
    if code == 0:
        status = "equivalent" if plant["equivalent"] else "missed"
    elif assertion:
        status = "caught"
    elif not built:
        status = "no build"
    else:
        status = "caught"
    return {"plant": plant, "status": status, "detail": f"exit {code}",
            "failed": [name for name, _ in failed], "last": lines[-1] if lines else "(no closing line)"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plants")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    root = os.getcwd()
    try:
        plants = read_plants(args.plants)
    except (OSError, PlantError) as error:
        print(f"plant: {error}")
        print("0 passed, 1 failed")
        return 1
    if args.only:
        plants = [p for p in plants if p["id"] in args.only]
    os.makedirs(args.build, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda p: run_plant(p, root, args.build), plants))

    passed, failed = 0, 0
    caught_checks = {test: set() for test in TESTBENCHES}
    # A plant shown to be equivalent stays listed with its reason and is neither a pass nor a miss.
    for result in results:
        plant = result["plant"]
        ok = result["status"] == "caught"
        equivalent = result["status"] == "equivalent"
        passed += ok
        failed += not ok and not equivalent
        label = "caught" if ok else "equiv." if equivalent else result["status"].upper()
        print(f"{label:8} {plant['id']:5} {plant['test']:10} {plant['note']}")
        print(f"         {result['last']}; {result['detail']}")
        if equivalent:
            print(f"         equivalent: {plant['equivalent']}")
        for name in result["failed"]:
            print(f"         fails: {name}")
            caught_checks[plant["test"]].add(name)

    # coverage of the named checks, over the testbenches that had plants
    tested = sorted({result["plant"]["test"] for result in results})
    for test in tested:
        names = check_names(os.path.join(root, "tb/unit/cell", TESTBENCHES[test]))
        never = [name for name in names if name not in caught_checks[test]]
        print(f"{test}: {len(names) - len(never)} of {len(names)} checks seen failing")
        for name in never:
            failed += 1
            print(f"  never failed: {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
