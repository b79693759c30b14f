#!/usr/bin/env python3
"""Asks a tree's own top-level testbench over UDP whether its image has the histograms.

The testbench runs the case host_relay with --relay, and this script sends raw commands to the
relay: READ of ID, SCRATCH, RELEASE and COMMIT, READ of HIST_LAYOUT (target 5), HIST_READ of
four bins, and READ of ID again. Exit status 1 unless every answer is the expected one for an
image with histograms or without, and the testbench ends with no failed check.
"""
import argparse
import os
import random
import socket
import struct
import subprocess
import sys
import time

MAGIC = 0x4D43
READ = 0x01
HIST_READ = 0x03
ID = 0x0000
HIST_LAYOUT = 0x5010
ID_VALUE = 0x4D430001
LAYOUT_VALUE = 0x48490001
STATUS_DONE = 0
STATUS_UNKNOWN_OPCODE = 1
STATUS_REGISTER_ERROR = 3
HIST_BINS = 4
REPLY_WAIT = 120.0
START_WAIT = 600.0
# Target 5 answers rb_err until the bins are cleared after the reset, so HIST_LAYOUT is asked up to
# 20 times, half a second of wall time apart (about 6 us of simulated time), until it answers. An
# image without histograms must refuse every time, so a slow clear cannot pass for one.
LAYOUT_TRIES = 20
SIMULATION_LIMIT = 1800


class Relay:
    def __init__(self, port):
        self.address = ("127.0.0.1", port)
        self.link = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.link.bind(("127.0.0.1", 0))
        self.sequence = random.getrandbits(32)

    def control(self, text, wait):
        probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        probe.settimeout(wait)
        try:
            probe.sendto(b"#" + text.encode(), self.address)
            return probe.recv(256).decode()
        except socket.timeout:
            return None
        finally:
            probe.close()

    def command(self, opcode, count, address, argument=0):
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        payload = struct.pack(">HBBIII", MAGIC, opcode, count, self.sequence, address, argument)
        self.link.sendto(payload, self.address)
        self.link.settimeout(REPLY_WAIT)
        while True:
            reply = self.link.recv(2048)
            if len(reply) < 16:
                continue
            magic, code, status, sequence, _, result = struct.unpack(">HBBIII", reply[:16])
            if magic == MAGIC and code == opcode | 0x80 and sequence == self.sequence:
                return status, result, reply[16:]


def words(data):
    return list(struct.unpack(f">{len(data) // 4}I", data[:len(data) // 4 * 4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="the tree's tb_top")
    parser.add_argument("--case", required=True, help="the tree's host_relay.case")
    parser.add_argument("--build", required=True, help="folder for the logs")
    parser.add_argument("--name", required=True, help="name of the tree in the results")
    parser.add_argument("--expect", required=True, choices=["histograms", "none"])
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    for path in (args.sim, args.case):
        if not os.path.isfile(path):
            print(f"FAIL {args.name}: no {path}")
            return 1

    probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    probe.bind(("127.0.0.1", 0))
    port = probe.getsockname()[1]
    probe.close()

    log_path = os.path.join(args.build, "tb.log")
    log = open(log_path, "w")
    simulation = subprocess.Popen([os.path.abspath(args.sim), "--case", os.path.abspath(args.case),
                                   "--relay", str(port), "--verbose"], stdout=log,
                                  stderr=subprocess.STDOUT, cwd=args.build)
    relay = Relay(port)
    results = []

    def result(name, passed, detail):
        results.append((name, passed, detail))

    began = time.time()
    while time.time() - began < START_WAIT and simulation.poll() is None:
        if relay.control("ping", 1.0) == "ok":
            break
    else:
        result("relay answers", False, f"no answer in {START_WAIT:.0f} s")

    try:
        if simulation.poll() is None and not results:
            status, _, data = relay.command(READ, 4, ID)
            identity = words(data)
            result("ID, SCRATCH, RELEASE and COMMIT read", status == STATUS_DONE and len(identity) == 4
                   and identity[0] == ID_VALUE,
                   f"status {status}, words {' '.join(f'{word:08X}' for word in identity)}")
            if len(identity) == 4:
                release, commit = identity[2], identity[3]
                print(f"{args.name}: RELEASE {release:08X} ({release >> 24}.{release >> 16 & 0xFF}"
                      f"{', uncommitted changes' if release & 1 else ''}), COMMIT {commit:08X}")

            tries = 0
            while True:
                tries += 1
                status, result_word, data = relay.command(READ, 1, HIST_LAYOUT)
                if status != STATUS_REGISTER_ERROR or tries >= LAYOUT_TRIES:
                    break
                time.sleep(0.5)
            layout = words(data)
            if args.expect == "histograms":
                passed = status == STATUS_DONE and layout == [LAYOUT_VALUE]
            else:
                passed = status == STATUS_REGISTER_ERROR and layout == [] and result_word == 0
            result("HIST_LAYOUT read", passed,
                   f"status {status}, result {result_word}, data {' '.join(f'{w:08X}' for w in layout)}"
                   f"{f', {tries} tries' if tries > 1 else ''}")

            status, result_word, data = relay.command(HIST_READ, HIST_BINS, 0, 0)
            if args.expect == "histograms":
                passed = status == STATUS_DONE and result_word == HIST_BINS and len(data) == 5 * HIST_BINS
            else:
                passed = status == STATUS_UNKNOWN_OPCODE and result_word == 0 and len(data) == 0
            result("HIST_READ of histogram 0, bins 0 to 3", passed,
                   f"status {status}, result {result_word}, {len(data)} data bytes")

            status, _, data = relay.command(READ, 1, ID)
            result("ID read afterwards", status == STATUS_DONE and words(data) == [ID_VALUE],
                   f"status {status}")
    except socket.timeout:
        result("reply", False, f"none in {REPLY_WAIT:.0f} s")

    relay.control("end", 5.0)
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
    tb_passed = (len(parts) == 4 and parts[1] == "passed," and parts[2] == "0" and
                 parts[3] == "failed" and simulation.returncode == 0)
    result("testbench checks", tb_passed, closing or "no closing count")

    for name, passed, detail in results:
        print(f"{'pass' if passed else 'FAIL'} {args.name}: {name} ({detail})")
    failed = sum(not passed for _, passed, _ in results)
    print(f"{args.name}: {len(results) - failed} passed, {failed} failed, "
          f"{time.time() - began:.0f} s, log {log_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
