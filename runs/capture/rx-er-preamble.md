# RX_ER before the SFD

IEEE 802.3, 22.2.1.5 and 35.2.1.5, require a frame received with RX_DV and RX_ER both asserted to
be reported as a frame check error, and RX_DV is asserted from the first preamble byte. Both of our
receivers ignored RX_ER on the preamble and the SFD. A capture port sent such a frame on as a good
record and counted it in `FRAMES_QUEUED`, and the management port performed and answered a command
carried in it.

## Cause

- `capture_port` cleared `aborted` in `S_IDLE`, `S_PREAMBLE` and `S_END` and added `in_er` only on
  frame bytes, so the bytes up to the SFD could never set it.
- `mgmt_rx` cleared `rx_error` in the cycle that takes the SFD and added `in_er` only in `S_FRAME`.

## Fix

Each receiver keeps one more flop, `burst_error`, which is `in_dv && (burst_error || in_er)`. It
holds RX_ER seen on any earlier byte of the RX_DV burst and clears on the first byte with RX_DV low,
so RX_ER with RX_DV low (carrier extension, false carrier) never reaches it.

- `capture_port` loads `aborted` with `in_dv && (burst_error || in_er)` in every cycle of `S_IDLE`,
  `S_PREAMBLE` and `S_END`, which leaves the SFD cycle with every error of the burst so far, the
  SFD's own included. The late start (an SFD in the end-word cycle of the frame before) goes
  through `S_END` as well. `burst_error` is zero there, because the frame before closed on a byte
  with RX_DV low.
- `mgmt_rx` starts `rx_error` at the SFD from `burst_error || in_er`.

A burst that ends without an SFD writes no start word and no frame, so RX_ER in it changes nothing
and it stays an ignored burst. The end word of an aborted frame is the one an abort after the SFD
gives (aborted bit, the frame's length), so the writer counts `DROP_ABORT` and the network layer
counts `RX_CRC_ERRORS` through the paths they already had.

## Histograms and stamp

We follow the rule for a frame aborted after its SFD. The frame has a start word with the stamp of
its SFD, which moves the port's horizon as any frame does. It is not a counted frame, so it adds to
neither histogram and does not become the previous counted frame, and the next counted frame's
interval runs from the counted frame before it. *Specification*, Histograms (Counted frames) now
says so. No change in the writers or the histogram unit was needed.

## Documents and models

- *Interface*, Capture ports: the `DROP_ABORT` row covers RX_ER from the first byte of the burst
  through the SFD and on the first 9,018 bytes after it, and a burst without an SFD stays ignored.
- *Unit interfaces and data formats*: the end-word paragraph, the `DROP_ABORT` cause and the
  `RX_CRC_ERRORS` row. *Management port*: the RX_ER row of the frame checks, and a burst whose
  RX_DV falls right after its SFD holds no frame and is not counted, which is what `mgmt_net` does
  (an end word with no first word is never judged). This was read from the RTL and not simulated.
- Reference model: `Frame::rx_error_preamble` marks RX_ER on a preamble byte or the SFD, and
  `predict` gives `DROP_ABORT` for it ahead of every other cause. The management model already
  takes RX_ER as a flag from its caller, and the flag is now defined as RX_ER on any byte of the
  burst.
  The protocol model server takes frames over UDP from the host tool and has no RX_ER.

## Results

On a clone at e354b11 (rtl/ and refmodel/ as committed there), Verilator 5.046, three cores at
most, beside other work on the machine.

| run | result |
| --- | --- |
| `make lint` | exit 0, no warning |
| `make refmodel-test` | 38 passed and 18 passed, 0 failed |
| `make refmodel-planted` | 24 caught, 0 not caught; the new `preamble-error-ignored` fails `drop priority` |
| `make capture-test-capture_fast`, `capture_slow` | 23 passed, 0 failed each |
| `make mgmt-test` | `net_fast` and `net_slow` 24 passed, 0 failed each (3 min 24 s) |
| `make capture-plant` | 58 passed, 0 failed (608 s); `capture-rx-er-ignored` still applies and is caught |
| `plant.py --jobs 1` of `make mgmt-plant` | 20 passed, 0 failed (988 s); `rx-error-ignored` still applies and is caught |
| `make utilization` | 47,998 LUT-equivalents, +4,336 over release 1.0 against the 4,360 allowed (+4,334 on 03c5014); capture ports 18,576 (+8) and 14,752 FF (+8), management port and register bus 5,697 (+7) (106 s) |
| `make tb-top CASE=short` | 6,476 passed, 0 failed, 0 model mismatches (128 s) |
| `make tb-top CASE=errors_full_load` | 1,545 passed, 0 failed (56 s) |
| `make tb-top CASE=mgmt_commands` | 590 passed, 0 failed (31 s) |
| `make tb-top CASE=lt_errors` | 377 passed, 0 failed (37 s) |
| `make tb-top CASE=port_reset` | 670 passed, 0 failed (38 s) |

No existing test expected RX_ER before the SFD to be ignored, and none was changed for this rule.

A throwaway Verilator harness (kept in the build folder only, not committed) drove `capture_port`
and `mgmt_rx` together with 64-byte frames of good FCS: one with RX_ER at each of the eight burst
positions up to the SFD with a good frame after each, a preamble-only burst with RX_ER, RX_ER on
frame byte 10, an SFD with no preamble one idle byte after a frame (late start) with RX_ER, RX_ER on
the first preamble byte one idle byte after a frame, and RX_ER with RX_DV low just before a burst.

| 27 frames | capture start and end words | good end words | aborted | `mgmt_rx` end words with `rx_error` |
| --- | --- | --- | --- | --- |
| before (9328e57) | 27 and 27 | 26 | 1 | 1 |
| after | 27 and 27 | 16 | 11 | 11 |

The 11 are the eight burst positions, frame byte 10, the late start and the preamble byte after a
one-byte gap. The preamble-only burst left no words and the RX_ER with RX_DV low aborted nothing.

## Not run

- No test of the project drives RX_ER before the SFD in this tree: not the capture or management
  unit testbenches, whose drivers put RX_ER on frame bytes only, and not the top-level testbench,
  which sets `rx_error` and `rx_error_offset` only. A case with RX_ER at each position up to the SFD
  on all eight ports and on the management port is therefore not run here, and `rx_error_preamble` is
  exercised only by the model's own unit test.
- Synthesis, place and route on every seed, the crossing, floorplan and frozen checks, the
  budgets, line coverage and the netlist and four-state runs were not run on the new RTL. The
  design of r13 no longer matches rtl/.
- The other top-level cases, `make tb-plants` and CI were not run.
