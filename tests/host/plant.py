#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOOL = os.path.join(ROOT, "tools", "massicot.py")
RUNNER = os.path.join(ROOT, "tests", "host", "run.py")

# name, text in the tool, its replacement
PLANTS = [
    ("retry_new_sequence",
     "            self.socket.sendto(payload, self.address)\n",
     "            if attempt:\n"
     "                sequence = self.next_sequence()\n"
     "                payload = payload[:4] + struct.pack(\">I\", sequence) + payload[8:]\n"
     "            self.socket.sendto(payload, self.address)\n"),
    ("sequence_reused",
     "self.sequence = (self.sequence + 1) & 0xFFFFFFFF",
     "self.sequence = self.sequence & 0xFFFFFFFF"),
    ("fixed_first_sequence",
     "self.sequence = struct.unpack(\">I\", os.urandom(4))[0]",
     "self.sequence = 0"),
    ("sequence_not_compared",
     " or reply_sequence != sequence:",
     ":"),
    ("no_read_back",
     "        if board.flash_read(page * PAGE, PAGE) != padded",
     "        if False and board.flash_read(page * PAGE, PAGE) != padded"),
    ("no_snapshot_wait",
     "        if not board.read_word(COUNTER_CONTROL) & 0x100:",
     "        if True:"),
    ("high_word_dropped",
     "words[2 * k] | words[2 * k + 1] << 32",
     "words[2 * k]"),
    ("page_zero_first",
     "range(pages - 1, -1, -1)",
     "range(pages)"),
    ("no_shipping_guard",
     "    if address + length > SHIPPING_BASE:",
     "    if address + length > 1 << 24:"),
    ("window_start_taken",
     "centres[port] = window[len(window) // 2]",
     "centres[port] = window[0]"),
    ("reboot_resent",
     "self.transact(REBOOT, retries=0)",
     "self.transact(REBOOT)"),
    ("settings_crc_ignored",
     "    if struct.unpack(\">I\", record[16:20])[0] != crc32(record[:16]):",
     "    if False:"),
    ("flash_time_out_not_resent",
     "            if failure.status != FLASH_TIMED_OUT or attempt == tries - 1:",
     "            if True:"),
    ("erase_time_out_ignored",
     "self.transact(FLASH_ERASE, 0, address, timeout=timeout)",
     "self.transact(FLASH_ERASE, 0, address)"),
    ("bin_byte_order",
     'int.from_bytes(data[k:k + 5], "big")',
     'int.from_bytes(data[k:k + 5], "little")'),
    ("rmon_range_bounds",
     '("128-255", 9, 16),',
     '("128-255", 9, 17),'),
    ("hist_before_sweep_ends",
     "    board.write_word(COUNTER_CONTROL, 0x5 if clear else 0x1)\n    wait_snapshot(board)\n",
     "    board.write_word(COUNTER_CONTROL, 0x5 if clear else 0x1)\n"),
    ("no_identity_check",
     "    found = histogram_image(board, log)",
     "    found = {\"release\": \"?\", \"commit\": \"?\"}"),
    ("clear_as_second_write",
     "    board.write_word(COUNTER_CONTROL, 0x5 if clear else 0x1)\n",
     "    board.write_word(COUNTER_CONTROL, 0x1)\n    if clear:\n        wait_snapshot(board)\n"
     "        board.write_word(COUNTER_CONTROL, 0x4)\n"),
    ("live_flags_taken",
     "[bool(flags >> histogram & 1) for histogram",
     "[bool(flags >> (16 + histogram) & 1) for histogram"),
    ("interval_upper_bound",
     "return low, ((9 + step) << (octave - 3)) - 1",
     "return low, (9 + step) << (octave - 3)"),
    ("histogram_select_ignored",
     "reply = self.transact(HIST_READ, count, histogram, first)",
     "reply = self.transact(HIST_READ, count, 0, first)"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    with open(TOOL) as source:
        original = source.read()

    def run(plant):
        name, old, new = plant
        if original.count(old) != 1:
            return f"MISSED  {name}: planted text found {original.count(old)} times"
        folder = os.path.join(args.build, name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "massicot.py")
        with open(copy, "w") as planted:
            planted.write(original.replace(old, new))
        environment = dict(os.environ, MASSICOT_TOOL=copy)
        log = os.path.join(folder, "tests.log")
        with open(log, "w") as output:
            try:
                status = subprocess.run([sys.executable, RUNNER], env=environment, stdout=output,
                                        stderr=subprocess.STDOUT, timeout=300).returncode
            except subprocess.TimeoutExpired:
                status = None
        with open(log) as output:
            failing = [line.split(" ", 1)[1].split(" (")[0] for line in output
                       if line.startswith(("FAIL: ", "ERROR: "))]
        if status not in (0, None) and failing:
            return f"caught  {name}: {', '.join(failing[:3])}"
        return f"MISSED  {name}" + (" (time-out)" if status is None else "")

    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        lines = list(pool.map(run, PLANTS))
    for line in lines:
        print(line)
    caught = sum(line.startswith("caught") for line in lines)
    missed = len(lines) - caught
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
