#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

REFERENCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "release_1.0.json")

# The upgrade may add a tenth of the build list's 43,600 LUTs and 16 block RAMs to release 1.0.
GROWTH_LUTS = 4360
GROWTH_EBR = 16

# Units of the requirements' build list, by the modules that make them up, with the estimates
# (LUTs, block RAMs) given there. Ingress writers are the capture port's cell cutter.
UNITS = [
    ("capture port (x8)", ["capture_port", "rgmii_rx_io", "ingress_writer"], 8 * 1800, 16),
    ("cell buffer", ["cell_buffer", "round_robin8"], 6500, 64),
    ("cell allocator", ["cell_allocator", "secded"], 2500, 6),
    ("descriptor queues and merge", ["desc_fifo", "merge"], 4000, 16),
    ("reassembly", ["reassembly"], 4500, 8),
    ("LVDS link", ["lvds_link"], 3000, 4),
    ("management port and register bus", ["mgmt_port", "mgmt_io", "regbus"], 4500, 4),
    ("time base and per-port counters", ["time_base", "cell_regs", "counter_store"], 3000, 2),
    ("flash update", ["flash_ctrl"], 1200, 1),
    ("per-port histograms", ["hist_unit"], GROWTH_LUTS, GROWTH_EBR),
]
KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]


def base_name(module):
    # $paramod\name\PARAM=... and $paramod$hash\name carry the module name second
    return module.split("\\")[1] if module.startswith("$paramod") else module


def parse(path):
    modules = {}
    current = None
    section = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            current = header.group(1)
            if current == "design hierarchy":
                break
            modules[current] = {"cells": {}, "subs": {}}
            section = None
            continue
        if current is None:
            continue
        count = re.match(r"^\s+(\d+)\s+(\S.*)$", line.rstrip())
        if not count:
            continue
        number, what = int(count.group(1)), count.group(2).strip()
        if what == "cells":
            section = "cells"
        elif what == "submodules":
            section = "subs"
        elif section == "cells" and what in KINDS:
            modules[current]["cells"][what] = number
        elif section == "subs":
            modules[current]["subs"][what] = number
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    if name not in modules:
        sys.exit(f"utilization: FAIL, module {name} is used but has no statistics")
    result = dict(modules[name]["cells"])
    for sub, times in modules[name]["subs"].items():
        for kind, value in totals(modules, sub, memo).items():
            result[kind] = result.get(kind, 0) + times * value
    memo[name] = result
    return result


def lut_equivalent(counts):
    # As nextpnr counts them: a carry cell is two LUT4s, a 16x4 RAM four RAM LUTs and two write LUTs
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 6 * counts.get("TRELLIS_DPR16X4", 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="yosys stat of synth_ecp5 -noflatten")
    parser.add_argument("--reference", default=REFERENCE, help="release 1.0 figures")
    parser.add_argument("--routed", help="nextpnr report of a routed seed, for the routed growth")
    args = parser.parse_args()

    try:
        with open(args.reference) as handle:
            release = json.load(handle)["utilization"]
        base_luts, base_ebr = release["lut_equivalents"], release["ebr"]
        base_comb = release["routed"]["TRELLIS_COMB"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"utilization: FAIL, no release 1.0 figure in {args.reference}: {error}")

    modules = parse(args.stat)
    if "massicot_top" not in modules:
        sys.exit("utilization: FAIL, no massicot_top in the statistics")
    memo = {}
    top = totals(modules, "massicot_top", memo)

    # Each module instance counts once, in the unit that names it, and its submodules with it.
    unit_of = {}
    for label, names, _, _ in UNITS:
        for name in names:
            unit_of[name] = label

    sums = {label: {} for label, _, _, _ in UNITS}
    sums["other"] = {}

    def walk(name, times, unit):
        own = modules[name]["cells"]
        label = unit_of.get(base_name(name), unit)
        target = sums[label if label else "other"]
        for kind, value in own.items():
            target[kind] = target.get(kind, 0) + times * value
        for sub, count in modules[name]["subs"].items():
            walk(sub, times * count, label)

    walk("massicot_top", 1, None)

    print(f"{'unit':36} {'LUT':>7} {'estimate':>9} {'FF':>7} {'EBR':>4} {'estimate':>9}")
    listed = {}
    for label, _, luts, rams in UNITS + [("other", [], None, None)]:
        counts = sums[label]
        for kind, value in counts.items():
            listed[kind] = listed.get(kind, 0) + value
        estimate = f"{luts:>9}" if luts is not None else f"{'':>9}"
        ram_estimate = f"{rams:>9}" if rams is not None else f"{'':>9}"
        print(f"{label:36} {lut_equivalent(counts):>7} {estimate} {counts.get('TRELLIS_FF', 0):>7} "
              f"{counts.get('DP16KD', 0):>4} {ram_estimate}")
    print(f"{'total':36} {lut_equivalent(top):>7} {43600:>9} {top.get('TRELLIS_FF', 0):>7} "
          f"{top.get('DP16KD', 0):>4} {121:>9}")

    # Every cell of the design must land in one row
    for kind in KINDS:
        if listed.get(kind, 0) != top.get(kind, 0):
            sys.exit(f"utilization: FAIL, {kind} rows sum to {listed.get(kind, 0)}, design has {top.get(kind, 0)}")

    # GROWTH OVER RELEASE 1.0
    luts, ebr = lut_equivalent(top), top.get("DP16KD", 0)
    print()
    print(f"{'growth over release 1.0':36} {'now':>7} {'1.0':>7} {'growth':>7} {'limit':>7}")
    print(f"{'LUT-equivalents':36} {luts:>7} {base_luts:>7} {luts - base_luts:>+7} {GROWTH_LUTS:>7}")
    print(f"{'EBR':36} {ebr:>7} {base_ebr:>7} {ebr - base_ebr:>+7} {GROWTH_EBR:>7}")
    if args.routed:
        try:
            with open(args.routed) as handle:
                comb = json.load(handle)["utilization"]["TRELLIS_COMB"]["used"]
            if isinstance(comb, bool) or not isinstance(comb, int):
                raise ValueError(f"unparsed TRELLIS_COMB figure {comb!r}")
        except (OSError, ValueError, KeyError, TypeError) as error:
            sys.exit(f"utilization: FAIL, no routed TRELLIS_COMB figure in {args.routed}: {error}")
        print(f"{'routed TRELLIS_COMB (not limited)':36} {comb:>7} {base_comb:>7} {comb - base_comb:>+7} {'':>7}")
    else:
        print("routed TRELLIS_COMB: no routed report given, not compared")
    failures = []
    if luts - base_luts > GROWTH_LUTS:
        failures.append(f"LUT-equivalents grow by {luts - base_luts}, more than {GROWTH_LUTS}")
    if ebr - base_ebr > GROWTH_EBR:
        failures.append(f"EBR grow by {ebr - base_ebr}, more than {GROWTH_EBR}")
    if failures:
        sys.exit("utilization: FAIL, " + "; ".join(failures))
    print("utilization: growth within the upgrade's limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
