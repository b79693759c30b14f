#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODEL = ROOT / "refmodel"
FLAGS = ["-std=c++17", "-O1"]

# name, fault, text in refmodel.cpp, replacement
PLANTS = [
    ("crc-polynomial", "CRC-32 polynomial off by one bit",
     "0xEDB88320u", "0xEDB88321u"),
    ("fcs-byte-order", "FCS appended high byte first",
     "body.push_back(uint8_t(fcs >> (8 * i)))", "body.push_back(uint8_t(fcs >> (8 * (3 - i))))"),
    ("header-port-field", "port written one bit high in header word 0",
     "uint64_t(port & 7) << 16", "uint64_t(port & 7) << 17"),
    ("oversize-boundary", "a 9,018-byte frame taken as oversize",
     "else if (size > kOversizeLength)", "else if (size >= kOversizeLength)"),
    ("abort-after-close", "RX_ER after the oversize close still aborts the frame",
     "frame.rx_error_offset < prediction.length", "frame.rx_error_offset < size"),
    ("preamble-error-ignored", "RX_ER before the SFD does not abort the frame",
     "frame.rx_error_preamble || (frame.rx_error", "(frame.rx_error"),
    ("cell-rounding", "cells rounded up one too many on exact multiples",
     "return (length + kCellBytes - 1) / kCellBytes;", "return length / kCellBytes + 1;"),
    ("filler-padding", "pad bytes left zero in the link-table filler form",
     "if (offset >= cut_offset) byte = kFillerByte;",
     "if (offset >= cut_offset && offset < length) byte = kFillerByte;"),
    ("tie-order", "equal stamps expected to leave from the higher port first",
     "(stamp == previous_stamp && header.port < previous_port)",
     "(stamp == previous_stamp && header.port > previous_port)"),
    ("early-release", "early-release window widened a thousandfold",
     "frames[chosen].frame.sfd_ns + 2 * config.stamp_bound_ns < released_ns",
     "frames[chosen].frame.sfd_ns + 2000 * config.stamp_bound_ns < released_ns"),
    ("stall-ignored", "credit stalls not subtracted from the latency",
     "if (to > from) stalled += to - from;", "if (to > from) stalled += 0;"),
    ("earlier-start-ignored", "latency measured from the frame's own last byte only",
     "uint64_t start = std::max(running, extra[index].effective_last_ns);",
     "uint64_t start = extra[index].effective_last_ns;"),
    ("vanished-frame-holds", "a frame that may have vanished still sets the latency reference",
     "      if (last <= records[r].arrival_ns) start = std::max(start, last);\n    }\n    reference[r]",
     "      start = std::max(start, last);\n    }\n    reference[r]"),
    ("lost-clock-missed", "frame cut by a stopped clock predicted by its static fate",
     "if (frame.sfd_ns < stop && more.effective_last_ns >= stop)",
     "if (frame.sfd_ns < stop && frame.sfd_ns > stop)"),
    ("sequence-unchecked", "sequence number never compared",
     "if (header.sequence != expected_sequence)", "if (header.sequence != header.sequence)"),
    ("accounting-slack", "one frame too many tolerated in the counter total",
     "if (counted > total || counted + uncertain_missing < total)",
     "if (counted > total + 1 || counted + uncertain_missing < total)"),
    ("no-cell-always", "a full buffer assumed for every frame that left no record",
     "if (cells.peak(frame.sfd_ns, last + kDropHoldNs) > int64_t(capacity))",
     "if (cells.peak(frame.sfd_ns, last + kDropHoldNs) >= 0)"),
    ("flush-unrecorded", "a flush not taken as a drop cause",
     "  s.flush_times.push_back(time_ns);\n", "\n"),
    ("length-bin-edge", "the 65 to 127 byte bins start one byte late",
     "{{65, 127, 8}, {128, 1023, 16}", "{{66, 127, 8}, {128, 1023, 16}"),
    ("interval-plain-difference", "interval taken as one 64-bit subtraction of the stamps",
     "return seconds * 1000000000 + nanoseconds;", "return int64_t(later - earlier);"),
    ("interval-after-down", "a port going down keeps the interval of its next frame",
     "if (have_earlier && !off_between(writer, earlier_end, entry.start_cycle))",
     "if (have_earlier)"),
    ("finish-window", "a good end word just before a flush taken as counted",
     "    if (flush > entry.end_cycle && flush <= entry.end_cycle + kFinishCycles) return Decision::Undecided;\n",
     "\n"),
    ("writer-stamp-unchecked", "a record's stamp not compared with its start word",
     "extra[chosen].writer_stamp != result.stamp", "extra[chosen].writer_stamp != extra[chosen].writer_stamp"),
    ("saturation-wraps", "a bin at the top wraps instead of stopping",
     "uint64_t expected = std::min(sum, kBinTop);", "uint64_t expected = sum & kBinTop;"),
]


def run_plant(build, plant):
    name, fault, text, replacement = plant
    folder = build / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    source = (MODEL / "refmodel.cpp").read_text()
    if source.count(text) != 1:
        return name, fault, "not applied", f"text found {source.count(text)} times"
    (folder / "refmodel.cpp").write_text(source.replace(text, replacement))
    shutil.copy(MODEL / "refmodel.h", folder / "refmodel.h")

    binary = folder / "refmodel_test"
    build_command = ["g++", *FLAGS, f"-I{folder}", str(MODEL / "test" / "refmodel_test.cpp"),
                     str(folder / "refmodel.cpp"), "-o", str(binary)]
    built = subprocess.run(build_command, capture_output=True, text=True)
    if built.returncode != 0:
        return name, fault, "did not build", built.stderr.strip().splitlines()[0]

    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return name, fault, "timed out", ""
    (folder / "output.txt").write_text(result.stdout + result.stderr)
    lines = result.stdout.rstrip().splitlines()
    closing = lines[-1] if lines else "(no output)"
    failed = [line[5:] for line in lines if line.startswith("FAIL ")]
    if result.returncode != 0 and failed:
        return name, fault, "caught", f"{closing}; {', '.join(failed)}"
    return name, fault, "missed", closing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "refmodel" / "planted"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda plant: run_plant(build, plant), PLANTS))

    caught = 0
    for name, fault, outcome, detail in results:
        print(f"{name:22} {outcome:12} {fault}")
        print(f"{'':22} {detail}")
        caught += outcome == "caught"
    print(f"{caught} caught, {len(results) - caught} not caught")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
