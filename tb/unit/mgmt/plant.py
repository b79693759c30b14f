import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
COPIED = ["Makefile", "mk/mgmt.mk", "rtl/common", "rtl/mgmt", "sim/ecp5", "tb/unit/mgmt"]
TIMEOUT = 1200


def read_plants(path):
    plants = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 5:
            raise SystemExit(f"{path}:{number}: expected 5 fields, found {len(fields)}")
        name, test, file, original, planted = fields
        plants.append(dict(name=name, test=test, file=file,
                           original=original.replace("\\n", "\n"),
                           planted=planted.replace("\\n", "\n")))
    return plants


def evidence(output):
    lines = [line.strip() for line in output.splitlines()
             if re.match(r"(\[\d+\] FAIL|FAIL|%Error|\d+ passed, \d+ failed)", line.strip())]
    return lines[:4]


def run_plant(plant, build):
    copy = os.path.join(build, plant["name"])
    shutil.rmtree(copy, ignore_errors=True)
    for item in COPIED:
        source = os.path.join(ROOT, item)
        target = os.path.join(copy, item)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            shutil.copy(source, target)
    path = os.path.join(copy, plant["file"])
    text = open(path).read()
    if text.count(plant["original"]) != 1:
        return plant, "broken", [f"original text found {text.count(plant['original'])} times"]
    open(path, "w").write(text.replace(plant["original"], plant["planted"]))
    try:
        result = subprocess.run(
            ["make", "-C", copy, f"mgmt-test-{plant['test']}", f"BUILD={copy}/build", "MGMT_JOBS=2"],
            capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return plant, "caught", [f"testbench ran past {TIMEOUT} s"]
    output = result.stdout + result.stderr
    # A testbench that did not build has caught nothing.
    if not os.path.exists(os.path.join(copy, "build", "mgmt", plant["test"], "tb")):
        return plant, "broken", ["testbench not built"] + evidence(output)
    return plant, "caught" if result.returncode != 0 else "missed", evidence(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("plants")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    plants = read_plants(arguments.plants)
    if arguments.only:
        plants = [plant for plant in plants if plant["name"] in arguments.only]
    if not plants:
        print("no plants to run")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for plant, status, lines in pool.map(lambda plant: run_plant(plant, build), plants):
            results.append((f"{plant['name']} ({plant['test']})", status, lines))

    caught = 0
    for name, status, lines in results:
        caught += status == "caught"
        print(f"{status.upper() if status != 'caught' else status}: {name}")
        for line in lines:
            print(f"    {line}")
    print(f"{caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
