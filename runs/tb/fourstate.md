# Four-state run of the top level in Icarus

`make tb-fourstate` runs `massicot_top` in Icarus Verilog with four-state values from a small
testbench (tb/fourstate/tb_fourstate.v). It checks that no pin is unknown from the release of each
reset to the end of a 66 us window, in which the design carries traffic on every interface: good
frames on four capture ports, UDP commands on the management port, an MDIO read and a flash read.
After the capture frames it freezes the histograms and reads their registers and some frozen bins,
which must equal the bins that the frames sent give under the layouts of the *Specification*,
Histograms. It builds all of rtl/*/*.v with the primitive models of sim/ecp5 and the flash model of
sim/flash. The run stays in CI, because it takes 74 to 82 s against 52 s for the earlier idle run of
40 us.

## Set-up

We compile with `-D SYNTHESIS`, the configuration that is built. Without it the top level holds
`regbus_stub`, whose request registers are written through VPI by the Verilator harness and have
no driver in Icarus, and an owner bit that gets its value from an `initial`. With `SYNTHESIS` the
stand-in drops out and the management port is the only register-bus master, as on the board.
`regbus_stub` is still compiled but not elaborated (`-s tb_fourstate`). The testbench forces and
deposits nothing in the design. It writes 16 bytes into the flash model's array before reset.

The testbench drives the following:

- `ref_clk` at exactly 125 MHz.
- The eight receive clocks and the management receive clock at 125 MHz, offset by +100, -100, +50,
  -50, +25, -25, +75, -75 and +30 ppm, each with its own start phase. Each edge is placed from its
  absolute time, so the offset holds to 1 ps.
- The board reset asserted as an edge at 1 ns and released at 2 us. A level set at time zero can
  come before the asynchronous reset processes are waiting, and in an earlier version it hid a
  fault (see below).
- `qspi_flash` on `qspi_cs_n`, `qspi_dq` and the USRMCLK net. Pull-ups are placed on MDIO, WP#
  and HOLD#.
- RGMII receive data idle (low) until traffic starts. Data and control change 2 ns before each
  clock edge, the low nibble and RX_DV for the rising edge, the high nibble and RX_DV xor RX_ER for
  the falling edge.
- Three good frames on each of ports 0, 2, 5 and 7, of 64, 93 + 11n and 160 + 13n bytes on port n,
  each with seven preamble bytes, the SFD, the Ethernet FCS and a 12-byte gap.
- Eleven or more UDP commands from a host at 192.168.1.100, port 49152, to the board's settings
  after reset, each in an Ethernet II, IPv4 and UDP frame with a correct header checksum, a UDP
  checksum of zero and the FCS. The next command is sent when the reply has arrived or 10 us have
  passed. The histogram commands start 1 us after the last capture frame.
- An MDIO PHY that answers a read of any PHY and register with 16'hA31C, driving the turnaround
  zero and each data bit 10 ns after its own rising MDC edge.
- 100 credit toggles of 60 ns from 3 us into the window, one PPS pulse in mid-window and eight
  more credit toggles in the last quarter.

| command | address | data | reply result and data |
| --- | --- | --- | --- |
| `READ` 1 word | `ID` 16'h0000 | | 1, 32'h4D43_0001 |
| `WRITE` 1 word | `SCRATCH` 16'h0004 | 32'hA5C3_0F5A | 1 |
| `READ` 1 word | `SCRATCH` 16'h0004 | | 1, 32'hA5C3_0F5A |
| `WRITE` 1 word | `MDIO_COMMAND` 16'h3014 | read of PHY 3, register 2 | 1 |
| `FLASH_READ` 4 words | flash byte 24'h12_3450 | | 4, the 16 bytes placed in the model |
| `WRITE` 1 word | `COUNTER_CONTROL` 16'h1024 | 32'h0000_0001 (freeze) | 1 |
| `READ` 1 word, repeated 0.5 us after each reply with [8] set | `COUNTER_CONTROL` 16'h1024 | | 1, 32'h0000_0000 |
| `READ` 4 words | `HIST_FLAGS` 16'h5004 to `HIST_LAYOUT` 16'h5010 | | 4, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h4849_0001 |
| `HIST_READ` 12 bins | histogram 0 (port 0 length), bin 0 on | | 12, bins 0, 4 and 11 one each, the rest zero |
| `HIST_READ` 5 bins | histogram 5 (port 2 inter-arrival), bin 7 on | | 5, bin 9 one, the rest zero |
| `READ` 1 word, after the MDIO frame | `MDIO_STATUS` 16'h3018 | | 1, 32'h0000_A31C |

Every reply has status 0. A reply to the `COUNTER_CONTROL` poll that reads 32'h0000_0100 ([8] set)
and equals the built reply up to that byte counts as busy, and the read is repeated, eight times at
most. Any other reply ends the wait and fails the check.

The expected bins are worked out in the testbench from the frames it sends. The length bins follow
the length table of the specification, for 64, 93 and 160 bytes on port 0. The driver starts a
frame L + 21 receive cycles (8 ns) after the start of one of L bytes, so port 2 has intervals of
680 ns (bin 3) and 1,088 ns (bin 9). Each stamp may be off by the stamp bound of 16 ns, so an
interval within 32 ns of a bin edge can fall in either bin. The 680 ns interval is such a case
(bin 4 starts at 704 ns), so the read leaves bins 3 and 4 out. The testbench marks every bin that
such an interval can reach and fails a read that includes one.

## Window and settling time

Both PLL models lock after 64 stable `ref_clk` cycles (0.524 us), well inside the reset. Each
internal reset leaves its `reset_sync` two cycles of its own clock after the board reset. Up to one
more cycle can pass before the first flop sees the release. The slowest clock is `cell_clk`, so
3 x 11.1 ns gives 33 ns, which we round up to 40 ns. Every internal reset must be low from 40 ns
after the later of release and lock. The link leaves reset through its start-up sequence, so
`link_rst` is judged from 160 ns. We use no fixed settling time for the pins. Each pin is judged
from the release of its own domain's reset: `ref_rst` for the management, PHY and flash pins and
`link_rst` for the link pins. That way a pipeline flop without reset cannot flush its unknown out
before sampling begins.

Capture frames start 26 us into the window, after the free-list initialization (2,048 `cell_clk`
cycles, 22.8 us). The MDIO read frame is 64 MDC cycles of 512 ns (32.8 us), and it runs beside the
histogram commands. The window of 66 us holds them and the last reply, with 3.8 us to spare.

| event | time |
| --- | --- |
| both PLLs locked | 0.524 us |
| board reset released, window opens | 2.000 us |
| `ref_rst`, `cell_rst` and `link_rst` released | 2.012, 2.013 and 2.121 us |
| first credit toggle, first command | 5.0 us |
| replies to the first five commands | 6.878, 8.774, 10.654, 12.650 and 17.834 us |
| capture frames start | 28.0 us |
| reply to the freeze | 35.429 us |
| `COUNTER_CONTROL` [8] read clear, fifth read | 47.329 us |
| replies to the histogram register and bin reads | 50.013, 57.093 and 61.172 us |
| reply to `READ MDIO_STATUS` | 64.152 us |
| window closes, run ends | 68.000 us |

The histogram sweep after the freeze keeps [8] set for about 12 us, within the 4,096 `cell_clk`
cycles (45.5 us) that *Units*, Cell registers allows. A `HIST_READ` takes about 0.43 us a bin,
because every bin is two accesses across the target 5 bridge. The window grew from 60 to 66 us for
these commands, and we read 17 bins rather than whole histograms to keep the run short.

## Outputs checked

A pin passes if it is 0 or 1 at every sample. An inout passes if its drive enable is 0 or 1 and
the pin is 0 or 1 whenever it is driven. Every check also needs at least 99% of the samples that a
full window gives, so a check that never runs fails. The traffic falls inside the window, so every
sample below includes the traffic.

| output | sampled on | samples |
| --- | --- | --- |
| `phy_rst_n`, `phy_mdc` | `ref_clk` rising | 8,248 |
| `phy_mdio` with `mdio_drive` | `ref_clk` rising | 8,248 |
| `mgmt_txc`, `mgmt_tx_ctl`, `mgmt_txd[3:0]` | both `ref_clk` edges (ODDRX1F) | 16,496 |
| `link_clk`, `link_frame[1:0]`, `link_data[15:0]` | both `link_eclk` edges (ODDRX2F) | 39,527 |
| `qspi_cs_n`, flash clock (USRMCLK net) | `ref_clk` rising | 8,248 |
| `qspi_dq[3:0]` with `flash_dq_drive` | `ref_clk` rising | 8,248 |
| `programn_out`, known and high | `ref_clk` rising | 8,248 |

The traffic has its own checks.

| check | how | least |
| --- | --- | --- |
| reply to each command of the table | frame on the transmit pins compared byte for byte, preamble and FCS included, with the reply built in the testbench (IPv4 identification counted from 0, TTL 64, UDP checksum 0, padding to 60 bytes), so an unknown reply byte fails | 1 each, the poll's last reply only |
| `HIST_READ` bins predictable | no bin read can take an interval near its edge | 1 each |
| reply nibbles known | every nibble of every reply known, polls included, taken 1 ns after each TXC edge, and TX_CTL equal on both edges | 864, below the 889 bytes of the shortest exchange (one poll) |
| MDIO frame | exactly one read frame for PHY 3, register 2 seen on MDC and MDIO | 1 |
| records on the link | one record a frame sent, per port, and none from the idle ports | 8 ports |
| record content | frame length, record length, every frame byte and zero padding against the frame sent, and a known stamp | 12 |
| link words | both frame pairs keep word alignment, the clock pair reads 1010 in every word, and the banks agree | 8,796 |

The link is decoded as the far end does it. Each bank is sampled 0.7 ns after every edge of
`link_clk`, cut into words on its own frame pair and joined with the other bank word by word.

Other checks cover the following:

- Both PLL locks stay high.
- `ref_rst`, `cell_rst`, `link_rst`, `mgmt_rx_rst` and the eight `rx_rst` (inside each capture
  port) are all asserted at the end of the board reset and low throughout the window.
- `cell_ready` and `link_ready` are high at the end of the window.
- The link's credit has moved after the last toggles.

## Results

On the tree of the commit that added the histogram commands (rtl/ as at 2d7cf89):

```
make tb-fourstate                          # 48 passed, 0 failed, vvp exit 0, run time 82 s
FOURSTATE_JOBS=3 make tb-fourstate-plants  # plants caught: 15 of 15, 460 s
```

```
capture frames sent 12, records 12 (3 0 3 0 0 3 0 3), link words 9876, restart words 64
management replies 15, MDIO read frames 1, other frames 0
```

The same tree with the testbench before this change ran `43 passed, 0 failed` in 68 s. The load
was 20 to 21 (other jobs) during both runs, so the window of 66 us costs about 14 s here. The
replies up to `FLASH_READ` keep their content, and the fourth and fifth come 0.1 and 0.2 us later
than on 0b01458 below, as on the earlier testbench on this tree.

Earlier, on the tree of commit 0b01458, which merges the run-time receive delays on DELAYF, the identity
registers and the timing fixes of the management port, flash decode, link and cell core into this
testbench:

```
make tb-fourstate                          # 43 passed, 0 failed, vvp exit 0, run time 83 s
FOURSTATE_JOBS=4 make tb-fourstate-plants  # plants caught: 13 of 13, 348 s
```

```
capture frames sent 12, records 12 (3 0 3 0 0 3 0 3), link words 8976, restart words 64
management replies 6, MDIO read frames 1, other frames 0
```

| run | simulated | wall time | result |
| --- | --- | --- | --- |
| `make tb-fourstate`, idle only (earlier testbench) | 42.0 us | 52 s | 32 passed, 0 failed |
| `make tb-fourstate` with traffic, tree of e7de488 (rtl/ as at 8e2f5f3) | 62.0 us | 66 and 71 s | 43 passed, 0 failed |
| `make tb-fourstate` with traffic, tree of 6d37509 | 62.0 us | 76 s, 1.5 s compile | 43 passed, 0 failed |
| `make tb-fourstate-plants`, four at a time, 6d37509 | 13 x 62 to 122 us | 294 s | 13 of 13 caught |
| `make tb-fourstate` with traffic, tree of 0b01458 | 62.0 us | 83 s | 43 passed, 0 failed |
| `make tb-fourstate-plants`, four at a time, 0b01458 | 13 x 62 to 122 us | 348 s | 13 of 13 caught |
| `make tb-fourstate` before the histogram commands, rtl/ as at 2d7cf89 | 62.0 us | 68 s | 43 passed, 0 failed |
| `make tb-fourstate` with the histogram commands, rtl/ as at 2d7cf89 | 68.0 us | 82 and 74 s | 48 passed, 0 failed |
| `make tb-fourstate-plants`, three at a time, same tree | 15 x 68 to 134 us | 460 s | 15 of 15 caught |

The three trees give the same record counts and sample counts. On 0b01458 the `FLASH_READ` reply
comes 0.1 us later (17.630 us), after the merged timing fixes. The machine load was 15 to 23 (other
jobs) throughout. Icarus is 13.0. No pin was unknown under traffic, so no RTL fix is proposed.

## Planted faults

`tb/fourstate/plant.sh` copies one file into build/fourstate/plant/, edits it with the sed line
from tb/fourstate/plants.txt, and builds and runs the copy. A plant counts as caught only if the
run ends normally with failed checks. A sed edit that changes nothing counts as an error.
`FOURSTATE_TB` names another testbench, which we used to run the new plants against the idle
testbench of commit 8e2f5f3.

The failing lines in the first table are from 0b01458, before the histogram commands. With them
every one of those plants is caught again on the tree of 2d7cf89, with the same failing checks and
the sample counts of the longer window. Three plants now also fail histogram checks. The unreset
stamp copy leaves the interval read unequal (stamp_copy). A missing identification reset fails
every new reply, and the poll ends at its first reply (reply_identification). With the flash reply
missing, the freeze and later commands wait their full 10 us, so the freeze, the poll and the
register read fail and the two bin reads and `READ MDIO_STATUS` are never sent (flash_step_valid,
`reply nibbles known: 292 samples, 864 or more expected`).

The first nine plants are those of the idle run, and all
are caught again. Traffic changes some of their failing lines. `mdio_drive` now misses 1,204 of
7,498 samples instead of all of them, because the MDIO frame loads the drive enable. `cs_open` also
leaves the flash reply with unknown nibbles (`reply to FLASH_READ`, `mgmt_txd[3:0] known: 40 of
14996 samples missed`), and the link plants also stop every record. The last four leave a register
on a traffic path without its reset, and the idle testbench missed every one of them (`32 passed, 0
failed` each).

| plant | copy of | register left unreset | idle testbench | traffic testbench, failing lines |
| --- | --- | --- | --- | --- |
| record_sequence | reassembly.v | record sequence number | missed | `link_data[15:0] known: 12 of 35927 samples missed, first at 29.037 us` |
| reply_identification | mgmt_net.v | IPv4 identification of replies | missed | `mgmt_txd[3:0] known: 96 of 14996 samples missed, first at 6.480 us`, the six replies, `reply nibbles known` |
| stamp_copy | capture_port.v | time copy that stamps the SFD | missed | `link_data[15:0] known: 12 of 35927 samples missed, first at 29.072 us`, `one record on the link for every frame sent: 3 of 8 samples missed`, `records equal to the frames sent: 3 samples, 12 or more expected` |
| flash_step_valid | flash_ctrl.v | step request to the flash SPI stage | missed | `reply to FLASH_READ: 1 of 1 samples missed, first at 23.130 us`, `reply to READ MDIO_STATUS`, `reply nibbles known: 292 samples, 432 or more expected` |

Two plants aim at the histogram reads, and the earlier testbench has no check that could see
them. Both are caught.

| plant | copy of | fault | failing lines |
| --- | --- | --- | --- |
| hist_read_unknown | hist_unit.v | bit 0 of every register and bin word read from the unit is unknown | `mgmt_txd[3:0] known: 58 of 16496 samples missed, first at 49.872 us`, `reply nibbles known: 46 of 1205 samples missed`, `reply to READ HIST_FLAGS to HIST_LAYOUT`, both `HIST_READ` replies |
| length_bin_shift | ingress_writer.v | every length bin one higher | `reply to HIST_READ port 0 length bins 0 to 11: 1 of 2 samples missed, first at 57.093 us` |

Under hist_read_unknown, `HIST_LAYOUT` still reads 32'h4849_0001, because its bit 0 is one and
one or unknown is one. `HIST_FLAGS` and the bins show the unknown.

Before flash_step_valid was caught cleanly, the commands ran inside the same `fork` as the window,
so a missing reply held the window open and the run stopped at 122 us without its check lines.
The commands now run beside the window, and a command without a reply leaves its check with no
sample.

Not every unreset register can be seen. On the tree of e7de488 we tried 24 more registers on the
same paths, and each ran `43 passed, 0 failed`, because the design loads them before their first
use:

- in the capture port the skip total, end status, estimate, estimate margin and time-valid flag;
- in the ingress writer the word count;
- in the flash controller and its SPI stage the output shift register, output data, step kind,
  receive byte, address byte, byte index, remaining count, fetch index and last operation;
- in the management transmitter the frame length, data flag and CRC;
- in the command engine the stored-reply flag, step enables, result, reply pointer and word index;
- in the network layer the reply job's identification.

Under Icarus these faults are equivalent for this stimulus, so they are not in plants.txt. The
MDIO master's registers are loaded at the start of a frame, and its read data is shifted through
all 16 bits, so no MDIO plant was found.

## Changes to the testbench on the way

The first versions missed real faults. We kept the two flushing plants to guard against this.
These runs were on the tree of 794f866, where the link still had a left and a right output stage
and the plant removed the reset of `left_frame_out`.

| testbench version | frame_out_flush | out_word_flush |
| --- | --- | --- |
| fixed 40 ns settle for every pin, reset as a level from time zero | missed, 32 passed | missed, 32 passed |
| each pin from its own domain's reset release, reset still a level | caught | missed, 32 passed |
| as above, reset asserted as an edge at 1 ns | caught | caught |

With the reset as a level at time zero, the reset synchronizers stayed unknown until the first
clock edge. `lvds_link` then took its `else` branch on an unknown `rst`, and `out_word` was loaded
with the idle word before the reset ever arrived.

`note` was also first written as a static task. When edges on several clocks coincided, calls
overwrote each other's arguments: `phy_rst_n` showed 3 samples and `rx_rst[7]` twice its share,
and the run still passed because one sample was enough. The task is now automatic, and every check
needs a minimum sample count. The link_held plant shows that rule failing.


## Not checked

- Only good frames reach the capture ports, four ports of eight, three frames each. No frame with
  a bad FCS, RX_ER, a runt, an oversize frame or a lost clock is sent, and no port is backed up.
- Only the commands above are sent. ARP, ICMP echo, retries, rejected commands, writes of the
  settings, `PHY_CONTROL`, and the flash commands that write, check or reboot are not run. An MDIO
  write is not run.
- Two of the 16 histograms are read, 17 bins in all, once after one freeze. The 680 ns intervals
  (bins 3 and 4) are left out, as described above. The live bins, a histogram load or clear, a
  saturated bin, a second freeze, a whole-histogram read of 64 bins, `HIST_SELECT` and a read while
  [8] is set are not run. The port counters that the same freeze copies are not read.
- A busy reply of the `COUNTER_CONTROL` poll is compared up to its data word only, and its nibbles
  are checked for unknowns with every other reply.
- The records are checked for content and count against the frames sent, not for order across
  ports or for their stamps' values, which the Verilator cases judge.
- Icarus is X-optimistic. An `if` or `case` on an unknown condition takes the `else` or default
  branch, so an unknown control can still produce a known output, as shown above. The 24 masked
  plants above are of this kind or are loaded before use.
- The power-up values that RTL gives through `initial` blocks (capture_port input and watchdog
  registers, time_base, mgmt_rx, the link's counters) and the power-up states of the primitive
  models are taken as given. This run does not show that the synthesized flops start at those
  values.
- Single-domain resets, a second board reset, loss of PLL lock and a stopped receive clock are
  not applied. The PPS discipline sees a single edge.
- Pins are sampled at clock edges, so a glitch between edges is not seen. Internal unknowns that
  do not reach a pin are not looked for.
- `cell_ready` and `link_ready` are checked only at the end of the window.
- The testbench reads internal nets by hierarchical name (`dut.capture[n].u_port.rx_rst`,
  `dut.mdio_drive`, `dut.flash_dq_drive`, `dut.u_link.credit`, `dut.u_flash_clock.mclk`) and
  writes the flash model's array. A rename breaks the build, which fails the target.

## After the link start-up sequence and the second frame pair

The link now leaves reset through its start-up sequence on `ref_clk`, so `link_rst` ends 121 ns
after the board reset instead of within 40 ns, and the first run on the tree of commit aafe998
failed `link_rst released: 10 of 4995 samples missed, first at 2.044 us`. The testbench now judges
`link_rst` from 160 ns after the release, worked out from the start-up table of the clock and reset
plan (123 ns), and `link_frame` is two bits wide. `make tb-fourstate` then passed, 32 passed, 0
failed, with `link_rst released at 2.121 us`. `make tb-fourstate-plants` on the same tree caught 9 of 9 planted faults again.
