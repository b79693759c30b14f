import contextlib
import csv
import importlib.util
import io
import os
import random
import socket
import subprocess
import sys
import time
import unittest
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOOL = os.environ.get("MASSICOT_TOOL", os.path.join(ROOT, "tools", "massicot.py"))
SERVER = os.environ.get("MASSICOT_SERVER", os.path.join(ROOT, "build", "host", "mgmt_server"))

spec = importlib.util.spec_from_file_location("massicot", TOOL)
massicot = importlib.util.module_from_spec(spec)
spec.loader.exec_module(massicot)

BOOT_SECONDS = 0.3
REPLY_TIMEOUT = 0.15


def quiet(text):
    pass


class ServerCase(unittest.TestCase):
    server_options = []

    def setUp(self):
        if not os.access(SERVER, os.X_OK):
            self.fail(f"protocol model server {SERVER} is missing, run make host-server")
        self.server = subprocess.Popen([SERVER, "--port", "0", "--boot-seconds", str(BOOT_SECONDS),
                                        *self.server_options],
                                       stdout=subprocess.PIPE, text=True)
        line = self.server.stdout.readline()
        if not line.startswith("listening on 127.0.0.1:"):
            self.server.kill()
            self.fail(f"server did not start: {line!r}")
        self.port = int(line.rsplit(":", 1)[1])
        self.control_socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.control_socket.settimeout(2.0)
        self.board = self.open_board()

    def tearDown(self):
        self.board.close()
        self.control("stop")
        self.control_socket.close()
        try:
            self.server.wait(timeout=2)
        except subprocess.TimeoutExpired:
            self.server.kill()
            self.server.wait()
        self.server.stdout.close()

    def open_board(self, local_port=0):
        return massicot.Board("127.0.0.1", self.port, timeout=REPLY_TIMEOUT, retries=3,
                              local_port=local_port)

    def control(self, text):
        self.control_socket.sendto(b"#" + text.encode(), ("127.0.0.1", self.port))
        return self.control_socket.recv(4096).decode()

    def number(self, text):
        return int(self.control(text))

    def cli(self, *argv):
        output = io.StringIO()
        errors = io.StringIO()
        with contextlib.redirect_stdout(output), contextlib.redirect_stderr(errors):
            status = massicot.main(["--board", "127.0.0.1", "--udp-port", str(self.port),
                                    "--timeout", str(REPLY_TIMEOUT), *argv])
        return status, output.getvalue(), errors.getvalue()


# TRANSPORT
class Transport(ServerCase):
    def test_burst_write_and_read_of_64_words(self):
        words = [random.getrandbits(32) for _ in range(64)]
        self.board.write(0x4100, words)
        self.assertEqual(self.board.read(0x4100, 64), words)
        self.assertEqual(self.number("performed 2"), 1)
        self.assertEqual(self.number("performed 1"), 1)

    def test_long_access_is_split_into_commands_of_64_words(self):
        calls = []

        def transact(opcode, count=0, address=0, argument=0, data=(), **options):
            calls.append((opcode, count, address, len(data)))
            return massicot.Reply(opcode | 0x80, 0, 0, address, count, [address] * count
                                  if opcode == massicot.READ else [])

        self.board.transact = transact
        self.assertEqual(len(self.board.read(0x1000, 150)), 150)
        self.board.write(0x2000, range(65))
        self.assertEqual(calls, [(1, 64, 0x1000, 0), (1, 64, 0x1100, 0), (1, 22, 0x1200, 0),
                                 (2, 64, 0x2000, 64), (2, 1, 0x2100, 1)])

    def test_new_sequence_number_for_every_command(self):
        first = self.board.sequence
        for value in range(5):
            self.board.write_word(massicot.SCRATCH, value)
        self.assertEqual(self.board.sequence, (first + 5) & 0xFFFFFFFF)
        self.assertEqual(self.board.read_word(massicot.SCRATCH), 4)
        replayed = self.board.read_word(massicot.MGMT_COUNTERS + 4 * 11)
        self.assertEqual(replayed, 0)
        self.assertEqual(self.number("writes 4"), 5)

    def test_retried_write_happens_once(self):
        self.control("drop 2 2")
        self.board.write_word(massicot.SCRATCH, 0x5A5A0001)
        self.assertEqual(self.board.resent, 2)
        self.assertEqual(self.number("writes 4"), 1)
        executed, replayed = self.board.read(massicot.MGMT_COUNTERS + 4 * 10, 2)
        self.assertEqual(replayed, 2)
        self.assertEqual(self.board.read_word(massicot.SCRATCH), 0x5A5A0001)

    def test_late_reply_of_an_earlier_command_is_ignored(self):
        self.board.write_word(massicot.SCRATCH, 0x11112222)
        self.assertEqual(self.board.read_word(massicot.ID), massicot.ID_VALUE)
        self.control("stale 1")
        self.assertEqual(self.board.read_word(massicot.SCRATCH), 0x11112222)

    def test_new_session_is_not_answered_from_the_retry_store(self):
        self.board.close()
        probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        probe.bind(("", 0))
        local = probe.getsockname()[1]
        probe.close()
        for value in (0x1111, 0x2222):
            session = self.open_board(local)
            session.write_word(massicot.SCRATCH, value)
            session.close()
        self.board = self.open_board()
        self.assertEqual(self.board.read_word(massicot.SCRATCH), 0x2222)

    def test_no_reply_after_every_retry_is_an_error(self):
        self.control("quiet 3000")
        with self.assertRaises(massicot.NoReply):
            self.board.read_word(massicot.ID)
        self.assertEqual(self.board.sent, 4)

    def test_register_error_is_reported(self):
        with self.assertRaises(massicot.CommandFailed) as caught:
            self.board.read(0x5000, 1)
        self.assertEqual(caught.exception.status, 3)


# COUNTERS AND STATUS
class Counters(ServerCase):
    def test_counters_come_from_one_snapshot(self):
        counters = massicot.read_counters(self.board)
        for port in range(massicot.PORTS):
            copy = [int(value) for value in self.control(f"copy {port}").split()]
            self.assertEqual(counters["ports"][port], copy, f"port {port}")
        self.assertGreater(counters["ports"][3][1], 1 << 32)
        self.assertEqual(len(counters["management"]), 15)
        self.assertEqual(counters["cell"]["FREE_COUNT"], 2048)
        self.assertEqual(counters["link"]["RESTARTS"], 1)

    def test_rate_mode_gives_differences_per_second(self):
        first = massicot.read_counters(self.board)
        time.sleep(0.3)
        rates = massicot.counter_rates(first, massicot.read_counters(self.board))
        for port in range(massicot.PORTS):
            self.assertAlmostEqual(rates["ports"][port][0], 2000.0, delta=300.0)
            self.assertAlmostEqual(rates["ports"][port][1], 700 * rates["ports"][port][0],
                                   delta=1.0)

    def test_status(self):
        self.control("down 0x24")
        found = massicot.status(self.board)
        self.assertEqual(found["ports_down"], [2, 5])
        self.assertEqual(found["free_count"], 2048)
        self.assertTrue(found["free_list_ready"])

    def test_identity(self):
        found = massicot.identity(self.board)
        self.assertEqual(found["id"], massicot.ID_VALUE)
        self.assertEqual(found["release"], "1.0")
        self.assertEqual(found["commit"], "0c479b50")


# MDIO AND TIME
class Management(ServerCase):
    def test_mdio_read_and_write(self):
        self.assertEqual(massicot.mdio_access(self.board, 3, 2), 0x0022)
        self.assertEqual(massicot.mdio_access(self.board, 8, 3), 0x1628)
        massicot.mdio_access(self.board, 5, 4, 0x01E1)
        self.assertEqual(massicot.mdio_access(self.board, 5, 4), 0x01E1)
        self.assertEqual(massicot.mdio_access(self.board, 20, 2), 0xFFFF)

    def test_time_and_pps(self):
        found = massicot.time_status(self.board)
        self.assertEqual(found["error_ns"], -7)
        self.assertTrue(found["locked"] and found["discipline"])
        self.assertEqual(found["increment"], 0x08000000)
        status, output, _ = self.cli("time", "--increment", "0x08000100", "--discipline", "off")
        self.assertEqual(status, 0)
        found = massicot.time_status(self.board)
        self.assertEqual(found["increment"], 0x08000100)
        self.assertFalse(found["discipline"])
        self.assertIn("+1.907 ppm", output)


# RECEIVE DELAY AND SETTINGS
class Delay(ServerCase):
    def test_centring_finds_the_window_and_saves_it(self):
        self.control("eye 2 20 60")
        self.control("eye 5 33 80")
        centres, failed = massicot.centre_delays(self.board, [2, 5], range(0, 128), dwell=0.02,
                                                 log=quiet)
        self.assertEqual(failed, [])
        self.assertEqual(centres, {2: 40, 5: 57})
        self.assertEqual(self.board.read_word(massicot.RX_DELAY + 8) & 0x7F, 40)

        status, output, _ = self.cli("delay-centre", "2", "--taps", "10..70", "--dwell", "0.02")
        self.assertEqual(status, 0, output)
        taps = massicot.load_settings(self.board)
        self.assertEqual(taps, [59, 59, 40, 36, 55, 57, 59, 59, 55])

    def test_short_window_fails_and_restores_the_tap(self):
        self.control("eye 4 50 55")
        centres, failed = massicot.centre_delays(self.board, [4], range(40, 70), dwell=0.02,
                                                 log=quiet)
        self.assertEqual((centres, failed), ({}, [4]))
        self.assertEqual(self.board.read_word(massicot.RX_DELAY + 16) & 0x7F, 55)
        status, _, errors = self.cli("delay-centre", "4", "--taps", "40..70", "--dwell", "0.02")
        self.assertEqual(status, 1)
        self.assertIn("no error-free window", errors)
        self.assertEqual(self.number("performed 0x12"), 0)

    def test_settings_record_and_apply(self):
        taps = [10, 20, 30, 40, 50, 60, 70, 80, 90]
        massicot.save_settings(self.board, taps)
        record = bytes(self.number(f"peek {massicot.SETTINGS_BASE + i}") for i in range(20))
        self.assertEqual(record[:4], b"MCRD")
        self.assertEqual(record[13:16], bytes(3))
        self.assertEqual(int.from_bytes(record[16:], "big"), zlib.crc32(record[:16]))

        self.assertEqual(massicot.apply_settings(self.board, log=quiet), taps)
        for port, tap in enumerate(taps):
            self.assertEqual(self.board.read_word(massicot.delay_address(port)) >> 8 & 0x7F, tap)
        self.assertEqual(self.board.read_word(massicot.SCRATCH), massicot.APPLIED_MARK)
        writes = self.number("writes 0x40")
        self.assertIsNone(massicot.apply_settings(self.board, if_needed=True, log=quiet))
        self.assertEqual(self.number("writes 0x40"), writes)

    def test_bad_settings_record_is_refused(self):
        massicot.save_settings(self.board, [1] * 9)
        self.control(f"corrupt {massicot.SETTINGS_BASE + 6} 0x10")
        with self.assertRaises(massicot.ToolError):
            massicot.apply_settings(self.board, log=quiet)
        self.assertEqual(self.number("writes 0x40"), 0)

    def test_no_record_leaves_every_port(self):
        self.assertIsNone(massicot.apply_settings(self.board, log=quiet))
        self.assertEqual(self.number("writes 0x40"), 0)


# FIELD UPDATE
class Update(ServerCase):
    def image(self, length, seed=7):
        return random.Random(seed).randbytes(length)

    def update(self, image, erase_timeout=0.3, **options):
        return massicot.update(self.board, image, erase_timeout=erase_timeout,
                               reboot_wait=BOOT_SECONDS + 0.3, log=quiet, **options)

    def assert_written(self, image):
        self.assertEqual(self.number(f"crc 0 {len(image)}"), zlib.crc32(image))
        self.assertEqual(self.number(f"crc {0x800000} 4096"), self.shipping)

    def setUp(self):
        super().setUp()
        self.shipping = self.number(f"crc {0x800000} 4096")

    def test_full_update(self):
        image = self.image(70000)
        pages = (len(image) + 255) // 256
        self.control("next 0x01020000 0xabc12345")
        after = self.update(image, expect_release="1.2", expect_commit="abc12345")
        self.assertEqual(after["commit"], "abc12345")
        self.assertEqual(self.number("boots"), 1)
        self.assert_written(image)
        self.assertEqual(self.number("performed 0x10"), 1)
        self.assertEqual(self.number("performed 0x12"), 2)
        self.assertEqual(self.number("performed 0x13"), pages)
        self.assertEqual(self.number("performed 0x11"), pages)
        self.assertEqual(self.number("performed 0x14"), 1)
        self.assertEqual(self.number("performed 0x15"), 1)
        self.assertEqual(self.number("lastprogram"), 0)

    def test_update_with_lost_replies(self):
        image = self.image(3000, seed=9)
        self.control("drop 0x12 1")
        self.control("drop 0x13 3")
        self.control("drop 0x11 1")
        self.control("drop 0x14 1")
        self.update(image)
        self.assert_written(image)
        self.assertEqual(self.number("performed 0x12"), 1)
        self.assertEqual(self.number("performed 0x13"), 12)
        self.assertEqual(self.number("performed 0x14"), 1)
        self.assertEqual(self.number("dropped"), 6)

    def test_lost_reboot_reply_is_settled_by_the_identity_read(self):
        self.control("drop 0x15 1")
        self.control("next 0x01010000 0x12345678")
        after = self.update(self.image(1000), expect_commit="12345678")
        self.assertEqual(after["release"], "1.1")
        self.assertEqual(self.number("boots"), 1)

    def test_erase_reply_is_awaited_for_the_erase_time(self):
        image = self.image(140000, seed=5)
        self.control("slow 0x12 3 400")
        self.update(image, erase_timeout=1.0)
        self.assert_written(image)
        self.assertEqual(self.board.resent, 0)

    def test_flash_time_out_is_sent_again(self):
        image = self.image(4000, seed=11)
        self.control("fail 0x13 2 5")
        self.control("fail 0x12 1 5")
        self.update(image)
        self.assert_written(image)
        self.assertEqual(self.number("performed 0x12"), 1)
        self.assertEqual(self.number("performed 0x13"), 16)

    def test_repeated_flash_time_out_stops_the_update(self):
        self.control("fail 0x13 3 5")
        with self.assertRaises(massicot.CommandFailed):
            self.update(self.image(4000))
        self.assertEqual(self.number("performed 0x15"), 0)

    def test_corrupted_page_is_found_by_read_back(self):
        image = self.image(5000, seed=3)
        self.control("garble 0x13 1")
        self.update(image)
        self.assert_written(image)
        self.assertEqual(self.number("performed 0x12"), 2)
        self.assertEqual(self.number("performed 0x14"), 1)

    def test_image_that_stays_corrupted_is_not_booted(self):
        self.control("garble 0x13 1000")
        with self.assertRaises(massicot.ToolError):
            self.update(self.image(2000))
        self.assertEqual(self.number("performed 0x14"), 0)
        self.assertEqual(self.number("performed 0x15"), 0)
        self.assertEqual(self.number("boots"), 0)

    def test_wrong_identity_after_reboot_fails(self):
        self.control("next 0x01010000 0x0badc0de")
        with self.assertRaises(massicot.ToolError):
            self.update(self.image(1000), expect_commit="abc12345")

    def test_shipping_area_is_refused_by_the_tool(self):
        with self.assertRaises(massicot.ToolError):
            massicot.check_image(bytes(massicot.SETTINGS_BASE + 1))
        with self.assertRaises(massicot.ToolError):
            self.board.flash_erase(0x800000, 1.0)
        with self.assertRaises(massicot.ToolError):
            self.board.flash_program(0x7FFFF0, bytes(32))
        self.assertEqual(self.number("performed 0x12"), 0)
        self.assertEqual(self.number("performed 0x13"), 0)
        self.assertEqual(self.board.read_word(massicot.FLASH_REFUSED), 0)

    def test_flash_id(self):
        self.assertEqual(self.board.flash_id(), 0x5A4018)


# HISTOGRAMS
# Bin rules typed in from the specification's tables, kept apart from the tool's own.
def length_bin(length):
    if length == 64:
        return 0
    if length <= 127:
        return 1 + (length - 65) // 8
    if length <= 1023:
        return 9 + (length - 128) // 16
    if length <= 1518:
        return 65 + (length - 1024) // 16
    return 96 + (length - 1519) // 64


RMON = [(64, 64), (65, 127), (128, 255), (256, 511), (512, 1023), (1024, 1518), (1519, 9018)]
TOP = (1 << 35) - 1


def test_set(seed):
    generator = random.Random(seed)
    bins = [[0] * 256 for _ in range(16)]
    for histogram in range(16):
        used = 170 if histogram % 2 else 214
        for bin_number in range(used):
            bins[histogram][bin_number] = generator.choice(
                [0, generator.randrange(1, 300), generator.randrange(1 << 32, 1 << 35)])
    return bins


class Histograms(ServerCase):
    server_options = ["--release", "1.1"]

    def load(self, bins, flags=0):
        path = os.path.join(self.tmp(), "histograms.txt")
        with open(path, "w") as test_set:
            test_set.write("# histogram bin count\n")
            for histogram, counts in enumerate(bins):
                for bin_number, count in enumerate(counts):
                    if count:
                        test_set.write(f"{histogram} {bin_number} {count}\n")
            test_set.write(f"flags {flags:#x}\n")
        self.assertEqual(self.control(f"histograms {path}"), "ok")

    def frozen(self, histogram):
        return [int(word) for word in self.control(f"frozen {histogram}").split()]

    def live(self, histogram):
        return [int(word) for word in self.control(f"live {histogram}").split()]

    def tmp(self):
        path = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"massicot-test-{os.getpid()}")
        os.makedirs(path, exist_ok=True)
        return path

    def test_every_bin_of_every_histogram_read(self):
        bins = test_set(3)
        self.load(bins)
        found = massicot.read_histograms(self.board)
        self.assertEqual(found["bins"], bins)
        self.assertEqual(self.number("performed 0x03"), 64)
        self.assertEqual(found["identity"]["release"], "1.1")

    def test_partial_read_and_malformed_read(self):
        bins = test_set(4)
        self.load(bins)
        massicot.freeze(self.board)
        self.assertEqual(self.board.hist_read(13, 200, 56), bins[13][200:])
        self.assertEqual(self.board.hist_read(2, 255, 1), [bins[2][255]])
        with self.assertRaises(massicot.CommandFailed) as failure:
            self.board.transact(massicot.HIST_READ, 64, 2, 193)
        self.assertEqual(failure.exception.status, 2)

    def test_csv_has_every_bin_and_its_bounds(self):
        bins = test_set(5)
        self.load(bins)
        path = os.path.join(self.tmp(), "bins.csv")
        status, output, errors = self.cli("hist", "--csv", path)
        self.assertEqual(status, 0, errors)
        with open(path) as saved:
            rows = list(csv.reader(saved))
        self.assertEqual(rows[0][:5], ["bin", "length_low_bytes", "length_high_bytes",
                                       "interval_low_ns", "interval_high_ns"])
        self.assertEqual(rows[0][5:8], ["port0_length", "port0_interval", "port1_length"])
        self.assertEqual(len(rows), 257)
        for bin_number, row in enumerate(rows[1:]):
            self.assertEqual([int(value) for value in row[5:]],
                             [bins[h][bin_number] for h in range(16)])
        bounds = {row[0]: row[1:5] for row in rows[1:]}
        self.assertEqual(bounds["0"], ["64", "64", "0", "511"])
        self.assertEqual(bounds["3"], ["81", "88", "640", "703"])
        self.assertEqual(bounds["8"], ["121", "127", "960", "1023"])
        self.assertEqual(bounds["9"], ["128", "143", "1024", "1151"])
        self.assertEqual(bounds["95"], ["1504", "1518", "1835008", "1966079"])
        self.assertEqual(bounds["168"], ["6127", "6190", "1006632960", "1073741823"])
        self.assertEqual(bounds["169"], ["6191", "6254", "1073741824", ""])
        self.assertEqual(bounds["213"], ["9007", "9018", "", ""])
        self.assertEqual(bounds["214"], ["", "", "", ""])
        for length in (64, 65, 127, 128, 1023, 1024, 1518, 1519, 9018):
            low, high = (int(value) for value in bounds[str(length_bin(length))][:2])
            self.assertTrue(low <= length <= high, f"{length} bytes outside bin "
                                                   f"{length_bin(length)} ({low} to {high})")

    def test_table_gives_rmon_sums_and_flags(self):
        bins = [[0] * 256 for _ in range(16)]
        for length in range(64, 9019):
            bins[4][length_bin(length)] += length % 5 + 1
        bins[9][0] = 17
        bins[9][169] = 23
        bins[9][3] = 99
        self.load(bins, flags=1 << 6 | 1 << 9)

        # the flags of the frozen copy, the live ones being cleared with the bins
        status, output, errors = self.cli("hist", "--clear")
        self.assertEqual(status, 0, errors)
        lines = output.splitlines()
        port2 = next(line for line in lines if line.startswith("2 ")).split()
        expected = [sum(length % 5 + 1 for length in range(low, high + 1)) for low, high in RMON]
        self.assertEqual([int(word) for word in port2[1:8]], expected)
        self.assertEqual(int(port2[8]), sum(expected))
        self.assertEqual(port2[-1], "no")
        port3 = next(line for line in lines if line.startswith("3 ")).split()
        self.assertEqual(port3[-1], "yes")
        intervals = [line.split() for line in lines if line.startswith("4 ")][1]
        self.assertEqual(intervals[1:4], ["139", "17", "23"])
        self.assertEqual(intervals[-1], "yes")
        self.assertNotIn("live bins saturated", output)

        # a bin that saturates after the clear
        self.control(f"bin 6 100 {TOP}")
        self.control("events 6 100 1")
        status, output, errors = self.cli("hist")
        lines = output.splitlines()
        self.assertEqual(next(line for line in lines if line.startswith("3 ")).split()[-1], "yes")
        self.assertEqual([line.split() for line in lines if line.startswith("4 ")][1][-1], "no")
        self.assertIn("live bins saturated since their last clear: port3_length", output)

    def test_frozen_copy_read_only_after_the_sweep(self):
        bins = test_set(6)
        self.load(bins)
        for histogram in (0, 5, 15):
            self.control(f"events {histogram} 1 3")
        found = massicot.read_histograms(self.board)
        for histogram in range(16):
            self.assertEqual(found["bins"][histogram], self.frozen(histogram))
        self.assertGreater(found["bins"][5][1], bins[5][1])

    def test_write_while_the_sweep_runs_is_ignored(self):
        bins = test_set(8)
        self.load(bins)
        # the counter copy ends after two reads in the server, the sweep after six
        self.board.write_word(massicot.COUNTER_CONTROL, 0x1)
        self.assertTrue(self.board.read_word(massicot.COUNTER_CONTROL) & 0x100)
        self.assertTrue(self.board.read_word(massicot.COUNTER_CONTROL) & 0x100)
        self.board.write_word(massicot.COUNTER_CONTROL, 0x4)
        massicot.wait_snapshot(self.board)
        self.assertEqual(self.live(7), bins[7])
        self.assertEqual(self.board.hist_read(7, 0, 64), bins[7][:64])

    def test_freeze_and_clear_lose_no_event(self):
        bins = test_set(7)
        self.load(bins)
        self.control("events 3 10 1")
        first = massicot.read_histograms(self.board, clear=True)
        self.assertTrue(first["cleared"])
        live = self.live(3)
        self.assertEqual(first["bins"][3][10] + live[10], bins[3][10] + self.number("added 3 10"))
        self.assertEqual(sum(live) - live[10], 0)
        second = massicot.read_histograms(self.board)
        self.assertEqual(sum(second["bins"][2]), 0)
        self.assertEqual(second["bins"][3][11], 0)

    def test_image_without_histograms_is_named_and_left_alone(self):
        self.stop_and_start(["--release", "1.0"])
        status, output, errors = self.cli("hist")
        self.assertEqual(status, 1)
        self.assertIn("release 1.0 commit 0c479b50, an image without histograms", errors)
        self.assertEqual(self.number("writes 0x1024"), 0)
        self.assertEqual(self.number("performed 0x03"), 0)

    def test_image_reading_release_1_0_with_histograms_is_read(self):
        self.stop_and_start(["--release", "1.0", "--with-histograms", "yes"])
        bins = test_set(9)
        self.load(bins)
        status, output, errors = self.cli("hist")
        self.assertEqual(status, 0, errors)
        self.assertIn("release 1.0 commit 0c479b50 has histograms, so it was built before its "
                      "RELEASE file moved to 1.1", errors)
        self.assertEqual(self.frozen(11), bins[11])

    def test_release_1_0_answers_hist_read_as_unknown(self):
        self.stop_and_start(["--release", "1.0"])
        with self.assertRaises(massicot.CommandFailed) as failure:
            self.board.transact(massicot.HIST_READ, 64, 0, 0)
        self.assertEqual(failure.exception.status, 1)
        with self.assertRaises(massicot.CommandFailed) as failure:
            self.board.read_word(massicot.HIST_LAYOUT)
        self.assertEqual(failure.exception.status, 3)

    def test_refused_target_is_reported(self):
        self.control("refuse 1")
        status, output, errors = self.cli("hist")
        self.assertEqual(status, 1)
        self.assertIn("refused the histogram registers", errors)
        self.assertEqual(self.number("writes 0x1024"), 0)

    def stop_and_start(self, options):
        self.tearDown()
        self.server_options = options
        self.setUp()


# COMMAND LINE
class CommandLine(ServerCase):
    def test_every_subcommand(self):
        status, output, _ = self.cli("identity")
        self.assertEqual(status, 0)
        self.assertIn("commit   0c479b50", output)

        self.assertEqual(self.cli("write", "0x4", "0xCAFE")[0], 0)
        status, output, _ = self.cli("read", "0x0", "2")
        self.assertEqual(output.split(), ["0000:", "4d430001", "0004:", "0000cafe"])

        status, output, _ = self.cli("counters")
        self.assertEqual(status, 0)
        self.assertIn("DROP_FLUSH", output)
        self.assertIn("CMD_EXECUTED", output)
        self.assertIn("RECORDS_SENT", output)
        status, output, _ = self.cli("counters", "--rate", "0.1")
        self.assertIn("per second over", output)

        status, output, _ = self.cli("status")
        self.assertIn("ports down none", output)
        status, output, _ = self.cli("mdio", "1", "3")
        self.assertIn("1621", output)
        self.assertEqual(self.cli("mdio", "1", "9", "0x300")[0], 0)
        status, output, _ = self.cli("time")
        self.assertIn("PPS discipline on", output)

        status, output, _ = self.cli("settings")
        self.assertIn("no settings record", output)
        self.control("eye 7 40 90")
        status, output, _ = self.cli("delay-centre", "7", "--taps", "30..100", "--dwell", "0.02",
                                     "--generate", "sleep 0.03")
        self.assertEqual(status, 0)
        status, output, _ = self.cli("settings")
        self.assertIn("port 7: tap 65", output)
        status, output, _ = self.cli("apply-settings")
        self.assertIn("management port: tap 55", output)

        path = os.path.join(self.tmp(), "image.bin")
        with open(path, "wb") as image:
            image.write(bytes(range(256)) * 20)
        self.control("next 0x01000001 0x00c0ffee")
        status, output, errors = self.cli("update", path, "--reboot-wait", "0.6",
                                          "--expect-commit", "00c0ffee")
        self.assertEqual(status, 0, errors)
        self.assertIn("now running release 1.0 commit 00c0ffee (built from a modified tree)",
                      output)

    def test_script_runs_on_its_own(self):
        run = subprocess.run([sys.executable, TOOL, "--board", "127.0.0.1", "--udp-port",
                              str(self.port), "read", "0x3040", "15"],
                             capture_output=True, text=True, timeout=20)
        self.assertEqual(run.returncode, 0, run.stderr)
        self.assertEqual(len(run.stdout.splitlines()), 15)
        run = subprocess.run([sys.executable, TOOL, "--board", "127.0.0.1", "--udp-port",
                              str(self.port), "read", "0x5000"],
                             capture_output=True, text=True, timeout=20)
        self.assertEqual(run.returncode, 1)
        self.assertIn("register error", run.stderr)

    def tmp(self):
        path = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"massicot-test-{os.getpid()}")
        os.makedirs(path, exist_ok=True)
        return path


if __name__ == "__main__":
    unittest.main()
