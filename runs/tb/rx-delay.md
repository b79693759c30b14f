# Receive delay tests: tb_rx_delay and rx_delay_sweep

Design review rows DR-35 to DR-39 named a unit test `tb_rx_delay` and a top-level case
`rx_delay_sweep` as open. Both are now in the tree. We wrote them from the register map, the step
frame table and the centring procedure, and read the RTL only to place the planted faults. Every
figure below comes from the tree of commit b621293, which includes the 64-bit port counters, their
snapshot and the counter harness, run while other jobs kept the machine busy.

## tb_rx_delay

The testbench holds `rx_delay_ctrl` with the budget taps, eight `rgmii_rx_io` and one `mgmt_io`,
so the 45 DELAYF are the models of sim/ecp5 behind the real stage registers. `regbus` sits in
front for the acknowledge test, and the testbench drives the local bus itself everywhere else.
A model of the nine registers runs at every falling edge of `ref_clk` and is compared, cycle by
cycle, with `LOADN`, `MOVE` and `DIRECTION` at the controller and at the DELAYF, with the tap of
each DELAYF and with every read. The scenarios are:

- power-up at `DEL_VALUE`, eight ports moved together in both directions, port 4 left alone and
  port 6 written with its own tap;
- a write with the upper bits set;
- port 2 to tap 127, one step back, to tap 0 and one step up, with [17] read at each end;
- a new target during a move, in the same direction and reversed;
- a write of the management port's `RX_DELAY` through `rb_req` in each of the 16 frame cycles;
- a reference reset with `MOVE` high, a write in the first frame after it, and a reset with [17]
  set.

`make top-delay-test` runs it in Icarus and in Verilator, and `make top-models-test` (CI) now
includes it:

    management write: first MOVE at the DELAYF at least 2 cycles after rb_ack
    552825 passed, 0 failed                      (Icarus)
    552735 passed, 0 failed                      (Verilator)

Verilator ends one `ref_clk` cycle earlier, which removes 90 per-cycle checks. Nine planted faults
(`make top-delay-plant`), eight in copies of `rx_delay_ctrl` and one in a copy of the DELAYF model,
all fail it:

| plant | change | first failing check |
| --- | --- | --- |
| `move_short` | `MOVE` high 3 cycles | MOVE high in frame cycles 1 to 4 of a step only |
| `move_with_direction` | `MOVE` also high in cycle 0, with the new `DIRECTION` | MOVE high in frame cycles 1 to 4 of a step only |
| `reversed` | `DIRECTION` away from the target | DIRECTION toward the target through the step |
| `no_limit` | [17] never set | limit flag at tap 127 |
| `no_load` | `LOADN` high during the reset | LOADN low during the reference reset |
| `early_step` | first step in the second frame | MOVE high in frame cycles 1 to 4 of a step only |
| `shared_target` | the management port compares with port 0's target | MOVE high in frame cycles 1 to 4 of a step only |
| `idle_early` | [16] without the step in progress | limit flag at tap 127 |
| `slip` | DELAYF model stops at tap 126 | limit flag at tap 127 |

The first version failed 1,240 checks. It counted the frame from the first clock edge that sampled
the reset released, one cycle later than the specification, which counts from the first cycle in
which `ref_rst` is low. The RTL follows the specification, so we fixed the testbench. A second miss
was a misplaced bit in one expected register value of the testbench.

## rx_delay_sweep

The case skews port 0's RXD and RX_CTL 1.1 ns late against RXC at the pins (the new `skew`
directive of the RGMII source). With no setup or hold window in the models, tap t samples the
right nibble while 25 t + 1,100 ps is below the 2 ns from data change to clock edge, so taps 0 to
35 lie inside the eye and the port's `DEL_VALUE` of 59 outside. At each delay event the harness
takes a counter snapshot over UDP (`COUNTER_CONTROL` [0], a poll of [8], both words of the port's
twelve counters), which closes the old window and is the base of the new one. It then writes
`RX_DELAY` over UDP and polls it until [16] is 0. Port 0 is idle from the event until the window
opens, and port 1 runs throughout as a control. Outside windows are uncertain in the model, and
the model stays exact everywhere else.

| tap | expected | frames | `FRAMES_QUEUED` | `DROP_CRC` | other drops |
| --- | --- | --- | --- | --- | --- |
| 59 (`DEL_VALUE`) | outside | 13 | +0 | +0 | +0 |
| 48 | outside | 15 | +0 | +0 | +0 |
| 30 | inside | 14 | +14 | +0 | +0 |
| 12 | inside | 15 | +15 | +0 | +0 |
| 40 | outside | 14 | +0 | +0 | +0 |
| 34 | inside | 13 | +13 | +0 | +0 |
| 59 after a reference reset | outside | 14 | +0 | +0 | +0 |
| 25, written again | inside | 14 | +14 | +0 | +0 |

The 56 frames of the outside windows are the model's 56 missing frames, and the other 63 of port
0 left as records that match their frames byte for byte.

The management port's delay is moved to tap 40 over UDP while commands go on and reads back
32'h2828. After the reference reset `SCRATCH` reads zero and the management port 32'h3737
(`DEL_VALUE` 55). Two moves of 10 and 15 taps inside the eye under back-to-back 1,518-byte frames
lose no frame, with the model exact:

    receive delay moved under traffic (port 0 read 00000F0F, moved from 615.976 to 617.888 us, ...
    receive delay moved under traffic (port 0 read 00001E1E, moved from 650.976 to 654.768 us, ...

    refmodel: 101 records, 157 frames (101 recorded, 0 predicted drops, 56 missing), max latency 4907 ns, 0 mismatches: PASS
    691 passed, 0 failed

The plant and the bad copies of the case are listed in `make tb-plants`. We ran these four one by
one with the same binary and commands, and did not run the whole of `make tb-plants`:

| plant | result |
| --- | --- |
| `--plant delay_write`, every `RX_DELAY` write sent to `SCRATCH`, skew kept | fails, 616 passed and 12 failed: the six written taps read back as 59 and the four inside windows queue nothing, and the model finds 58 frames with no cause |
| `skew 0 0ns` | fails, the four outside windows queue every frame (743 passed, 4 failed) |
| tap 30 declared `outside` | fails, that window queues its 14 frames (690 passed, 1 failed) |
| second move to tap 45, across the eye's edge under traffic | fails in the drop accounting, 3 frames left no record and no cause (690 passed, 2 failed) |

Every outside frame vanished uncounted, because the half-cycle shift loses the SFD, so `DROP_CRC`
never moved in the sweep. The first version, on an earlier tree, required `DROP_CRC` to grow at
outside taps and failed its four outside windows. We changed the check to require that no frame of an outside window is
queued, as the specification allows a frame to lose its SFD and not be counted. The move across
the eye's edge under traffic put one 1,518-byte frame into `DROP_ABORT` and lost two uncounted.
The specification's *Receive delay at run time* and DR-36 name only `DROP_CRC` and a lost SFD. We
left that wording as it is and report the gap.

`make tb-all` on the same tree passed all 38 cases, `rx_delay_sweep` among them, so the skew
directive, which defaults to zero, and the new events changed no other case (short 6,259 passed,
line_rate_64 59,314 passed, each with 0 failed).

| row | before | after |
| --- | --- | --- |
| DR-35 | open | `tb_rx_delay` and `rx_delay_sweep`; management sweep outside its window open |
| DR-36 | open | `rx_delay_sweep`, moves inside the eye and a bad case across its edge |
| DR-37 | `tb_rx_delay` open | `tb_rx_delay` with plants |
| DR-38 | `tb_rx_delay` open | `tb_rx_delay`, [17] at both ends and plant `slip` |
| DR-39 | open | `rx_delay_sweep` with a reference reset; a frame at the jump open |

## Not checked

- The eye in simulation has one edge. Taps below the window never fail, since the models sample
  with no setup or hold time, so only the late edge is exercised and a step near a real edge is
  not tried.
- The management port's sweep outside its window, where commands are cut and a board reset
  recovers, is not run. The harness has no way to expect a command without a reply.
- A frame arriving at the reset's jump is not tried.
- The DELAYF figures (25 ps step, `DIRECTION` sense, `MOVE` width) remain assumed, so the unit test
  checks the controller against them and not against the part.
