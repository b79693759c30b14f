#!/usr/bin/env python3
import argparse
import importlib.util
import os
import socket
import struct
import subprocess
import sys
import time
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOOL = os.path.join(ROOT, "tools", "massicot.py")
CASE = os.path.join(ROOT, "tests", "cases", "host_relay.case")

IMAGE_ID = 0x1A6E00F0
# The management port keeps its tap, so that the command path stays where the testbench drives it
SAVED_TAPS = [52, 57, 40, 30, 50, 47, 61, 63, 55]
IMAGE_BODY_BYTES = 2000
SIMULATION_LIMIT = 3600


# A stand-in bitstream as the boot model reads it: the preamble, the body length most significant
# byte first, the body starting with its id, and the CRC-32 of length and body, least significant
# byte first.
def test_image(identifier, body_bytes):
    body = struct.pack(">I", identifier)
    body += bytes((i * 29 + identifier) & 0xFF for i in range(4, body_bytes))
    counted = struct.pack(">I", body_bytes) + body
    return b"\xff\xff\xbd\xb3" + counted + struct.pack("<I", zlib.crc32(counted))


def free_port():
    probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    probe.bind(("127.0.0.1", 0))
    port = probe.getsockname()[1]
    probe.close()
    return port


def control(port, text, wait=5.0):
    link = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    link.settimeout(wait)
    try:
        link.sendto(b"#" + text.encode(), ("127.0.0.1", port))
        return link.recv(256).decode()
    except socket.timeout:
        return None
    finally:
        link.close()


# The record is saved through the tool's module, since the command line saves only centred taps.
def settings_step(port, session_path):
    spec = importlib.util.spec_from_file_location("massicot", TOOL)
    massicot = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(massicot)
    board = massicot.Board("127.0.0.1", port, timeout=120, retries=1)
    began = time.time()
    lines = []
    try:
        massicot.save_settings(board, SAVED_TAPS, erase_timeout=120)
        applied = massicot.apply_settings(board, log=lines.append)
        in_use = [board.read_word(massicot.delay_address(n)) >> 8 & 0x7F for n in range(9)]
        scratch = board.read_word(massicot.SCRATCH)
        passed = applied == SAVED_TAPS and in_use == SAVED_TAPS and scratch == 1
        detail = f"taps in use {in_use}, SCRATCH {scratch}"
    except massicot.ToolError as error:
        passed, detail = False, str(error)
    finally:
        board.close()
    with open(session_path, "a") as session:
        session.write("$ save_settings and apply_settings through the module\n" +
                      "".join(line + "\n" for line in lines) +
                      f"{detail} after {time.time() - began:.0f} s\n\n")
    return ("settings saved, applied and read back", passed, detail)


# Frames have arrived on every port by the time of the counters command, each of 64 bytes or more.
def queued_frames(output):
    rows = {line.split()[0]: [int(value) for value in line.split()[1:]]
            for line in output.splitlines() if line.startswith(("FRAMES_QUEUED", "BYTES_QUEUED"))}
    frames, octets = rows.get("FRAMES_QUEUED", []), rows.get("BYTES_QUEUED", [])
    good = len(frames) == 8 and len(octets) == 8 and all(
        count > 0 and total >= 64 * count for count, total in zip(frames, octets))
    return good, f"FRAMES_QUEUED {frames}"


# Rows of the two tables that hist prints, by port: the length table's total and counters column,
# and the inter-arrival table's number of intervals.
def histogram_rows(output):
    lengths, intervals = {}, {}
    table = None
    for line in output.splitlines():
        if line.startswith("frame length"):
            table = lengths
        elif line.startswith("inter-arrival"):
            table = intervals
        elif table is not None and line[:1].isdigit():
            words = line.split()
            table[int(words[0])] = [int(word) for word in words[1:] if word.isdigit()]
    return {port: (lengths[port][7], lengths[port][8], intervals[port][0])
            for port in lengths if port in intervals}


# The length bins of an interval sum to the growth of FRAMES_QUEUED + DROP_NO_CELL +
# DROP_NO_DESCRIPTOR over it, and every frame in it has an interval when its port had a frame before.
def interval_agrees(totals, intervals, grown):
    return totals == grown and intervals == totals and all(total > 0 for total in totals)


# Traffic runs only over the first few hundred microseconds, so the first interval is taken through
# the module right away: freeze and clear, then freeze again, then read the length bins at leisure.
def interval_step(port, session_path, baseline):
    spec = importlib.util.spec_from_file_location("massicot", TOOL)
    massicot = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(massicot)
    board = massicot.Board("127.0.0.1", port, timeout=120, retries=1)
    try:
        massicot.histogram_image(board)
        massicot.freeze(board, clear=True)
        first = [sum(massicot.port_counters(board, n)[k] for k in massicot.COUNTED_INDICES)
                 for n in range(8)]
        massicot.freeze(board)
        second = [sum(massicot.port_counters(board, n)[k] for k in massicot.COUNTED_INDICES)
                  for n in range(8)]
        totals = [sum(sum(board.hist_read(h, part, 64)) for part in range(0, 256, 64))
                  for h in range(0, 16, 2)]
        intervals = [sum(sum(board.hist_read(h, part, 64)) for part in range(0, 256, 64))
                     for h in range(1, 16, 2)]
        grown = [b - a for a, b in zip(first, second)]
        baseline.extend(first)
        passed = interval_agrees(totals, intervals, grown)
        detail = f"length totals {totals}, counters grew {grown}, intervals {intervals}"
    except massicot.ToolError as error:
        passed, detail = False, str(error)
    finally:
        board.close()
    with open(session_path, "a") as session:
        session.write(f"$ freeze and clear, freeze, read through the module\n{detail}\n\n")
    return ("one freeze-and-clear interval with traffic", passed, detail)


# The tool's table after that interval: the live bins were last cleared at its start, so the totals
# are the counters' growth since then.
def histogram_table(output, baseline):
    lengths, intervals = {}, {}
    table = None
    for line in output.splitlines():
        if line.startswith("frame length"):
            table = lengths
        elif line.startswith("inter-arrival"):
            table = intervals
        elif table is not None and line[:1].isdigit():
            words = line.split()
            table[int(words[0])] = [int(word) for word in words[1:] if word.isdigit()]
    if sorted(lengths) != list(range(8)) or sorted(intervals) != list(range(8)) or len(baseline) != 8:
        return False, "tables or baseline incomplete"
    totals = [lengths[n][7] for n in range(8)]
    grown = [lengths[n][8] - baseline[n] for n in range(8)]
    counts = [intervals[n][0] for n in range(8)]
    return totals == grown and counts == totals, (f"length totals {totals}, counters grew {grown}, "
                                                  f"intervals {counts}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--plant", choices=["wrong_image"],
                        help="tell the testbench to expect another image, so its boot check fails")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    session_path = os.path.join(args.build, "session.log")
    if os.path.exists(session_path):
        os.remove(session_path)
    image_path = os.path.join(args.build, "image.bin")
    with open(image_path, "wb") as image:
        image.write(test_image(IMAGE_ID, IMAGE_BODY_BYTES))

    port = free_port()
    log_path = os.path.join(args.build, "tb.log")
    log = open(log_path, "w")
    simulation = subprocess.Popen([args.sim, "--case", CASE, "--relay", str(port), "--verbose"],
                                  stdout=log,
                                  stderr=subprocess.STDOUT)
    start = time.time()
    results = []

    def step(name, argv, expected=0, judge=None):
        began = time.time()
        run = subprocess.run([sys.executable, TOOL, "--board", "127.0.0.1", "--udp-port",
                              str(port), "--timeout", "120", "--retries", "1", *argv],
                             capture_output=True, text=True)
        seconds = time.time() - began
        with open(session_path, "a") as session:
            session.write(f"$ massicot {' '.join(argv)}\n{run.stdout}{run.stderr}"
                          f"exit {run.returncode} after {seconds:.0f} s\n\n")
        passed = run.returncode == expected
        detail = f"exit {run.returncode}, {seconds:.0f} s"
        if passed and judge:
            passed, note = judge(run.stdout)
            detail += ", " + note
        results.append((name, passed, detail))

    for _ in range(120):
        if control(port, "ping", 1.0) == "ok" or simulation.poll() is not None:
            break
    else:
        results.append(("relay answers", False, "no answer in 120 s"))

    if simulation.poll() is None:
        baseline = []
        results.append(interval_step(port, session_path, baseline))
        step("ID and SCRATCH read", ["read", "0x0", "2"])
        step("identity", ["identity"])
        step("status", ["status"])
        step("counters", ["counters"], judge=queued_frames)
        step("time and PPS", ["time"])
        step("MDIO read", ["mdio", "3", "2"])
        hist_csv = os.path.join(args.build, "histograms.csv")
        step("hist, totals equal to the counters' growth", ["hist", "--csv", hist_csv],
             judge=lambda output: histogram_table(output, baseline))
        step("hist --clear, the same", ["hist", "--clear"],
             judge=lambda output: histogram_table(output, baseline))
        # Flash commands first, since an accepted reboot leaves the running image refusing them.
        results.append(settings_step(port, session_path))
        step("RX_DELAY read", ["read", "0x40", "9"])
        step("update, check, reboot and identity", ["update", image_path, "--erase-timeout", "120",
                                                    "--reboot-wait", "2", "--attempts", "1"])
        expected = IMAGE_ID + 1 if args.plant == "wrong_image" else IMAGE_ID
        control(port, f"expect {expected:#x}")
        control(port, "end")

    try:
        simulation.wait(timeout=SIMULATION_LIMIT)
    except subprocess.TimeoutExpired:
        simulation.kill()
        simulation.wait()
    log.close()
    with open(log_path) as output:
        lines = output.read().splitlines()
    closing = lines[-1] if lines else ""
    parts = closing.split()
    tb_passed = (len(parts) == 4 and parts[1] == "passed," and parts[3] == "failed" and
                 parts[2] == "0" and simulation.returncode == 0)
    results.append(("testbench checks", tb_passed, closing or "no closing count"))

    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'}  {name} ({detail})")
    print(f"host-rtl took {time.time() - start:.0f} s, logs in {args.build}")
    if args.plant:
        caught = not tb_passed and any("FAIL" in line and "boot model" in line for line in lines)
        print(f"plant {args.plant}: {'caught' if caught else 'MISSED'} by the boot check")
        print(f"{int(caught)} passed, {int(not caught)} failed")
        return 0 if caught else 1
    failed = sum(not passed for _, passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
