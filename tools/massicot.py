#!/usr/bin/env python3
import argparse
import csv
import os
import select
import socket
import struct
import subprocess
import sys
import time
import zlib

# PROTOCOL
MAGIC = 0x4D43
COMMAND_PORT = 0x4D43
HEADER_BYTES = 16
MAX_WORDS = 64

READ = 0x01
WRITE = 0x02
HIST_READ = 0x03
FLASH_ID = 0x10
FLASH_READ = 0x11
FLASH_ERASE = 0x12
FLASH_PROGRAM = 0x13
FLASH_CHECK = 0x14
REBOOT = 0x15

STATUS_NAMES = {
    0: "done",
    1: "unknown opcode",
    2: "malformed",
    3: "register error",
    4: "refused",
    5: "flash timed out",
    6: "check failed",
}

# REGISTER MAP
ID = 0x0000
SCRATCH = 0x0004
RELEASE = 0x0008
COMMIT = 0x000C
TIME_SEC = 0x0010
TIME_INCREMENT = 0x0018
PPS_CONTROL = 0x001C
RX_DELAY = 0x0040
RX_DELAY_MGMT = 0x0060

CELL_STATUS = 0x1000
FREE_COUNT = 0x1004
LT_CORRECTED = 0x1010
FREE_LOW = 0x1020
COUNTER_CONTROL = 0x1024
PORT_COUNTERS = 0x1100
PORT_STRIDE = 0x80

LINK_STATUS = 0x2000
RECORDS_SENT = 0x200C

MDIO_COMMAND = 0x3014
MDIO_STATUS = 0x3018
MGMT_COUNTERS = 0x3040

FLASH_REFUSED = 0x401C

HIST_SELECT = 0x5000
HIST_FLAGS = 0x5004
HIST_MISSED = 0x500C
HIST_LAYOUT = 0x5010

ID_VALUE = 0x4D430001
PORTS = 8

PORT_COUNTER_NAMES = [
    "FRAMES_QUEUED", "BYTES_QUEUED", "DROP_CRC", "DROP_RUNT", "DROP_OVERSIZE", "DROP_ABORT",
    "DROP_NO_CELL", "DROP_NO_DESCRIPTOR", "DROP_LOST_CLOCK", "DROP_OVERFLOW",
    "LOST_CLOCK_EVENTS", "DROP_FLUSH",
]
DROP_CRC_INDEX = 2
COUNTED_INDICES = (0, 6, 7)     # FRAMES_QUEUED, DROP_NO_CELL, DROP_NO_DESCRIPTOR

MGMT_COUNTER_NAMES = [
    "RX_FRAMES", "RX_CRC_ERRORS", "RX_LENGTH_ERRORS", "RX_DROP_ADDRESS", "RX_DROP_PROTOCOL",
    "RX_DROP_CHECKSUM", "RX_DROP_PORT", "RX_DROP_BUSY", "ARP_REPLIES", "ICMP_REPLIES",
    "CMD_EXECUTED", "CMD_REPLAYED", "CMD_REJECTED", "CMD_DROPPED", "TX_FRAMES",
]

# FLASH LAYOUT
FLASH_CAPACITY_CODE = 0x18
PAGE = 256
SECTOR = 0x10000
SHIPPING_BASE = 0x800000
SETTINGS_BASE = 0xFE0000
PRIMARY_LIMIT = SHIPPING_BASE

# Board settings record at the start of the settings sector
SETTINGS_MARKER = b"MCRD"
SETTINGS_TAPS = PORTS + 1
SETTINGS_BYTES = 20
APPLIED_MARK = 1
MGMT_MOVE_WAIT = 0.001

ERASE_WAIT = 5.0
FLASH_TIMED_OUT = 5
TAP_LIMIT = 127


class ToolError(Exception):
    pass


class NoReply(ToolError):
    pass


class CommandFailed(ToolError):
    def __init__(self, opcode, status, reply):
        self.opcode = opcode
        self.status = status
        self.reply = reply
        name = STATUS_NAMES.get(status, "unknown status")
        super().__init__(f"opcode {opcode:#04x} answered status {status} ({name})")


class Reply:
    def __init__(self, opcode, status, sequence, address, result, data, bins=()):
        self.opcode = opcode
        self.status = status
        self.sequence = sequence
        self.address = address
        self.result = result
        self.data = data
        self.bins = list(bins)


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def words_to_bytes(words):
    return b"".join(struct.pack(">I", word) for word in words)


def bytes_to_words(data):
    return list(struct.unpack(f">{len(data) // 4}I", data))


# A bin is 5 bytes on the wire, the 35-bit count right-aligned and the first byte most significant.
def bins_from_bytes(data):
    return [int.from_bytes(data[k:k + 5], "big") for k in range(0, len(data), 5)]


def parse_int(text):
    return int(text, 0)


# The controller refuses these too, and the tool does not rely on it.
def guard(address, length):
    if SETTINGS_BASE <= address and address + length <= SETTINGS_BASE + SECTOR:
        return
    if address + length > SHIPPING_BASE:
        raise ToolError(f"refusing to erase or program {address:#08x} to "
                        f"{address + length - 1:#08x}, in the shipping image's area")


# TRANSPORT
class Board:
    def __init__(self, host, port=COMMAND_PORT, timeout=1.0, retries=3, local_port=0,
                 log=None):
        self.address = (socket.gethostbyname(host), port)
        self.timeout = timeout
        self.retries = retries
        self.log = log
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", local_port))
        # The port keeps the last reply under the requester's address, port and sequence number,
        # so a new session that starts at a fixed number could be answered from an old command.
        self.sequence = struct.unpack(">I", os.urandom(4))[0]
        self.sent = 0
        self.resent = 0

    def close(self):
        self.socket.close()

    def next_sequence(self):
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        return self.sequence

    def transact(self, opcode, count=0, address=0, argument=0, data=(), timeout=None,
                 check=True, retries=None):
        sequence = self.next_sequence()
        payload = struct.pack(">HBBIII", MAGIC, opcode, count, sequence, address, argument)
        payload += words_to_bytes(data)
        wait = self.timeout if timeout is None else timeout
        attempts = 1 + (self.retries if retries is None else retries)

        for attempt in range(attempts):
            self.socket.sendto(payload, self.address)
            self.sent += 1
            if attempt:
                self.resent += 1
            reply = self.receive(opcode, sequence, wait)
            if reply is not None:
                break
            if self.log:
                self.log(f"no reply to opcode {opcode:#04x} sequence {sequence:#010x}, "
                         f"attempt {attempt + 1} of {attempts}")
        else:
            raise NoReply(f"no reply from {self.address[0]}:{self.address[1]} to opcode "
                          f"{opcode:#04x} after {attempts} attempts")

        if check and reply.status != 0:
            raise CommandFailed(opcode, reply.status, reply)
        return reply

    def receive(self, opcode, sequence, wait):
        deadline = time.monotonic() + wait
        while True:
            left = deadline - time.monotonic()
            if left <= 0:
                return None
            ready, _, _ = select.select([self.socket], [], [], left)
            if not ready:
                return None
            payload, source = self.socket.recvfrom(2048)

            # Late answers to earlier attempts or commands are dropped here
            unit = 5 if opcode == HIST_READ else 4
            if (source != self.address or len(payload) < HEADER_BYTES
                    or (len(payload) - HEADER_BYTES) % unit):
                continue
            magic, reply_opcode, status, reply_sequence, address, result = struct.unpack(
                ">HBBIII", payload[:HEADER_BYTES])
            if magic != MAGIC or reply_opcode != opcode | 0x80 or reply_sequence != sequence:
                continue
            body = payload[HEADER_BYTES:]
            if opcode == HIST_READ:
                return Reply(reply_opcode, status, reply_sequence, address, result, [],
                             bins_from_bytes(body))
            return Reply(reply_opcode, status, reply_sequence, address, result,
                         bytes_to_words(body))

    # REGISTERS
    def read(self, address, count=1):
        words = []
        while count > 0:
            chunk = min(count, MAX_WORDS)
            reply = self.transact(READ, chunk, address)
            if len(reply.data) != chunk:
                raise ToolError(f"READ of {chunk} words at {address:#06x} returned "
                                f"{len(reply.data)}")
            words += reply.data
            address += 4 * chunk
            count -= chunk
        return words

    def read_word(self, address):
        return self.read(address, 1)[0]

    def write(self, address, words):
        words = list(words)
        while words:
            chunk = words[:MAX_WORDS]
            self.transact(WRITE, len(chunk), address, data=chunk)
            address += 4 * len(chunk)
            words = words[MAX_WORDS:]

    def write_word(self, address, value):
        self.write(address, [value])

    # FLASH
    def flash_id(self):
        return self.transact(FLASH_ID).result & 0xFFFFFF

    def flash_read(self, address, length):
        data = b""
        while length > 0:
            words = min((length + 3) // 4, MAX_WORDS)
            reply = self.transact(FLASH_READ, words, address)
            if len(reply.data) != words:
                raise ToolError(f"FLASH_READ at {address:#08x} returned {len(reply.data)} words")
            chunk = words_to_bytes(reply.data)[:length]
            data += chunk
            address += len(chunk)
            length -= len(chunk)
        return data

    def flash_erase(self, address, timeout):
        guard(address, SECTOR)
        self.transact(FLASH_ERASE, 0, address, timeout=timeout)

    def flash_program(self, address, data):
        guard(address, len(data))
        self.transact(FLASH_PROGRAM, len(data) // 4, address, data=bytes_to_words(data))

    def flash_check(self, address, length, expected):
        return self.transact(FLASH_CHECK, 1, address, length, [expected]).result

    # HISTOGRAMS
    def hist_read(self, histogram, first, count):
        reply = self.transact(HIST_READ, count, histogram, first)
        if reply.result != count or len(reply.bins) != count:
            raise ToolError(f"HIST_READ of {count} bins of histogram {histogram} from bin {first} "
                            f"returned {len(reply.bins)}")
        if any(value > BIN_TOP for value in reply.bins):
            raise ToolError(f"HIST_READ of histogram {histogram} returned a count over 35 bits")
        return reply.bins

    # A resent REBOOT would reach a board that is already reloading, or one that has come up with
    # an empty retry store and refuses it, so a lost reply is left to the identity read after it.
    def reboot(self):
        try:
            self.transact(REBOOT, retries=0)
            return True
        except NoReply:
            return False


# COUNTERS
def snapshot(board, polls=100):
    board.write_word(COUNTER_CONTROL, 1)
    wait_snapshot(board, polls)
    return time.monotonic()


def wait_snapshot(board, polls=100):
    for _ in range(polls):
        if not board.read_word(COUNTER_CONTROL) & 0x100:
            return
    raise ToolError(f"COUNTER_CONTROL still shows a copy in progress after {polls} reads")


def port_counters(board, port):
    words = board.read(PORT_COUNTERS + PORT_STRIDE * port, 2 * len(PORT_COUNTER_NAMES))
    return [words[2 * k] | words[2 * k + 1] << 32 for k in range(len(PORT_COUNTER_NAMES))]


def read_counters(board):
    taken = snapshot(board)
    ports = [port_counters(board, port) for port in range(PORTS)]
    management = board.read(MGMT_COUNTERS, len(MGMT_COUNTER_NAMES))
    cell_status, free_count = board.read(CELL_STATUS, 2)
    corrected, uncorrectable, parity = board.read(LT_CORRECTED, 3)
    free_low = board.read_word(FREE_LOW)
    link_status, credit = board.read(LINK_STATUS, 2)
    sent, filled, restarts = board.read(RECORDS_SENT, 3)
    return {
        "time": taken,
        "ports": ports,
        "management": management,
        "cell": {
            "FREE_COUNT": free_count & 0xFFF,
            "FREE_LOW": free_low & 0xFFF,
            "LT_CORRECTED": corrected,
            "LT_UNCORRECTABLE": uncorrectable,
            "BUF_PARITY": parity,
        },
        "link": {
            "CREDIT": credit,
            "RECORDS_SENT": sent,
            "RECORDS_FILLED": filled,
            "RESTARTS": restarts,
        },
    }


def counter_rates(first, second):
    seconds = second["time"] - first["time"]
    if seconds <= 0:
        raise ToolError("the two snapshots were taken at the same time")
    ports = [[(b - a) / seconds for a, b in zip(before, after)]
             for before, after in zip(first["ports"], second["ports"])]
    management = [((b - a) & 0xFFFFFFFF) / seconds
                  for a, b in zip(first["management"], second["management"])]
    cell = {name: ((second["cell"][name] - first["cell"][name]) & 0xFFFFFFFF) / seconds
            for name in ("LT_CORRECTED", "LT_UNCORRECTABLE", "BUF_PARITY")}
    link = {name: ((second["link"][name] - first["link"][name]) & 0xFFFFFFFF) / seconds
            for name in ("RECORDS_SENT", "RECORDS_FILLED", "RESTARTS")}
    return {"seconds": seconds, "ports": ports, "management": management, "cell": cell,
            "link": link}


def format_counters(counters, rate=False):
    number = (lambda value: f"{value:.1f}") if rate else str
    lines = []
    width = max(len(name) for name in PORT_COUNTER_NAMES)
    lines.append(f"{'port counter':<{width}}" + "".join(f"{port:>14}" for port in range(PORTS)))
    for k, name in enumerate(PORT_COUNTER_NAMES):
        lines.append(f"{name:<{width}}" +
                     "".join(f"{number(counters['ports'][port][k]):>14}" for port in range(PORTS)))
    lines.append("")
    for k, name in enumerate(MGMT_COUNTER_NAMES):
        lines.append(f"{name:<{width}}{number(counters['management'][k]):>14}")
    lines.append("")
    for group in ("cell", "link"):
        for name, value in counters[group].items():
            lines.append(f"{name:<{width}}{number(value):>14}")
    return "\n".join(lines)


# IDENTITY AND STATUS
def identity(board):
    device, _, release, commit = board.read(ID, 4)
    return {
        "id": device,
        "release": f"{release >> 24}.{release >> 16 & 0xFF}",
        "modified": bool(release & 1),
        "commit": f"{commit:08x}",
    }


def status(board):
    cell_status, free_count = board.read(CELL_STATUS, 2)
    link_status, credit = board.read(LINK_STATUS, 2)
    down = [port for port in range(PORTS) if cell_status >> (8 + port) & 1]
    return {
        "free_list_ready": bool(cell_status & 1),
        "link_table_alarm": bool(cell_status & 2),
        "parity_alarm": bool(cell_status & 4),
        "ports_down": down,
        "free_count": free_count & 0xFFF,
        "restart": bool(link_status & 1),
        "in_record": bool(link_status & 2),
        "credit": credit,
    }


# HISTOGRAMS
HISTOGRAMS = 16
BINS = 256
BIN_TOP = (1 << 35) - 1
LAYOUT = 0x48490001
FIRST_HISTOGRAM_RELEASE = (1, 1)

# RMON size ranges as sums of whole length bins
RMON_RANGES = [
    ("64", 0, 0),
    ("65-127", 1, 8),
    ("128-255", 9, 16),
    ("256-511", 17, 32),
    ("512-1023", 33, 64),
    ("1024-1518", 65, 95),
    ("1519-9018", 96, 213),
]
INTERVAL_UNDERFLOW = 0
INTERVAL_OVERFLOW = 169


def histogram_name(histogram):
    kind = "interval" if histogram % 2 else "length"
    return f"port{histogram // 2}_{kind}"


# Frame length in bytes, FCS included, of each length bin, or None past the layout
def length_bounds(bin_number):
    if bin_number == 0:
        return 64, 64
    if bin_number <= 8:
        low = 65 + 8 * (bin_number - 1)
        return low, min(low + 7, 127)
    if bin_number <= 64:
        low = 128 + 16 * (bin_number - 9)
        return low, low + 15
    if bin_number <= 95:
        low = 1024 + 16 * (bin_number - 65)
        return low, min(low + 15, 1518)
    if bin_number <= 213:
        low = 1519 + 64 * (bin_number - 96)
        return low, min(low + 63, 9018)
    return None


# Interval in ns of each inter-arrival bin; the overflow bin has no upper bound
def interval_bounds(bin_number):
    if bin_number == INTERVAL_UNDERFLOW:
        return 0, 511
    if bin_number == INTERVAL_OVERFLOW:
        return 1 << 30, None
    if bin_number > INTERVAL_OVERFLOW:
        return None
    octave, step = 9 + (bin_number - 1) // 8, (bin_number - 1) % 8
    low = (8 + step) << (octave - 3)
    return low, ((9 + step) << (octave - 3)) - 1


def release_number(text):
    major, minor = text.split(".")
    return int(major), int(minor)


# The identity and HIST_LAYOUT decide whether the image has histograms, before anything is
# written. Release 1.0 answers every access to target 5 with a register error.
def histogram_image(board, log=None):
    found = identity(board)
    if found["id"] != ID_VALUE:
        raise ToolError(f"ID reads {found['id']:08x}, not {ID_VALUE:08x}")
    named = f"release {found['release']} commit {found['commit']}"
    without = release_number(found["release"]) < FIRST_HISTOGRAM_RELEASE
    try:
        layout = board.read_word(HIST_LAYOUT)
    except CommandFailed as failure:
        if without:
            raise ToolError(f"the board runs {named}, an image without histograms; update it to "
                            "release 1.1 or later") from None
        raise ToolError(f"{named} refused the histogram registers ({failure}); the cell domain "
                        "may be in reset or still clearing its bins") from None
    if layout != LAYOUT:
        raise ToolError(f"HIST_LAYOUT reads {layout:08x}, this tool knows the bin layout "
                        f"{LAYOUT:08x} only")
    if without and log:
        log(f"{named} has histograms, so it was built before its RELEASE file moved to 1.1")
    return found


# One write freezes counters and histograms at the same cell cycle, and with [2] also clears the
# live bins at that cycle, so no frame falls between two intervals. A write while [8] is set is
# ignored, so the tool waits for [8] before and after.
def freeze(board, clear=False):
    wait_snapshot(board)
    board.write_word(COUNTER_CONTROL, 0x5 if clear else 0x1)
    wait_snapshot(board)
    return time.monotonic()


def read_histograms(board, clear=False, log=None):
    found = histogram_image(board, log)
    taken = freeze(board, clear)
    histograms = []
    for histogram in range(HISTOGRAMS):
        bins = []
        for first in range(0, BINS, MAX_WORDS):
            bins += board.hist_read(histogram, first, MAX_WORDS)
        histograms.append(bins)
    flags = board.read_word(HIST_FLAGS)
    missed = board.read_word(HIST_MISSED)
    counted = []
    for port in range(PORTS):
        counters = port_counters(board, port)
        counted.append(sum(counters[k] for k in COUNTED_INDICES))
    if board.read_word(COUNTER_CONTROL) & 0x100:
        raise ToolError("another snapshot started while the histograms were read; read again")
    return {
        "identity": found,
        "time": taken,
        "cleared": clear,
        "bins": histograms,
        "saturated": [bool(flags >> histogram & 1) for histogram in range(HISTOGRAMS)],
        "saturated_live": [bool(flags >> (16 + histogram) & 1) for histogram in range(HISTOGRAMS)],
        "missed": missed,
        "counted": counted,
    }


def rmon_sums(bins):
    return [sum(bins[first:last + 1]) for _, first, last in RMON_RANGES]


def median_interval(bins):
    total = sum(bins)
    if total == 0:
        return None
    running = 0
    for bin_number, count in enumerate(bins):
        running += count
        if 2 * running >= total:
            return interval_bounds(bin_number)[0]
    return None


def format_ns(value):
    if value is None:
        return "-"
    for unit, scale in (("s", 1e9), ("ms", 1e6), ("us", 1e3)):
        if value >= scale:
            return f"{value / scale:.3g} {unit}"
    return f"{value} ns"


def format_histograms(found):
    identity_found = found["identity"]
    lines = [f"release {identity_found['release']} commit {identity_found['commit']}, "
             + ("frozen and live bins cleared" if found["cleared"] else "frozen")
             + " at one snapshot"]
    names = [name for name, _, _ in RMON_RANGES]
    width = 13                  # a 35-bit count and two spaces
    lines.append("")
    lines.append("frame length (bytes)")
    lines.append(f"{'port':<6}" + "".join(f"{name:>{width}}" for name in names)
                 + f"{'total':>{width}}{'counters':>{width}}  saturated")
    for port in range(PORTS):
        bins = found["bins"][2 * port]
        sums = rmon_sums(bins)
        lines.append(f"{port:<6}" + "".join(f"{value:>{width}}" for value in sums)
                     + f"{sum(bins):>{width}}{found['counted'][port]:>{width}}"
                     + f"  {'yes' if found['saturated'][2 * port] else 'no'}")
    lines.append("")
    lines.append("inter-arrival time")
    heads = ["intervals", "below 512 ns", "from 1.07 s", "median from"]
    width = max(len(head) for head in heads) + 2
    lines.append(f"{'port':<6}" + "".join(f"{head:>{width}}" for head in heads) + "  saturated")
    for port in range(PORTS):
        bins = found["bins"][2 * port + 1]
        values = [sum(bins), bins[INTERVAL_UNDERFLOW], bins[INTERVAL_OVERFLOW],
                  format_ns(median_interval(bins))]
        lines.append(f"{port:<6}" + "".join(f"{value:>{width}}" for value in values)
                     + f"  {'yes' if found['saturated'][2 * port + 1] else 'no'}")
    live = [histogram_name(h) for h in range(HISTOGRAMS) if found["saturated_live"][h]]
    if live:
        lines.append("")
        lines.append("live bins saturated since their last clear: " + ", ".join(live))
    if found["missed"]:
        lines.append("")
        lines.append(f"HIST_MISSED {found['missed']}: events lost while the bins were cleared "
                     "after a cell reset")
    return "\n".join(lines)


def save_histograms(found, path):
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["bin", "length_low_bytes", "length_high_bytes", "interval_low_ns",
                         "interval_high_ns"] + [histogram_name(h) for h in range(HISTOGRAMS)])
        for bin_number in range(BINS):
            length = length_bounds(bin_number) or ("", "")
            interval = interval_bounds(bin_number) or ("", "")
            writer.writerow([bin_number, *length, *("" if v is None else v for v in interval)]
                            + [found["bins"][h][bin_number] for h in range(HISTOGRAMS)])


# MDIO
def mdio_wait(board, polls=200):
    for _ in range(polls):
        value = board.read_word(MDIO_STATUS)
        if not value & 0x80000000:
            return value
    raise ToolError(f"MDIO_STATUS still busy after {polls} reads")


def mdio_access(board, phy, register, value=None):
    if not 0 <= phy < 32 or not 0 <= register < 32:
        raise ToolError("PHY address and register must be 0 to 31")
    mdio_wait(board)
    command = phy << 21 | register << 16
    if value is not None:
        command |= 1 << 26 | value & 0xFFFF
    board.write_word(MDIO_COMMAND, command)
    return mdio_wait(board) & 0xFFFF


# TIME
def time_status(board):
    seconds, nanoseconds, increment, control, pps, error = board.read(TIME_SEC, 6)
    return {
        "seconds": seconds,
        "nanoseconds": nanoseconds,
        "increment": increment,
        "ppm": (increment / 2 ** 24 - 8.0) / 8.0 * 1e6,
        "discipline": bool(control & 1),
        "locked": bool(pps & 1),
        "missing": bool(pps & 2),
        "early": bool(pps & 4),
        "stepped": bool(pps & 8),
        "error_ns": error - (1 << 32) if error & 0x80000000 else error,
    }


# RECEIVE DELAY
def port_name(port):
    return "management port" if port == PORTS else f"port {port}"


def delay_address(port):
    return RX_DELAY_MGMT if port == PORTS else RX_DELAY + 4 * port


def set_tap(board, port, tap, polls=400):
    board.write_word(delay_address(port), tap)
    return wait_tap(board, port, tap, polls)


def wait_tap(board, port, tap, polls=400):
    for _ in range(polls):
        value = board.read_word(delay_address(port))
        if not value >> 16 & 1 and value >> 8 & 0x7F == tap:
            return bool(value >> 17 & 1)
    raise ToolError(f"RX_DELAY of {port_name(port)} did not settle on tap {tap}")


def error_free_window(results):
    best = []
    run = []
    for tap, good in results + [(None, False)]:
        if good:
            run.append(tap)
            continue
        if len(run) > len(best):
            best = run
        run = []
    return best


def port_list(text):
    ports = set()
    for part in text.split(","):
        if part == "all":
            ports.update(range(PORTS))
            continue
        first, _, last = part.partition("-")
        ports.update(range(int(first), int(last or first) + 1))
    if not ports or min(ports) < 0 or max(ports) >= PORTS:
        raise argparse.ArgumentTypeError("capture ports are 0 to 7")
    return sorted(ports)


def centre_delays(board, ports, taps, dwell=1.0, frames=None, generate=None, min_window=16,
                  log=print):
    original = {port: board.read_word(delay_address(port)) & 0x7F for port in ports}
    results = {port: [] for port in ports}
    for tap in taps:
        for port in ports:
            board.write_word(delay_address(port), tap)
        for port in ports:
            if wait_tap(board, port, tap):
                log(f"{port_name(port)} tap {tap}: limit flag set")

        snapshot(board)
        before = {port: port_counters(board, port) for port in ports}
        if generate:
            subprocess.run(generate.replace("{tap}", str(tap)), shell=True, check=True)
        else:
            time.sleep(dwell)
        snapshot(board)
        for port in ports:
            after = port_counters(board, port)
            queued = after[0] - before[port][0]
            errors = after[DROP_CRC_INDEX] - before[port][DROP_CRC_INDEX]
            good = errors == 0 and (queued == frames if frames is not None else queued > 0)
            results[port].append((tap, good))
            log(f"{port_name(port)} tap {tap:3d}: {queued} frames queued, {errors} CRC errors")

    centres = {}
    failed = []
    for port in ports:
        window = error_free_window(results[port])
        if len(window) < max(min_window, 1):
            failed.append(port)
            set_tap(board, port, original[port])
            log(f"{port_name(port)}: error-free window of {len(window)} taps, "
                f"tap {original[port]} restored")
            continue
        centres[port] = window[len(window) // 2]
        set_tap(board, port, centres[port])
        log(f"{port_name(port)}: error-free taps {window[0]} to {window[-1]}, "
            f"centre {centres[port]}")
    return centres, failed


# SETTINGS SECTOR
def settings_record(taps):
    body = SETTINGS_MARKER + bytes(taps) + bytes(3)
    return body + struct.pack(">I", crc32(body))


def parse_settings(record):
    if record[:4] != SETTINGS_MARKER:
        return None
    if struct.unpack(">I", record[16:20])[0] != crc32(record[:16]):
        raise ToolError("settings record fails its CRC")
    return list(record[4:4 + SETTINGS_TAPS])


def load_settings(board):
    return parse_settings(board.flash_read(SETTINGS_BASE, SETTINGS_BYTES))


def save_settings(board, taps, erase_timeout=ERASE_WAIT):
    record = settings_record(taps)
    board.flash_erase(SETTINGS_BASE, erase_timeout)
    board.flash_program(SETTINGS_BASE, record)
    if board.flash_read(SETTINGS_BASE, len(record)) != record:
        raise ToolError("settings record read back differs from the one written")


def apply_settings(board, if_needed=False, log=print):
    if if_needed and board.read_word(SCRATCH):
        log("SCRATCH is set, taps already applied since the last reset")
        return None
    taps = load_settings(board)
    if taps is None:
        log("no settings record, every port stays at its budget setting")
        return None

    # The management port's own delay goes last, and the next command waits for its move.
    for port, tap in enumerate(taps):
        if port < PORTS:
            set_tap(board, port, tap)
        else:
            board.write_word(delay_address(port), tap)
        log(f"{port_name(port)}: tap {tap}")
    time.sleep(MGMT_MOVE_WAIT)
    wait_tap(board, PORTS, taps[PORTS])
    board.write_word(SCRATCH, APPLIED_MARK)
    return taps


# FIELD UPDATE
def check_image(image):
    if not image:
        raise ToolError("empty image")
    if len(image) > PRIMARY_LIMIT:
        raise ToolError(f"image of {len(image)} bytes would reach {PRIMARY_LIMIT:#08x}, "
                        f"past the primary slot")


def again_on_time_out(action, tries, log):
    for attempt in range(tries):
        try:
            return action()
        except CommandFailed as failure:
            if failure.status != FLASH_TIMED_OUT or attempt == tries - 1:
                raise
            log("flash timed out, command sent again")


def program_image(board, image, erase_timeout, tries, log):
    padded = image + b"\xff" * (-len(image) % PAGE)
    sectors = (len(padded) + SECTOR - 1) // SECTOR
    pages = len(padded) // PAGE

    for sector in range(sectors):
        address = sector * SECTOR
        if address >= PRIMARY_LIMIT:
            raise ToolError(f"refusing to erase {address:#08x}, outside the primary slot")
        again_on_time_out(lambda: board.flash_erase(address, erase_timeout), tries, log)
    log(f"erased {sectors} sectors")

    # Pages go from the last down to page 0, so a cut update leaves the preamble in page 1 and the
    # header in page 0 erased and no bootable image.
    for page in range(pages - 1, -1, -1):
        data = padded[page * PAGE:(page + 1) * PAGE]
        again_on_time_out(lambda: board.flash_program(page * PAGE, data), tries, log)
    log(f"programmed {pages} pages")

    differing = []
    for page in range(pages):
        if board.flash_read(page * PAGE, PAGE) != padded[page * PAGE:(page + 1) * PAGE]:
            differing.append(page)
    return differing


def update(board, image, erase_timeout=ERASE_WAIT, attempts=2, reboot_wait=10.0,
           expect_release=None, expect_commit=None, tries=3, log=print):
    check_image(image)
    try:
        before = identity(board)
        log(f"running release {before['release']} commit {before['commit']}")
    except ToolError as error:
        log(f"identity before the update not read: {error}")

    jedec = board.flash_id()
    if jedec & 0xFF != FLASH_CAPACITY_CODE:
        raise ToolError(f"flash ID {jedec:06x} is not a 128-Mbit part")
    log(f"flash ID {jedec:06x}")

    expected = crc32(image)
    for attempt in range(1, attempts + 1):
        differing = program_image(board, image, erase_timeout, tries, log)
        if differing:
            log(f"attempt {attempt}: read-back differs in pages "
                + ", ".join(str(page) for page in differing[:8])
                + (" and more" if len(differing) > 8 else ""))
            continue
        reply = board.transact(FLASH_CHECK, 1, 0, len(image), [expected], check=False)
        if reply.status == 0:
            log(f"check passed, CRC-32 {expected:08x} over {len(image)} bytes")
            break
        log(f"attempt {attempt}: check answered status {reply.status} "
            f"({STATUS_NAMES.get(reply.status, '?')}), CRC read back {reply.result:08x}")
    else:
        raise ToolError(f"image not written after {attempts} attempts, no reboot")

    if board.reboot():
        log("reboot accepted")
    else:
        log("no reply to REBOOT, the identity read decides")
    time.sleep(reboot_wait)

    try:
        after = identity(board)
    except NoReply:
        raise ToolError("no answer after the reboot, the board may have fallen back or be down")
    log(f"now running release {after['release']} commit {after['commit']}"
        + (" (built from a modified tree)" if after["modified"] else ""))
    if expect_release is not None and after["release"] != expect_release:
        raise ToolError(f"release {after['release']} after the reboot, expected {expect_release}")
    if expect_commit is not None and not after["commit"].startswith(expect_commit.lower()[:8]):
        raise ToolError(f"commit {after['commit']} after the reboot, expected {expect_commit}")
    return after


# COMMAND LINE
def tap_list(text):
    first, _, rest = text.partition("..")
    last, _, step = rest.partition(":")
    taps = list(range(int(first), int(last or first) + 1, int(step or 1)))
    if not taps or taps[0] < 0 or taps[-1] > TAP_LIMIT:
        raise argparse.ArgumentTypeError(f"taps must lie in 0..{TAP_LIMIT}")
    return taps


def run_read(board, args):
    for k, word in enumerate(board.read(args.address, args.count)):
        print(f"{args.address + 4 * k:04x}: {word:08x}")


def run_write(board, args):
    board.write(args.address, args.values)


def run_counters(board, args):
    first = read_counters(board)
    if not args.rate:
        print(format_counters(first))
        return
    time.sleep(args.rate)
    rates = counter_rates(first, read_counters(board))
    print(f"per second over {rates['seconds']:.3f} s")
    print(format_counters(rates, rate=True))


def run_identity(board, args):
    found = identity(board)
    if found["id"] != ID_VALUE:
        raise ToolError(f"ID reads {found['id']:08x}, not {ID_VALUE:08x}")
    print(f"ID       {found['id']:08x}")
    modified = " (built from a modified tree)" if found["modified"] else ""
    print(f"release  {found['release']}{modified}")
    print(f"commit   {found['commit']}")


def run_status(board, args):
    found = status(board)
    print(f"free list {'ready' if found['free_list_ready'] else 'initializing'}, "
          f"free count {found['free_count']}")
    print(f"link-table alarm {'set' if found['link_table_alarm'] else 'clear'}, "
          f"buffer parity alarm {'set' if found['parity_alarm'] else 'clear'}")
    print("ports down " + (", ".join(str(port) for port in found["ports_down"]) or "none"))
    print(f"link {'restarting' if found['restart'] else 'running'}"
          f"{', inside a record' if found['in_record'] else ''}, credit {found['credit']}")


def run_mdio(board, args):
    if args.value is None:
        print(f"PHY {args.phy} register {args.register}: "
              f"{mdio_access(board, args.phy, args.register):04x}")
    else:
        mdio_access(board, args.phy, args.register, args.value)


def run_time(board, args):
    if args.increment is not None:
        board.write_word(TIME_INCREMENT, args.increment)
    if args.discipline is not None:
        board.write_word(PPS_CONTROL, 1 if args.discipline == "on" else 0)
    found = time_status(board)
    print(f"time {found['seconds']}.{found['nanoseconds']:09d}")
    print(f"increment {found['increment']:08x} ({found['ppm']:+.3f} ppm)")
    flags = [name for name in ("locked", "missing", "early", "stepped") if found[name]]
    print(f"PPS discipline {'on' if found['discipline'] else 'off'}, "
          f"status {', '.join(flags) or 'none'}, error {found['error_ns']} ns")


def run_delay(board, args):
    centres, failed = centre_delays(board, args.ports, args.taps, args.dwell, args.frames,
                                    args.generate, args.min_window)
    if not args.no_save and centres:
        taps = load_settings(board)
        if taps is None:
            taps = [board.read_word(delay_address(port)) & 0x7F for port in range(PORTS + 1)]
        for port, tap in centres.items():
            taps[port] = tap
        save_settings(board, taps, args.erase_timeout)
        print("saved taps " + " ".join(str(tap) for tap in taps) + " in the settings sector")
    if failed:
        raise ToolError("no error-free window of at least "
                        f"{args.min_window} taps on port {', '.join(str(p) for p in failed)}")


def run_apply(board, args):
    apply_settings(board, args.if_needed)


def run_settings(board, args):
    taps = load_settings(board)
    if taps is None:
        print("no settings record")
        return
    for port, tap in enumerate(taps):
        print(f"{port_name(port)}: tap {tap}")


def run_hist(board, args):
    found = read_histograms(board, args.clear, log=lambda text: print(text, file=sys.stderr))
    print(format_histograms(found))
    if args.csv:
        save_histograms(found, args.csv)
        print(f"\nsaved {BINS} bins of {HISTOGRAMS} histograms in {args.csv}")


def run_update(board, args):
    with open(args.image, "rb") as image:
        data = image.read()
    update(board, data, args.erase_timeout, args.attempts, args.reboot_wait,
           args.expect_release, args.expect_commit)


def parser():
    top = argparse.ArgumentParser(prog="massicot", description="Network operations on a "
                                  "massicot-cap board through its management port.")
    top.add_argument("--board", default=os.environ.get("MASSICOT_BOARD", "192.168.1.200"),
                     help="board IPv4 address or name")
    top.add_argument("--udp-port", type=int, default=COMMAND_PORT, help="UDP command port")
    top.add_argument("--timeout", type=float, default=1.0, help="seconds to wait for a reply")
    top.add_argument("--retries", type=int, default=3, help="resends of an unanswered command")
    top.add_argument("--quiet", action="store_true", help="no notes on resent commands")
    commands = top.add_subparsers(dest="command", required=True)

    command = commands.add_parser("read", help="read registers")
    command.add_argument("address", type=parse_int)
    command.add_argument("count", type=parse_int, nargs="?", default=1)
    command.set_defaults(run=run_read)

    command = commands.add_parser("write", help="write registers from an address on")
    command.add_argument("address", type=parse_int)
    command.add_argument("values", type=parse_int, nargs="+")
    command.set_defaults(run=run_write)

    command = commands.add_parser("counters", help="every counter through one snapshot")
    command.add_argument("--rate", type=float, metavar="SECONDS",
                         help="two snapshots this far apart, printed per second")
    command.set_defaults(run=run_counters)

    command = commands.add_parser("identity", help="ID, RELEASE and COMMIT")
    command.set_defaults(run=run_identity)

    command = commands.add_parser("status", help="cell, free count and link status")
    command.set_defaults(run=run_status)

    command = commands.add_parser("mdio", help="read or write a PHY register")
    command.add_argument("phy", type=parse_int)
    command.add_argument("register", type=parse_int)
    command.add_argument("value", type=parse_int, nargs="?")
    command.set_defaults(run=run_mdio)

    command = commands.add_parser("time", help="time base and PPS status")
    command.add_argument("--increment", type=parse_int, help="write TIME_INCREMENT")
    command.add_argument("--discipline", choices=("on", "off"), help="write PPS_CONTROL")
    command.set_defaults(run=run_time)

    command = commands.add_parser("delay-centre", help="centre capture ports' receive delays")
    command.add_argument("ports", type=port_list, help="ports such as 2, 0-7 or all")
    command.add_argument("--taps", type=tap_list, default=tap_list("0..127"),
                         help="FIRST..LAST[:STEP], 0..127 by default")
    command.add_argument("--dwell", type=float, default=1.0, help="seconds counted at each tap")
    command.add_argument("--generate", metavar="COMMAND",
                         help="run this instead of the dwell, {tap} replaced by the tap")
    command.add_argument("--frames", type=int, help="frames each port must queue at a good tap")
    command.add_argument("--min-window", type=int, default=16)
    command.add_argument("--no-save", action="store_true", help="set the taps but keep the flash")
    command.add_argument("--erase-timeout", type=float, default=ERASE_WAIT)
    command.set_defaults(run=run_delay)

    command = commands.add_parser("apply-settings", help="write the saved taps into RX_DELAY")
    command.add_argument("--if-needed", action="store_true",
                         help="only when SCRATCH reads zero, after a reset")
    command.set_defaults(run=run_apply)

    command = commands.add_parser("settings", help="print the saved taps")
    command.set_defaults(run=run_settings)

    command = commands.add_parser("hist", help="freeze and read the 16 per-port histograms")
    command.add_argument("--clear", action="store_true",
                         help="clear the live bins at the freeze, to start a new interval")
    command.add_argument("--csv", metavar="FILE", help="save every bin, one row a bin")
    command.set_defaults(run=run_hist)

    command = commands.add_parser("update", help="write an image into the primary slot and boot it")
    command.add_argument("image")
    command.add_argument("--erase-timeout", type=float, default=ERASE_WAIT)
    command.add_argument("--attempts", type=int, default=2)
    command.add_argument("--reboot-wait", type=float, default=10.0)
    command.add_argument("--expect-release", help="MAJOR.MINOR the new image must report")
    command.add_argument("--expect-commit", help="commit prefix the new image must report")
    command.set_defaults(run=run_update)
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    log = None if args.quiet else (lambda text: print(text, file=sys.stderr))
    try:
        board = Board(args.board, args.udp_port, args.timeout, args.retries, log=log)
    except OSError as error:
        print(f"massicot: {error}", file=sys.stderr)
        return 2
    try:
        args.run(board, args)
    except ToolError as error:
        print(f"massicot: {error}", file=sys.stderr)
        return 1
    finally:
        board.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
