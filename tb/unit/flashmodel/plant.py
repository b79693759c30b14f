#!/usr/bin/env python3
"""Runs the flash model testbench on copies of the models with planted faults.

Every plant must make the testbench fail, and every named check must fail under at least one
plant. A plant whose text is not found exactly once is an error, not a skip.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

COPIED = ["sim/flash", "tb/unit/flashmodel", "mk/flashmodel.mk"]
TESTBENCHES = ["tb/unit/flashmodel/tb_flashmodel.sv", "tb/unit/flashmodel/tb_boot_image.sv"]
# The plants run the short boot test, so these checks of the full one are left out of the tally.
FULL_RUN_ONLY = ["update cut in the erases boots the shipping image",
                 "completed update boots the primary",
                 "flipped configuration bit boots the shipping image"]
TIMEOUT = 1800


def read_plants(path):
    plants = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            if key == "plant":
                plants.append({"id": value.strip(), "note": "", "edits": []})
            elif not plants:
                raise ValueError(f"{path}:{number}: '{key}' before any plant")
            elif key == "note":
                plants[-1]["note"] = value
            elif key == "file":
                plants[-1]["edits"].append({"file": value, "find": None, "replace": None})
            elif key in ("find", "replace"):
                edits = plants[-1]["edits"]
                if key == "find" and edits and edits[-1]["find"] is not None:
                    edits.append({"file": edits[-1]["file"], "find": None, "replace": None})
                if not edits or edits[-1][key] is not None:
                    raise ValueError(f"{path}:{number}: '{key}' out of place")
                edits[-1][key] = value.replace("\\n", "\n")
            else:
                raise ValueError(f"{path}:{number}: unknown key '{key}'")
    for plant in plants:
        if not plant["edits"] or any(e["find"] is None or e["replace"] is None for e in plant["edits"]):
            raise ValueError(f"plant {plant['id']}: every edit needs a file, a find and a replace")
    return plants


def run_plant(plant, root, build, image, image_run):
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
            return {"plant": plant, "status": "error", "failed": [], "last": "",
                    "detail": f"text found {count} times in {edit['file']}: {edit['find']!r}"}
        with open(path, "w") as handle:
            handle.write(text.replace(edit["find"], edit["replace"]))
    command = ["make", "-s", "-k", "-f", "mk/flashmodel.mk", f"BUILD={work}", "FLASHMODEL_JOBS=1",
               f"FLASHMODEL_IMAGE={image}", f"FLASHMODEL_IMAGE_RUN={image_run}", "flashmodel-test"]
    try:
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=TIMEOUT)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        code = "timeout"
    with open(os.path.join(work, "output.log"), "w") as handle:
        handle.write(output)
    failed = re.findall(r"^FAIL (.+): [1-9][0-9]* errors in [0-9]+ checks$", output, re.MULTILINE)
    first = re.search(r"^\[[0-9]+\] FAIL .*$", output, re.MULTILINE)
    closing = [line for line in output.splitlines() if re.match(r"^[0-9]+ passed, [0-9]+ failed$", line)]
    if code == 0:
        status = "missed"
    elif not closing:
        status = "no run"
    else:
        status = "caught"
    return {"plant": plant, "status": status, "detail": f"exit {code}", "failed": sorted(set(failed)),
            "last": "; ".join(closing), "first": first.group(0) if first else ""}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plants")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--image", required=True, help="flash image for the boot test")
    parser.add_argument("--image-run", default="+short", help="+short or +full boot test")
    parser.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()

    root = os.getcwd()
    try:
        plants = read_plants(args.plants)
    except (OSError, ValueError) as error:
        print(f"plant: {error}")
        print("0 passed, 1 failed")
        return 1
    if args.only:
        plants = [p for p in plants if p["id"] in args.only]
    os.makedirs(args.build, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda p: run_plant(p, root, args.build, args.image, args.image_run), plants))

    passed, failed = 0, 0
    caught = set()
    for result in results:
        plant = result["plant"]
        ok = result["status"] == "caught"
        passed += ok
        failed += not ok
        print(f"{'caught' if ok else result['status'].upper():8} {plant['id']:4} {plant['note']}")
        print(f"         {result['last'] or '(no closing line)'}; {result['detail']}")
        if result.get("first"):
            print(f"         {result['first']}")
        for name in result["failed"]:
            caught.add(name)

    # every named check must have failed under some plant
    if not args.only:
        names = []
        for testbench in TESTBENCHES:
            with open(os.path.join(root, testbench)) as handle:
                names += re.findall(r'check_add\("([^"]+)"\)', handle.read())
        names = [name for name in names if name not in FULL_RUN_ONLY]
        never = [name for name in names if name not in caught]
        print(f"{len(names) - len(never)} of {len(names)} checks seen failing")
        for name in never:
            failed += 1
            print(f"  never failed: {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
