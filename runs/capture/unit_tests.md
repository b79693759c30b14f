# Capture, time base and register bus unit tests

These runs cover the crossing blocks in `rtl/common`, the capture port, the time base with its PPS
discipline and the register bus with its two bridges and its local targets. Every testbench is self-checking, names its checks, and ends with
`N passed, N failed`. A named check that never ran counts as failed. The command is
`make -j3 capture-test` (Verilator 5.046, `--binary --timing`), which takes about three minutes
when every testbench is built.

## Results

| testbench | what it drives | checks | result |
| --- | --- | --- | --- |
| `sync` | reset_sync at 2 and 3 stages, sync_bits at 2 and 3 stages | 9 | pass |
| `fifo_small` | async_fifo 16 x 72, writes at 125 MHz, reads at 90 MHz | 10 | pass |
| `fifo_full` | async_fifo 512 x 72, same clocks | 10 | pass |
| `fifo_fast` | async_fifo 16 x 72, reads at 151 MHz | 10 | pass |
| `fifo_wide` | async_fifo 512 x 144, reads at 80 MHz | 10 | pass |
| `time` | time_base alone, with the PPS figures of the real second | 11 | pass |
| `pps_fast` | time_base with PPS, `ref_clk` at +50 ppm, period 1/512 s | 15 | pass |
| `pps_slow` | time_base with PPS, `ref_clk` at -50 ppm, period 1/512 s | 15 | pass |
| `regbus` | regbus, both bridges, time_base, far and local register files | 17 | pass |
| `capture_fast` | capture_port and time_base, RX at +100 ppm, late synchronizer model | 23 | pass |
| `capture_slow` | capture_port and time_base, RX at -100 ppm | 23 | pass |
| `capture_pps` | as `capture_fast`, with the PPS loop slewing and then stepping the time | 24 | pass |
| `capture_tail` | rgmii_rx_io (DELAYF and IDDRX1F models), capture_port and time_base, RXC stopped 1 to 10 cycles after a 64-byte frame and 0 to 8 rising edges after an SFD | 58 | pass |

The FIFO runs push and pop at random rates on two unrelated clocks whose edges never meet, fill the
FIFO to DEPTH + 1 words and drain it, try pushes that must be refused, and reset each side alone
40 times in mid-traffic, with a push in the first write cycle and a pop in the first read cycle after
the release. The capture runs send good frames of 64, 65, 1,518 and 9,018 bytes, frames with a bad
FCS, runts, RX_ER, an empty frame, frames one idle byte apart (the last with no preamble byte),
a 12,000-byte frame, 50,000 bytes of jabber, 1,500 minimum frames
at minimum gap, a backlog into a stalled FIFO, a receive clock stopped for 2 us in mid-frame,
PORT_RESET in mid-frame and again just before an SFD, a cell reset in mid-frame with a pop in its
first cycle, and a board receive reset in mid-frame. The time base starts 1 ms below a second
boundary, so the copies carry into the seconds during the run.

```
PPM 100, late synchronizer 1: 1653 frames sent, 1615 delivered, 31 skipped, 1 truncated, 2 cut, 4781 horizons
stamp error against the time base: -8.267 to 7.697 ns
lost clock: down 495.3 ns after stop, up 11533.3 ns after restart
PPM -100, late synchronizer 0: 1654 frames sent, 1615 delivered, 31 skipped, 1 truncated, 2 cut, 4779 horizons
stamp error against the time base: -0.308 to 7.680 ns
lost clock: down 483.6 ns after stop, up 11522.2 ns after restart
```

The `capture_tail` row comes from `make capture-test-capture_tail` on commit 02673d5 (20 s); its
first version, with the tail sweep alone (31 checks), passed in `make -j2 capture-test` on commit
b97ad87 with every testbench (3 min 13 s). Its runs are described in `runs/capture/lost-clock-tail.md`.

## Stamp error bound

The stamp of a frame is the port's copy in the cycle that samples the SFD at the `rxd_rise` and
`rxd_fall` inputs. We compare it with the time base value at that edge, taken as continuous (the
value loaded at the last `ref_clk` edge plus the time since).

- The time base loads `time_hold` with its time plus C and flips `time_toggle` at edge e0.
- The toggle reaches the first synchronizer flop d after e0 (routing and clock skew, under 16 ns).
  The first `rx_clk` edge r1 that takes it lies in (e0 + d, e0 + d + 8 ns], or one cycle later when
  that flop resolves late.
- The estimate loads `time_hold` 13 edges after r1 (the second synchronizer stage, the flip
  detector, ten cycles for `time_hold` to settle, the reload register), and the copy follows one
  cycle later. The copy thus holds the loaded value 112 ns + (r1 - e0) after e0, while the value
  stands for the time at e0 minus 8 ns plus C.
- With C = 128 ns the error after a reload is in [-d, 8 - d) ns, or [-8 - d, 8 - d) ns with a late
  synchronizer. The 14 cycles of crossing and the 16 cycles between reloads are counted at 8 ns a
  cycle, so a receive clock 200 ppm off the reference adds at most 0.05 ns. The copy only ever takes
  the larger of itself and the estimate, so it stays inside the same window.

The guaranteed bound is therefore -8 - d - 0.05 ns to 8 - d + 0.05 ns. The testbench models
d = 0.3 ns and checks [-0.35, 7.75) ns at -100 ppm and, with a synchronizer that resolves late on
half the flips, [-8.35, 7.75) ns at +100 ppm. The copy is also checked every cycle never to go back
and always to hold nanoseconds below one second.

## Planted faults

`make capture-plant` copies the sources, plants each fault in `tb/unit/capture/plants.txt`, runs the
named testbench, and fails unless every planted copy fails. It also feeds the two report checkers
with bad inputs. The last full run (`make capture-plant`, 19 minutes) caught 47 of 48. The one left,
`fifo-count-understated`, no longer found its line after the `async_fifo` read side was rewritten,
so its original text was moved to the new count register and the plant was caught on its own.

| fault | testbench | first line printed |
| --- | --- | --- |
| Gray pointer replaced by binary | fifo_small | `rd_count never overstates: rd_count outside true count` |
| read side reset by its own reset only | fifo_small | `held side accepts nothing: a side not held during a reset` |
| full guard removed | fifo_small | `wr_free never overstates: wr_free above true room` |
| write not subtracted from the room | fifo_full | `wr_free never overstates: wr_free above true room` |
| output word left out of rd_count (new read side: count less one always) | fifo_small | `rd_count never overstates: rd_count outside true count` |
| reset_sync without asynchronous assertion | sync | `reset not asserted without a clock edge` |
| sync_bits with one stage | sync | `STAGES=2 delay is not 2 clocks` |
| compensation 120 ns | time | `time_hold is time plus 128 ns at the flip: hold value` |
| TIME_NS not latched | time | `TIME_SEC read latches TIME_NS: read 56.000000000, time was 56.000000416` |
| nanoseconds wrap one value late | time | `nanoseconds wrap into seconds: nanoseconds above a second` |
| reference reset clears the time | time | `8 ns a cycle at the nominal increment: step 18446744073709550872` |
| bridge not held after a time-out | regbus | `no write reported done unless done: write to 00c reported done but not done` |
| time-out after 512 cycles | regbus | `time-out after 1,024 ref_clk cycles: stopped clock: 512` |
| near side ignores far_ready | regbus | `far domain not ready answers rb_err at once: cell initializing` |
| far side ignores far_ready | regbus | `read during initialization: err 0 after 11 cycles` |
| far side ignores the abandon level | regbus | `timed-out read done after the clock returned` |
| unmapped address without an error (now on the line that includes targets 3 and 4) | regbus | `unmapped reads zero with rb_err: address 0008` |
| CRC residue off by one bit | capture_fast | `frame 0: length 64 status 0001, expected 64 0000` |
| oversize close one byte early | capture_fast | `frame 3: length 9017 status 0100, expected 9018 0000` |
| frame lost in a FIFO reset not counted | capture_fast | `frame 1632 stamp error 2623.071 ns` |
| data word written with one word free | capture_fast | `start without end only when cut: unexpected cut of frame 1588` |
| copy follows the estimate down | capture_fast | `time copy never goes backwards ... copy 7.999009576 after 7.999009584` |
| drain of 64 cycles | capture_fast | `receive reset 64 cycles after down` |
| no stop while down | capture_fast | `no word written while port down: 79 words while down` |
| watchdog limit 60 | capture_slow | `port_down 641.1 ns after the clock stopped` |
| recovery after 512 cycles | capture_slow | `frame delivered with nothing expected` |
| RX_ER ignored | capture_slow | `frame 27: length 300 status 0000, expected 300 1000` |
| runt limit 40 | capture_slow | `frame 25: length 40 status 0000, expected 40 0010` |
| stamp before the first reload | capture_slow | `start stamp below an earlier word` |
| PORT_RESET ignored | capture_slow | `port_down 10 cycles after PORT_RESET` |
| nanosecond wrap of the estimate missed | capture_slow | `copy 7.1000000000 after 7.999999992` |
| reload delay of 9 cycles | capture_slow | `frame 0 stamp error 14.511 ns` |
| SFD in the end-word cycle dropped | capture_slow | `oversize close at 9,018 bytes: oversize close wrong` |
| stat with 3 EBR | check_ebr.py | `3 EBR, expected 2` |
| empty stat | check_ebr.py | `no cell count, not a stat report` |
| rx_clk at 150 MHz | check_ooc.py | `rx_clk: 150.00 MHz achieved` |
| rx_clk missing | check_ooc.py | `rx_clk: not in the report` |
| rx_clk constrained at 100 MHz | check_ooc.py | `170.00 MHz achieved, 100.00 MHz constrained` |

Two faults were missed by earlier versions of the capture testbench, and the testbench was changed
rather than the list. A copy that follows the estimate without the maximum was equivalent as long as
the toggle always crossed in two cycles, so the +100 ppm run now lets the synchronizer resolve a
cycle late on half the flips, and the copy itself is checked every cycle. A stamp taken before the
first reload after a port reset was never reached, because no frame came that early, so a frame is
now sent at the moment the port comes back.

## Not covered

- No metastability is simulated on the FIFO pointers or the bridge toggles, and the FIFO tests use
  fixed clock periods.
- The stamp window assumes the toggle path d of the top-level placement. It is modelled as 0.3 ns,
  and the routed figure must come from the top-level run.
- A far domain whose clock stops and restarts without a reset can still see a timed-out access if the
  clock comes back within two far cycles of the time-out. The test stops the clock for the whole
  time-out only.
- The RGMII pins, IDDRX1F and DELAYG are outside the capture port and were not simulated here.

## PPS discipline, skip count and local targets

The time base now follows the PPS input (the loop is described under PPS discipline in the
specification), the capture port keeps a 32-bit count of skipped frames instead of a field that
saturated at 63, and the register bus decodes the management and flash targets.

`pps_fast` and `pps_slow` drive `pps_in` from true time with `ref_clk` 50 ppm fast or slow and a
PPS period of 1/512 s (`PERIOD_SHIFT` = 9). A full second simulates at about 0.6 million cycles a
second here, so a run at the real period would take minutes for each second. Each run starts with
the time 40% of a period behind, then goes through a forward step, a time 6,144 ns ahead, three
missing pulses, an extra pulse half a period after an edge, a reference reset, the discipline turned
off and on, and a `TIME_INCREMENT` write. Every cycle is checked for time going back, every 4,096
cycles for a rate more than 488 ppm off nominal outside a step, and every edge for `PPS_ERROR`
against the time base at the pin, with a lock model kept from the values read.

```
10946068.7 ns: locked 4 periods after the step, increment 07ffe36d
frequency term -6743 units, ideal -6710.6, largest error locked 8 ns
slew: 437.2 to 441.9 ppm, 7 periods to 1,000 ns
missing flagged 1.4999 periods after the last edge
locked 3 periods after the first edge after the reset
PPM 50, period 1953125 ns: 51 edges, 3 steps, time 3.107430453
```

| check | +50 ppm | -50 ppm |
| --- | --- | --- |
| edges to lock after the first step | 4 | 4 |
| frequency term (ideal) | -6,743 (-6,710.6) | 6,775 (6,711.2) |
| largest error over 12 locked periods | 8 ns | 9 ns |
| slew while ahead | 437.2 to 441.9 ppm | 539.6 to 540.2 ppm |
| missing flagged | 1.4999 periods | 1.5001 periods |
| edges to lock after a reference reset | 3 | 3 |

The time base testbench checks the real figures without simulating seconds: the cycle counter is
set 20 cycles short of 187,500,000 and missing rises after exactly 20, an edge at 124,877,920 + 3
cycles is flagged early and one at 124,877,930 + 3 is used, and the time is set before an edge so
that the error is 131,172 ns (stepped) or 130,972 ns (trimmed), both read back exactly.

`capture_pps` runs the whole capture scenario while the loop slews at its limit (the first edge
finds the time 0.1 ms ahead), then sends one frame as a step of 682,786 ns lands. Its stamps lie in
-8.269 to 8.692 ns against a derived window of -9.46 to 8.86 ns. The window is wider than without
the loop by the 1 ns rounding of whole nanoseconds and 0.16 ns of rate, and the measured top of
8.692 ns is above the old window's 7.75 ns, which shows the rounding term. The frame sampled just
after the step carried a stamp 682,788.7 ns below the time base, as the specification allows for
the reload interval after a step, and every later stamp was inside the window.

A long stall now sends 150 minimum frames into a stopped FIFO. In `capture_fast`, 103 of them were
skipped in a row, and the skip fields (63 in one word, the rest in the next) add up to exactly the
frames sent less the frames delivered. The saturating field would have reported 63.

`regbus` connects local register files to `mgmt_lb_*` and `flash_lb_*`. Every mapped offset tried
answers in cycle 3 without `rb_err` and reaches the file, every unmapped offset of targets 3 and 4
answers `rb_err` in cycle 2 without an access, `PPS_CONTROL`, `PPS_STATUS` and `PPS_ERROR` are
mapped, and targets 5 to 15 answer `rb_err`. `ID` answers in cycle 2 and `TIME_SEC` in cycle 3.

### Faults planted in the new checks

All ten were caught (`plant.py --only`, then again in the full run).

| fault | testbench | first line printed |
| --- | --- | --- |
| proportional term with the wrong sign | pps_fast | `negative error slewed at the 488 ppm limit: increment 0800ffff at error -60415` |
| negative errors beyond the threshold stepped | pps_slow | `step forward by the error, above the threshold only: error -6151: status 1000 after no step` |
| trim not limited | pps_fast | `locks with the trim at the ideal value: no lock after missing pulses` |
| early edge used | pps_fast | `early pulse flagged, cleared on read and not used: status 0000, error -976551 was 9` |
| missing 16 cycles late | time | `PPS missing after 187,500,000 cycles: missing 36 cycles after 187,499,980` |
| latency 4 ns instead of 12 | time | `PPS_ERROR 131164, 131,172 expected` |
| frequency term kept through a reference reset | pps_slow | `reference reset keeps time, resets the loop: frequency term survived the reset` |
| skip remainder dropped after each word | capture_fast | `64 or more skips in a row reported exactly: 155 frames sent, 52 delivered, skip fields sum to 63` |
| every management offset mapped | regbus | `targets 3 and 4 unmapped: rb_err, no access: 3020: err 0, data 65e15797, cycles 3 and 3` |
| PPS registers unmapped | regbus | `PPS registers mapped in target 0: PPS_CONTROL 00000000, err 1` |

A guard against integrating while the trim was at its limit was planted and then removed from the
design, because the trim cannot reach its limit while the loop is locked, and the loop integrates
only then.

### Problems met

- The first loop put the error compares and the limit compares behind the adders in one cycle and
  reached 127.9 MHz out of context. The compares were moved into registers a state ahead (see the
  out-of-context record of the time base).
- The 32-bit skip count first decided "63 or more" after its adder and cost the receive side
  16 MHz (149.7 MHz on seed 1). The flag is now worked out from the present count and this cycle's
  change, and `make capture-ooc` reaches 177.5 MHz on `rx_clk` and 121.2 MHz on `cell_clk`.
- Verilator 5.046 split the long initial block of `tb_capture_port` across functions and lost a
  fork's join variable (`'__Vfork_39__sync' was not declared in this scope`). The capture runs now
  pass `--output-split-cfuncs 1000000`.
- With the new crossing buffer behind the capture port, frames sent 200 cell cycles after the pops
  resumed were still skipped. The long stall waits 2,000 cell cycles before its closing frames.

### Not covered

- No PPS run uses the real second end to end. The scaled runs keep the loop's behaviour a period,
  but their lock window is not scaled, so they lock sooner than a real loop (4 edges against about
  11 derived for a step at 50 ppm).
- The PPS source has no jitter, and the first synchronizer flop never resolves late in the PPS runs.
- Slewing the worst case of 0.5 s (about 1,140 s) was not run.
- Stamps across ports just after a step can be out of order for up to 272 ns. Only one port is
  simulated, so that is derived, not shown.
