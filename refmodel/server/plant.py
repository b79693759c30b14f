#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLAGS = ["-std=c++17", "-O1", "-Wall", "-Werror"]

# name, file under refmodel/, text, replacement. A model plant must fail mgmt_model_test, a
# server plant the host tests.
PLANTS = [
    ("bin_bytes_swapped", "mgmt_model.cpp",
     "    payload.push_back(uint8_t(bin >> 32 & 0x07));\n    put32(payload, uint32_t(bin));\n",
     "    put32(payload, uint32_t(bin));\n    payload.push_back(uint8_t(bin >> 32 & 0x07));\n"),
    ("bins_parsed_as_words", "mgmt_model.cpp",
     "bool bins = payload[2] == (kHistRead | 0x80);", "bool bins = false;"),
    ("select_from_high_nibble", "mgmt_model.cpp",
     "bus_access(bus, true, reg::hist_select, command.address & 0xF)",
     "bus_access(bus, true, reg::hist_select, command.address >> 4 & 0xF)"),
    ("last_bin_refused", "mgmt_model.cpp",
     "command.argument + command.count <= kHistogramBins",
     "command.argument + command.count < kHistogramBins"),
    ("half_bin_returned", "mgmt_model.cpp",
     "    if (high.error) {\n      reply.status = kRegisterError;\n      return;",
     "    if (high.error) {\n      reply.status = kRegisterError;\n      reply.result++;\n      return;"),
    ("release_1_0_knows_hist_read", "mgmt_model.cpp",
     "    if (!hist_read_) {", "    if (false) {"),
    ("freeze_copies_nothing", "server/mgmt_server.cpp",
     "            frozen_bins_ = live_bins_;\n", ""),
    ("sweep_not_busy", "server/mgmt_server.cpp",
     "        sweep_busy_ = kSweepAccesses;\n", ""),
    ("histograms_in_release_1_0", "server/mgmt_server.cpp",
     "return with_histograms || release >= kFirstHistogramRelease;", "return true;"),
    ("clear_keeps_live_flags", "server/mgmt_server.cpp",
     "            live_flags_ = 0;\n        }\n        sweep_busy_", "        }\n        sweep_busy_"),
]


def run(command, log, **options):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=300,
                                  **options).returncode
        except subprocess.TimeoutExpired:
            return None


def plant_one(build, plant):
    name, file_name, old, new = plant
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "refmodel"), folder,
                    ignore=shutil.ignore_patterns("*.orig", "test_*"))
    target = os.path.join(folder, file_name)
    with open(target) as source:
        text = source.read()
    if text.count(old) != 1:
        return f"MISSED  {name}: planted text found {text.count(old)} times"
    with open(target, "w") as source:
        source.write(text.replace(old, new))

    sources = [os.path.join(folder, "mgmt_model.cpp"), os.path.join(folder, "refmodel.cpp")]
    if file_name == "mgmt_model.cpp":
        binary = os.path.join(folder, "mgmt_model_test")
        built = run(["g++", *FLAGS, f"-I{folder}", os.path.join(folder, "test", "mgmt_model_test.cpp"),
                     *sources, "-o", binary], os.path.join(folder, "build.log"))
        if built != 0:
            return f"MISSED  {name}: model test did not build"
        log = os.path.join(folder, "tests.log")
        status = run([binary], log)
        failing = [line.strip()[5:] for line in open(log) if line.startswith("FAIL ")]
    else:
        binary = os.path.join(folder, "mgmt_server")
        built = run(["g++", *FLAGS, f"-I{folder}", os.path.join(folder, "server", "mgmt_server.cpp"),
                     *sources, "-o", binary], os.path.join(folder, "build.log"))
        if built != 0:
            return f"MISSED  {name}: server did not build"
        log = os.path.join(folder, "tests.log")
        status = run([sys.executable, os.path.join(ROOT, "tests", "host", "run.py")], log,
                     env=dict(os.environ, MASSICOT_SERVER=binary))
        failing = [line.split(" ", 1)[1].split(" (")[0] for line in open(log)
                   if line.startswith(("FAIL: ", "ERROR: "))]
    if status not in (0, None) and failing:
        return f"caught  {name}: {', '.join(failing[:3])}"
    return f"MISSED  {name}" + (" (time-out)" if status is None else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        lines = list(pool.map(lambda plant: plant_one(args.build, plant), PLANTS))
    for line in lines:
        print(line)
    caught = sum(line.startswith("caught") for line in lines)
    print(f"{caught} passed, {len(lines) - caught} failed")
    return 1 if caught != len(lines) else 0


if __name__ == "__main__":
    sys.exit(main())
