#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

RTL = "rtl/link/lvds_link.v"
TB = "tb/unit/link/tb_lvds_link.sv"
COMMON = ["sim/ecp5/DP16KD.v", "rtl/common/reset_sync.v", "rtl/common/sync_bits.v", "rtl/common/unit_hold.v"]

# name, expected miss, [(old, new), ...], simulator
PLANTS = [
    ("frame-pattern", "frame pair and word boundaries",
     [("FRAME_WORD = 4'b0011", "FRAME_WORD = 4'b0111")], "verilator"),
    ("clock-half-rate", "forwarded clock every bit time",
     [("CLOCK_WORD = 4'b0101", "CLOCK_WORD = 4'b0011")],
     "verilator"),
    ("frame-1-early", "banks 6 and 7 carry the same words",
     [("        .D0(frame_bits_out[0]), .D1(frame_bits_out[1]), .D2(frame_bits_out[2]),\n"
       "        .D3(frame_bits_out[3]),\n        .ECLK(eclk_bank7)",
       "        .D0(frame_bits[0]), .D1(frame_bits[1]), .D2(frame_bits[2]),\n"
       "        .D3(frame_bits[3]),\n        .ECLK(eclk_bank7)")], "verilator"),
    ("idle-word", "idle words between records",
     [("IDLE_WORD = 64'hBC1D_BC1D_BC1D_BC1D", "IDLE_WORD = 64'hBC1D_BC1D_BC1D_BC1C")], "verilator"),
    ("lane-order", "records byte-identical",
     [("lane_next[4*lane +: 4] = {out_word[48+lane], out_word[32+lane],",
       "lane_next[4*lane +: 4] = {out_word[32+lane], out_word[48+lane],")], "verilator"),
    ("discard-headers", "records in order, none lost",
     [(": ~stage_first[0]);", ": 1'b1);")], "verilator"),
    ("no-credit-check", "never more credit than given",
     [("hdr_pending & credit_ok & fill_ok", "hdr_pending & fill_ok")], "verilator"),
    ("restart-63", "restart after a link reset",
     [("RESTART_WORDS = 7'd64", "RESTART_WORDS = 7'd63")], "verilator"),
    ("start-early", "filler only where allowed",
     [("START_WORDS = 9'd384", "START_WORDS = 9'd8")], "verilator"),
    ("start-383", "record waits for its words",
     [("START_WORDS = 9'd384", "START_WORDS = 9'd383")], "verilator"),
    ("idle-for-filler", "underflow filled and rest discarded",
     [("out_word <= FILL_WORD;", "out_word <= IDLE_WORD;")], "verilator"),
    ("cut-on-flush", "cell reset fills the record",
     [("if (record_left == 11'd1)\n                    in_record <= 1'b0;",
       "if (record_left == 11'd1 || flush)\n                    in_record <= 1'b0;")], "verilator"),
    ("rising-toggles", "toggles at the fastest rate",
     [("(credit_level ^ credit_last)", "(credit_level & ~credit_last)")], "verilator"),
    ("grant-sticks", "CREDIT_GRANT adds once",
     [("end else if (apply_grant) begin\n                grant_pending <= 1'b0;",
       "end else if (apply_grant) begin\n                grant_pending <= 1'b1;")], "verilator"),
    ("sent-register", "link registers",
     [("{32{access_sent}} & records_sent", "{32{access_sent}} & records_filled")], "verilator"),
    ("ready-in-reset", "access in first cycle after reset",
     [("lb_rdata <= 32'd0;\n            ready <= 1'b0;", "lb_rdata <= 32'd0;\n            ready <= 1'b1;")],
     "verilator"),
    ("two-entry-staging", "records back to back",
     [("in_blocked = stage_valid[3]", "in_blocked = stage_valid[1]")], "verilator"),
    ("ready-half-rate", "records back to back",
     [("in_ready <= ~|in_valid | (~in_ready & ~&in_valid) | ~in_blocked;", "in_ready <= ~|in_valid_next;")],
     "verilator"),
    ("unknown-lanes", "no unknown pin after reset",
     [("            out_word <= IDLE_WORD;\n            out_frame <= FRAME_NONE;",
       "            out_frame <= FRAME_NONE;"),
      ("            else\n                out_word <= IDLE_WORD;\n", "")], "icarus"),
]


def run(plant, build, fifo, primitive):
    name, expected, edits, simulator = plant
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    text = open(RTL).read()
    for old, new in edits:
        if text.count(old) != 1:
            return name, False, f"edit not found once: {old!r}"
        text = text.replace(old, new)
    planted = os.path.join(folder, "lvds_link.v")
    with open(planted, "w") as handle:
        handle.write(text)
    sources = [TB] + COMMON + [fifo, planted, primitive]
    if simulator == "verilator":
        build_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                         "-O2", "--top-module", "tb_lvds_link", "-Mdir", os.path.join(folder, "obj"),
                         "-o", "../tb"] + sources
        run_command = [os.path.join(folder, "tb"), "+seed=1"]
    else:
        build_command = ["iverilog", "-g2012", "-s", "tb_lvds_link", "-o", os.path.join(folder, "tb.vvp")] + sources
        run_command = ["vvp", "-n", os.path.join(folder, "tb.vvp"), "+seed=1"]
    built = subprocess.run(build_command, capture_output=True, text=True)
    if built.returncode != 0:
        return name, False, "build failed: " + built.stderr[-400:]
    result = subprocess.run(run_command, capture_output=True, text=True, timeout=1800)
    lines = result.stdout.splitlines()
    misses = [line for line in lines if line.startswith("miss:")]
    closing = [line for line in lines if line.endswith(" failed") and " passed, " in line]
    # The named check must have failed, not merely have had nothing to check.
    caught = result.returncode != 0 and any(
        expected in line and re.search(r", [1-9][0-9]* errors\)", line) for line in misses)
    detail = "; ".join(misses + closing[-1:]) or (result.stdout[-300:] + result.stderr[-300:])
    return name, caught, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/link/plant")
    parser.add_argument("--fifo", default="rtl/common/async_fifo.v")
    parser.add_argument("--primitive", default="sim/ecp5/ODDRX2F.v")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("only", nargs="*")
    arguments = parser.parse_args()
    plants = [plant for plant in PLANTS if not arguments.only or plant[0] in arguments.only]
    caught_count, missed_count = 0, 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run, plant, arguments.build, arguments.fifo, arguments.primitive) for plant in plants]
        for job in jobs:
            name, caught, detail = job.result()
            print(f"{'caught' if caught else 'MISSED'} {name}: {detail}", flush=True)
            if caught:
                caught_count += 1
            else:
                missed_count += 1
    print(f"{caught_count} passed, {missed_count} failed")
    return 1 if missed_count else 0


if __name__ == "__main__":
    sys.exit(main())
