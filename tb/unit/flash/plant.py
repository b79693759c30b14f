import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
COPIED = ["Makefile", "mk/flash.mk", "rtl/flash", "tb/unit/flash", "sim/flash", "sim/ecp5"]
TIMEOUT = 1800


def read_plants(path):
    plants = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        name, run, check, file, original, planted = fields
        plants.append(dict(name=name, run=run, check=check, file=file,
                           original=original.replace("\\n", "\n"),
                           planted=planted.replace("\\n", "\n")))
    return plants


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
    found = text.count(plant["original"])
    if found != 1:
        return "broken", [f"original text found {found} times"]
    open(path, "w").write(text.replace(plant["original"], plant["planted"]))
    # A trace plant compares the planted copy with the committed controller, or with the commit
    # named after "trace:", which the copy reads from this repository's history.
    if plant["run"].split(":")[0] == "trace":
        reference = plant["run"].partition(":")[2] or "HEAD"
        target = ["flash-trace-compare", f"FLASH_TRACE_REF={reference}"]
    else:
        target = [f"flash-test-{plant['run']}"]
    environment = dict(os.environ, GIT_DIR=os.path.join(ROOT, ".git"))
    try:
        result = subprocess.run(
            ["make", "-C", copy, *target, f"BUILD={copy}/build"],
            capture_output=True, text=True, timeout=TIMEOUT, env=environment)
    except subprocess.TimeoutExpired:
        return "caught", [f"testbench ran past {TIMEOUT} s"]
    output = result.stdout + result.stderr
    failures = [line.strip() for line in output.splitlines()
                if re.match(r"\s*(\[\d+\] )?FAIL ", line)]
    named = [line for line in failures if line.startswith("FAIL " + plant["check"] + ":")]
    summary = [line for line in output.splitlines() if re.match(r"\d+ passed, \d+ failed", line)]
    if result.returncode == 0:
        return "missed", summary
    if plant["check"] != "-" and not named:
        return "wrong check", failures[:4] + summary
    quoted = [line for line in failures if not line.startswith("FAIL ")][:2]
    return "caught", quoted + named[:1] + summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("plants")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    plants = read_plants(arguments.plants)
    if arguments.only:
        plants = [plant for plant in plants if plant["name"] in arguments.only]

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda plant: (plant, *run_plant(plant, build)), plants))

    caught = 0
    for plant, status, lines in results:
        caught += status == "caught"
        print(f"{status if status == 'caught' else status.upper()}: {plant['name']} "
              f"({plant['run']}, {plant['check']})")
        for line in lines:
            print(f"    {line}")
    print(f"{caught} passed, {len(results) - caught} failed")
    return 0 if results and caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
