# Tests for RX_ER before the SFD and for unmapped register offsets

We wrote these tests from the documents, not from the RTL. Two rules are tested:

- A frame whose RX_ER is asserted on any byte from the first byte of the RX_DV burst through the
  SFD is dropped and counted, `DROP_ABORT` on a capture port and `RX_CRC_ERRORS` on the management
  port, with no record, no command and no reply. IEEE 802.3, 22.2.1.5 and 35.2.1.5, has RX_ER
  during reception turn the frame into a FrameCheckError, and RX_DV covers the preamble and the
  SFD. A burst that never reaches an SFD stays an ignored burst, RX_ER or not (*Interface*, Capture
  ports, and *Management port*, Received frames). The documents still say "one of the first 9,018
  bytes" for the capture port and "any byte of the frame" for the management port, so the tests
  are ahead of them.
- Every word offset of targets 0 to 5 that the register tables of *Unit interfaces and data
  formats* leave out reads zero with `rb_err` and has no side effect (*Interface*, Register bus),
  and a `READ` or `WRITE` that meets `rb_err` answers status 3 (*Unit interfaces and data formats*,
  Command protocol). `MDIO_STATUS` at 16'h018 is the last management setting, so 16'h301C is
  unmapped.

The current RTL breaks both rules. The capture port clears `aborted` in its idle and preamble
states, the management receiver clears `rx_error` at the SFD, and the decoder maps management
offsets up to 16'h01C. Every new test fails on it. We also ran the tests on a scratch copy of
rtl/ with three throw-away edits that follow the rules (RX_ER kept from the first burst byte in
both receivers, and the management map ending at 16'h018). This was only a check that the tests
can pass. It is not the project's mend and was not committed.

## Tests

| test | where | what it checks | from |
| --- | --- | --- | --- |
| RX_ER on a preamble byte or the SFD: aborted, once | tb_capture_port (capture_fast, capture_slow, capture_pps) | RX_ER on burst byte 0 to 7 (7 is the SFD) of a 64 to 200-byte frame with a good FCS, with good frames before and after. The frame must come out as a frame aborted after the SFD does: start word, every byte, full length and an end word with only the aborted bit, which the writer counts once in `DROP_ABORT`. Each position must give exactly one aborted end word | *Interface*, Capture ports; *Unit interfaces and data formats*, Crossing FIFO word and Drop causes |
| RX_ER in a burst without an SFD: burst ignored | tb_capture_port | eight bursts of eight 8'h55 bytes, RX_ER on each byte in turn, then RX_DV falls. No start word, and the good frames between them intact | *Interface*, Capture ports |
| RX_ER on a preamble byte or the SFD: no command, one CRC error | tb_mgmt_net (net_fast, net_slow) | a `READ` of one word at 16'h0000 in a UDP frame with RX_ER on burst byte 0 to 7, each between good commands. One `RX_CRC_ERRORS` event and no other, no command handed over, no frame sent | *Management port*, Received frames; *Unit interfaces and data formats*, Management registers |
| RX_ER in a burst without an SFD: ignored and not counted | tb_mgmt_net | eight 8'h55 bytes with RX_ER on each in turn and no SFD. No event, no command, no frame | *Management port*, Received frames |
| targets 0 to 5, offsets 0 to 16'h0FC not in the map: zero, rb_err, no access | tb_regbus (capture-test-regbus) | a read and a write of each of the 312 unmapped word offsets below 16'h100 (45, 52, 58, 42, 56 and 59 for targets 0 to 5). Zero, `rb_err`, the unmapped answer cycle, and no `lb_req` to any unit or bridge | *Interface*, Register bus; the register tables of *Unit interfaces and data formats* |
| writes to those offsets leave every mapped register of the target alone | tb_regbus | every mapped word of the target (windows and port counters included) read before and after its writes. `TIME_SEC` and `TIME_NS` must have moved by the time elapsed, within 64 ns, and every other word must read the same | as above |
| READ and WRITE at 16'h301C answer status 3 and change nothing | tb_mgmt_regbus (mgmtcmd-test-regbus) | the command engine on the real decoder and management registers. `READ` of one word and `WRITE` of 32'h1234_5678 at 16'h301C answer status 3, result 0, no data. The settings read the same afterwards, and of the counters only `CMD_EXECUTED` moves, by the four commands in between | *Unit interfaces and data formats*, Management registers and Command protocol |
| `rx_er_preamble` | tests/cases (`make tb-top CASE=rx_er_preamble`) | all eight capture ports, for each of the eight bytes a good frame, a frame with `preamble_error` and a good frame. The management port's eight `READ`s of `ID` with RX_ER in their preamble and SFD, each after a good `READ`. `READ` and `WRITE` of 32'h1234_5678 at 16'h301C. Against the model, and on its own: `DROP_ABORT` 8, `FRAMES_QUEUED` 16 and `DROP_CRC` 0 on every port, no reply and no register access for the eight frames, `RX_CRC_ERRORS` read as 0 before and 8 after, status 3 for both commands, the settings read afterwards | all of the above |

Two existing expectations followed the old decode and were changed. tb_regbus took 16'h301C as a
mapped offset, so 16'h3018 takes its place and 16'h301C joins the unmapped list. tb_mgmt_regbus
expected a 64-word `READ` from 16'h3000 to stop after eight words, and now expects seven.

The case language gained `preamble_error B` on a capture frame, the events `mgmt_preamble_error`,
`mgmt_read_status` and `mgmt_write_status`, and `expect counter PORTS NAME N` (tests/cases/README.md).
The reference model's frame starts after the SFD, so the harness gives it a frame with a preamble
error as RX_ER on frame byte 0, which the model already drops as `DROP_ABORT`. The management
model takes RX_ER as a flag on the frame and counts it in `RX_CRC_ERRORS`.

## Results

| test | current RTL (9328e57) | scratch edits |
| --- | --- | --- |
| capture_fast, capture_slow, capture_pps | 24, 24, 25 passed, 1 failed each | 25, 25, 26 passed, 0 failed |
| capture-test-regbus | 22 passed, 4 failed | 26 passed, 0 failed |
| net_fast, net_slow | 25 passed, 1 failed each | 26 passed, 0 failed each |
| mgmtcmd-test-regbus | 9 passed, 2 failed | 11 passed, 0 failed |
| `rx_er_preamble` | 475 passed, 220 failed | 606 passed, 0 failed |

Failing lines on the current RTL:

```
ERROR at 233327.8 ns: RX_ER on a preamble byte or the SFD: aborted, once: frame 41, RX_ER on burst byte 0: length 181 status 0000, expected 181 1000
FAIL RX_ER on a preamble byte or the SFD: aborted, once: 16 errors in 16 checks

[126004000] FAIL RX_ER on a preamble byte or the SFD: no command, one CRC error: RX_ER on burst byte 0: 1 commands handed over, 1 frames sent, events frames+1 tx+1
FAIL RX_ER on a preamble byte or the SFD: no command, one CRC error: 8 errors in 8 checks

ERROR at 3381.0 ns: targets 3 and 4 unmapped: rb_err, no access: 301c: err 0, data a1f057af, cycles 5 and 5
ERROR at 83061.0 ns: targets 0 to 5, offsets 0 to 16'h0FC not in the map: zero, rb_err, no access: read 301c: a1f057af, err 0, 1 unit accesses
ERROR at 83109.0 ns: targets 0 to 5, offsets 0 to 16'h0FC not in the map: zero, rb_err, no access: write 301c: err 0, 2 unit accesses
ERROR at 294532.0 ns: every kind of access acknowledged in its table cycles: unmapped address: cycles 3 to 5

[9016000] FAIL unmapped offset stops a burst with status 3: 4d438103 00000109 00003000 00000008 ...
[12656000] FAIL READ and WRITE at 16'h301C answer status 3 and change nothing: READ: 4d438100 0000010c 0000301c 00000001 00000000
[13200000] FAIL READ and WRITE at 16'h301C answer status 3 and change nothing: WRITE: 4d438200 0000010d 0000301c 00000001
```

From `rx_er_preamble` on the current RTL (the byte-for-byte reply failures after the first extra
reply follow from the IPv4 identification moving on, and end in the histogram read):

```
mismatch drop at 33273 ns: record seq 8 port 0 length 85: frame with SFD at 32058 ns should have been dropped (DROP_ABORT)
refmodel: 192 records, 192 frames (192 recorded, 0 predicted drops, 0 missing), max latency 1878 ns, 128 mismatches: FAIL
35.648 us  FAIL  no reply and no register access for RX_ER before the SFD (READ ID with RX_ER on burst byte 0: replied, 1 accesses)
65.744 us  FAIL  register value over UDP (3044 read 00000000, expected 00000008)
101.888 us  FAIL  status of a READ as the case expects (status 0, 1 data words, expected status 3)
103.808 us  FAIL  status of a WRITE as the case expects (status 0, 0 data words, expected status 3)
2069.250 us  FAIL  final DROP_ABORT as the case expects (port 0: 0, expected 8)
2069.250 us  FAIL  final FRAMES_QUEUED as the case expects (port 0: 24, expected 16)
```

With the scratch edits the model and the design agree: `refmodel: 128 records, 192 frames (128
recorded, 64 predicted drops, 0 missing), ... 0 mismatches: PASS`, and `DROP_ABORT` reads 8 on
every port.

## Plants

The checks that pass on the current RTL were each seen failing on a plant.

| plant | check that fails | seen |
| --- | --- | --- |
| `capture-rx-er-starts-frame` (RX_ER taken as an SFD) | RX_ER in a burst without an SFD: burst ignored | `16 start words for 8 good frames and 8 bursts without an SFD` |
| `regbus-unmapped-write-scratch` (an unmapped write lands in `SCRATCH`) | writes to those offsets leave every mapped register alone | `0004 reads 12345678, err 0, before the writes ffffffff` |
| `mgmt-rx-er-starts-frame` (RX_ER taken as an SFD) | RX_ER in a burst without an SFD: ignored and not counted | 7 errors in 8 checks |
| E24 (register error answered with status 0) | READ and WRITE at 16'h301C answer status 3 | also run on the scratch edits, where it fails with the three older status-3 checks |
| R1 (existing, counters swapped) | the counter part of the 16'h301C check | `CMD_EXECUTED` unchanged, `CMD_REPLAYED` 4 up |
| one-off, not listed: a write at 16'h01C taken as `MGMT_IP` | the settings part of the 16'h301C check | `MGMT_IP` read 12345678 after the `WRITE` |

The one-off plant can only reach the management registers while the decoder forwards 16'h01C, so
it would be missed once the decoder is mended and is kept out of tb/unit/mgmtcmd/plants.txt.

## Run time

The new scenarios add little to the unit runs. Each affected testbench runs in under 3 s before and
after, and the differences were within the noise of a machine at a load of 11 to 12. Builds with
one compile job, old and new side by side: tb_regbus 27 s to 33 s, tb_capture_port 38 s to 36 s,
tb_mgmt_net 104 s to 110 s. tb_regbus now builds with function splitting off, as tb_capture_port
does, because Verilator 5.046 lost a fork join in its longer initial block. `rx_er_preamble` runs
in 22 s and is not part of CI.

## Not run, and weaknesses

- The full plant lists (`make capture-plant`, `make mgmt-plant`, `make mgmtcmd-plant`), `make ci`
  and `make tb-all` were not run. Of the top-level cases only `rx_er_preamble`, `short`,
  `mgmt_commands` and `errors_full_load` were run, the last three still passing with the harness
  changes. The unit targets `capture-test`, `mgmt-test` and `mgmtcmd-test` were run in full.
- The case was run against the current reference model only. A frame with RX_ER before its SFD
  reaches the model as RX_ER on frame byte 0.
- The capture test requires a frame aborted before its SFD to come out whole with the aborted bit,
  as one aborted after it does. A mend that drops it another way fails the test.
- The sweep covers offsets below 16'h100. The gaps above it (between port counter blocks, after
  the flash page window) are covered only by the older spot list of tb_regbus.
- `TIME_SEC` and `TIME_NS` are judged by the time elapsed, within 64 ns, not by equality.

Commands, on the tree of 33002f8 (rtl/ of 9328e57), build in /var/cache/massicot-tests23:

```
make capture-test mgmtcmd-test
make mgmt-test MGMT_JOBS=1
make tb-top CASE=rx_er_preamble
./build/tb/obj/tb_top --case tests/cases/{short,mgmt_commands,errors_full_load}.case
python3 tb/unit/capture/plant.py --build build/capture/plant tb/unit/capture/plants.txt \
    --only capture-rx-er-starts-frame regbus-unmapped-write-scratch
python3 tb/unit/mgmt/plant.py --build build/mgmt/plant tb/unit/mgmt/plants.txt --only mgmt-rx-er-starts-frame
python3 tb/unit/mgmtcmd/plant.py --build build/mgmtcmd/plant-new <file with E24 alone>
```
