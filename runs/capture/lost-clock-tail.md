# RXC cycles a capture port needs after a frame's last byte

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

## Not checked

- The IDDRX1F model presents both nibbles one rising edge after the low nibble. The count assumes
  the device does the same, and no hardware was run.
- Only RXC at 125 MHz with tap 0 was run. The DELAYF tap moves the sampling point inside the bit and
  not the edge count, but other taps were not run.
- The ingress writer was not part of this testbench. The statement that a cut frame is counted as
  `DROP_LOST_CLOCK`, and that a complete frame is also dropped so if the port goes down before the
  writer queues it, is read from `ingress_writer.v` and *Specification*, What the protocol models
  settled. Here the end word left the FIFO 50 to 82 ns after the last edge and the port went down
  406 to 530 ns after it, so an idle writer has the frame well before then. A writer that has not
  queued the frame by the time the port goes down would drop it although it is complete.
- Back-to-back frames, where the next SFD arrives during the tail, were not run.

Tree: commit b97ad87 plus the document change. Command: `make capture-test-capture_tail`, or
`make -j2 capture-test` for every unit testbench (all passed, 3 min 13 s). The plants were run with the Verilator command of
`mk/capture.mk` and the options above, in `build/tail-plants`.
