# RXC edges a capture port needs after a frame's last byte and after its SFD

*Interface*, Lost clock, gave no figure for how long RXC must keep running after a frame for the
frame to count as complete. The figure we expected was 7 cycles, with a drop for 1 to 6. We measured
it with a new unit testbench, `tb/unit/capture/tb_capture_tail.sv`, and found 6. The RTL was not
changed. The document now gives 6, and the testbench asserts it.

The testbench drives the RGMII pins of `rgmii_rx_io` (the DELAYF and IDDRX1F models of `sim/ecp5`,
delay tap 0) feeding `capture_port` and the real `time_base`. `rgmii_driver.sv` was not reused,
because it drives the IDDRX1F outputs and the count had to be defined at the pins. Each RXC period
puts the low nibble and RX_DV 2 ns before the rising edge and the high nibble 2 ns before the falling
edge. For each N from 1 to 10 the testbench resets the board and cell domains with RXC running,
waits 300 cycles for the first time reload, sends 7 preamble bytes, the SFD and a good 64-byte frame,
gives exactly N more RXC cycles with RX_DV low, and holds RXC low. N counts the rising edges after
the falling edge that carries the high nibble of the last FCS byte, so the first of them samples
RX_DV low. The cell side pops every word and waits for the port to go down and for the crossing FIFO's
unit reset. A frame counts as good when its end word leaves with status 0, length 64 and the sent
bytes, and as cut when the unit reset comes after its start word with no end word.

## Why 6

Counting from the last byte's rising edge L at the pins:

| edge | what it does |
| --- | --- |
| L + 1 | IDDRX1F presents the last byte on `rxd_rise`/`rxd_fall`, and samples RX_DV low |
| L + 2 | `in_byte` takes the last byte |
| L + 3 | the last data word is requested (`write_en`), and `in_dv` is low |
| L + 4 | the crossing FIFO takes the last data word, and the frame moves to `S_END` |
| L + 5 | the end word is requested, with the FCS result of the last byte |
| L + 6 | the crossing FIFO takes the end word and moves its write pointer |

Once the write pointer has moved, the word crosses on `cell_clk` alone, so no further RXC edge is
needed. A frame of 65 bytes ends with a partial data word requested at L + 4 together with the move
to `S_END`, which gives the same count. The expected 7 is what one gets by also counting edge L.

## Results

`make capture-test-capture_tail` on the tree of commit b97ad87 (Verilator 5.046, 25 s):

```
tail  1: cut   7 data words, no end word, down at 422.3 ns, unit reset at 7534.0 ns
tail  5: cut   8 data words, no end word, down at 434.7 ns, unit reset at 7546.4 ns
tail  6: good  8 data words, end word (status 0, length 64) at 82.2 ns, down at 426.7 ns, unit reset at 7538.4 ns
frame kept from 6 RXC cycles after its last byte, expected 6
31 passed, 0 failed
```

Times are from the last rising RXC edge.

| N | outcome at the crossing FIFO output | data words | end word out |
| --- | --- | --- | --- |
| 1 | cut | 7 | none |
| 2 | cut | 7 | none |
| 3 | cut | 7 | none |
| 4 | cut | 8 | none |
| 5 | cut | 8 | none |
| 6 | good | 8 | 82.2 ns |
| 7 | good | 8 | 74.2 ns |
| 8 | good | 8 | 66.2 ns |
| 9 | good | 8 | 58.2 ns |
| 10 | good | 8 | 50.2 ns |

| | fewest RXC cycles that keep the frame | cut for |
| --- | --- | --- |
| before (expected, not measured) | 7 | 1 to 6 |
| after (measured) | 6 | 1 to 5 |

The same boundary came out of further runs outside CI on the same tree: `-GFRAME_LENGTH=65`,
`-GFRAME_LENGTH=1518`, `-GSEED=2`, and the same testbench under Icarus (`iverilog -g2012`, 31 passed,
0 failed, every line as under Verilator).

## Planted faults

Each of these was built by hand from the same sources and run once. All three failed.

| plant | result |
| --- | --- |
| `-GEXPECTED_TAIL=7`, the expected figure | `ERROR ... tail 6: good, expected cut`, `boundary 6, expected 7`, 29 passed, 2 failed |
| `-GEXPECTED_TAIL=5` | `ERROR ... tail 5: cut, expected good`, `boundary 6, expected 5`, 29 passed, 2 failed |
| one more register on the four outputs of `rgmii_rx_io` (a copy of the file) | `ERROR ... tail 6: cut, expected good`, `boundary 7, expected 6`, 29 passed, 2 failed |

The first run of the testbench, with 7 as its expected boundary, also failed through
`make capture-test-capture_tail`, where make reported `Error 1` for the test recipe. No row was
added to `tb/unit/capture/plants.txt`, because `plant.py` copies `rtl` and `tb/unit/capture` but not
`sim/ecp5`, so a planted copy of this test would fail to build rather than fail its checks.

## After the SFD

*Interface*, Lost clock, did not say how long RXC must run after the SFD for a frame to be seen at
all. A figure of one rising edge after the falling edge that carries the SFD's high nibble had been
put forward for it. We measured 4.

`tb_capture_tail` has a second sweep: for each k from 0 to 8 it sends the preamble, the SFD and k
frame bytes, then holds RXC low, so k counts the rising edges after the SFD's falling edge. It
asserts that no word of the frame leaves the crossing FIFO for k below `EXPECTED_SFD` (4) and that
the frame is cut (start word out, no end word) from it on. The pipeline is the one of the table
above: the IDDRX1F presents the SFD on edge 1, `in_byte` takes it on edge 2, the start word is
requested on edge 3 and the crossing FIFO takes it on edge 4.

`make capture-test-capture_tail` on the tree of commit 02673d5 (Verilator 5.046, 20 s):

```
sfd  0: no frame 0 data words, no end word, down at 441.2 ns, unit reset at 7586.2 ns
sfd  3: no frame 0 data words, no end word, down at 483.9 ns, unit reset at 7628.9 ns
sfd  4: cut      0 data words, no end word, down at 487.0 ns, unit reset at 7632.0 ns
sfd  8: cut      0 data words, no end word, down at 410.6 ns, unit reset at 7555.6 ns
start word passed from 4 RXC rising edges after the SFD, expected 4
58 passed, 0 failed
```

k from 0 to 3 gives no frame and k from 4 to 8 a cut frame. The tail sweep in the same run gives the
same boundary of 6 as before, with end words 49.2 to 81.2 ns after the last edge.

At the top level the case `lost_clock_sfd` stops ports 0 to 5 after 0 to 5 rising edges and judges
the final counters without the model: `DROP_LOST_CLOCK` is 0 on ports 0 to 3 and 1 on ports 4 and 5,
and `LOST_CLOCK_EVENTS` is 1 on every stopped port. A long frame cut on port 7 holds a short frame
of port 6, so the case also has a stop judged at the far end. `make tb-top CASE=lost_clock_sfd` on
02673d5: 414 passed, 0 failed, 30 s. The harness no longer gives the reference model a frame whose
clock stopped before its fourth byte; before, the model predicted `DROP_LOST_CLOCK` for such a frame
and a run of the same stops (ports 0 to 7 after 0 to 7 edges, outside the tree) failed with 8
accounting mismatches on ports 0 to 3, the design counting nothing there. No earlier case stops a
clock that close to an SFD: the ten cases with stops give the same result lines after the change and
none logs a frame not seen.

Every stop above, in the unit sweep and at the top level, lasts past the receive reset, which
*Units*, Lost clock, puts 640 `cell_clk` cycles after the port is marked down (about 7.6 us after
the stop). The figure of 4 holds only for such stops, and *Interface*, Lost clock, said it without
that condition. From the first edge after the SFD on, the SFD is past the input register. Read from
`capture_port.v` and `ingress_writer.v`: if RXC runs again before the receive reset, the pipeline
goes on, the start word reaches the crossing FIFO, and the ingress writer takes it while
`port_down` is high, skips the frame and counts it as `DROP_LOST_CLOCK` (`seen_down_start`). A
stop of 1 to 3 edges that ends that soon was simulated outside this project's tests at the pins of
a capture port, on four port phases: dropped (`DROP_LOST_CLOCK`) with RXC back after 3 us and up to 7.3 us, not seen from
7.6 us; with no edge the frame is not seen either way. The frame is counted once or not at all in
both cases. *Interface*, Lost clock, and its capture-port row now give both outcomes; with no edge
after the SFD the frame is never seen. The top-level harness still hands the model no frame cut
before its fourth edge, which is right for every case here, all of them restarting a clock 20 us or
more after the stop.

Bad inputs, each run once and each failed:

| input | result |
| --- | --- |
| `-GEXPECTED_SFD=1` on `tb_capture_tail` | `ERROR ... sfd 1: no frame, expected cut` and the same for 2 and 3, 55 passed, 3 failed |
| `lost_clock_sfd` with `expect counter 0-3 DROP_LOST_CLOCK 1` (a copy outside the tree) | `FAIL final DROP_LOST_CLOCK as the case expects (port 0: 0, expected 1)` and ports 1 to 3, 410 passed, 4 failed |
| harness built with 1 in place of 4 as the edges a frame needs (a copy outside the tree) | `FAIL drop accounting port 1 ... DROP_LOST_CLOCK 0, predicted 1` and ports 2 and 3, 411 passed, 6 failed |

## Not checked

- The IDDRX1F model presents both nibbles one rising edge after the low nibble. Both counts assume
  the device does the same, and no hardware was run.
- Only the counts at 125 MHz and tap 0 were run in the unit sweep; the top-level case has the
  harness's own phases and taps at their factory setting.
- Only RXC at 125 MHz with tap 0 was run. The DELAYF tap moves the sampling point inside the bit and
  not the edge count, but other taps were not run.
- The ingress writer was not part of this testbench. The statement that a cut frame is counted as
  `DROP_LOST_CLOCK`, and that a complete frame is also dropped so if the port goes down before the
  writer queues it, is read from `ingress_writer.v` and *Specification*, What the protocol models
  settled. Here the end word left the FIFO 50 to 82 ns after the last edge and the port went down
  406 to 530 ns after it, so an idle writer has the frame well before then. A writer that has not
  queued the frame by the time the port goes down would drop it although it is complete.
- Back-to-back frames, where the next SFD arrives during the tail, were not run.
- No test of this project stops RXC 1 to 3 edges after an SFD and restarts it before the receive
  reset; the `DROP_LOST_CLOCK` outcome of that stop is read from the RTL and from the measurement
  described above, and the top-level harness could not predict it (it treats such a frame as not
  seen).

Tree: commit b97ad87 plus the document change. Command: `make capture-test-capture_tail`, or
`make -j2 capture-test` for every unit testbench (all passed, 3 min 13 s). The plants were run with the Verilator command of
`mk/capture.mk` and the options above, in `build/tail-plants`.
