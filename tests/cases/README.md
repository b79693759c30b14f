# Top-level test cases

Each `.case` file describes one run of the top-level testbench (tb/top): the traffic on the eight
capture ports, the clocks they arrive on, the far end of the link, and the events injected at set
times. The harness reads the file, drives the RGMII pins, decodes the link at its far end and checks
the records against the reference model. A run is started with `make tb-top CASE=<name>`, where the
name is the file name without `.case`, and `make tb-short` runs the CI case.

The format is one directive a line. A `#` starts a comment. Times carry a unit (`ps`, `ns`, `us`,
`ms`) and port lists are written as `3`, `1-7`, `0,2,5` or `all`. An unknown directive or a malformed
line stops the run with the file name and line number.

## Directives

| directive | meaning |
| --- | --- |
| `title TEXT` | one line printed with the result |
| `seed N` | seed of every random choice in the case |
| `duration T` | no frame starts after T |
| `settle T` | longest wait after `duration` for the output to drain (300 us by default) |
| `ppm PORTS V` | frequency offset of the receive clocks, +100 is fast |
| `phase PORTS T` | delay of the first receive clock edge |
| `skew PORTS T` | RXD and RX_CTL of the ports reach the pins T after the centre between clock edges, from 0 to below 2 ns |
| `restart_quiet T` | idle time on a port after its clock restarts (20 us by default) |
| `ref_ppm V` | frequency offset of the board reference `ref_clk`, at most 200 |
| `time_start S N` | the time base starts at S seconds and N nanoseconds instead of zero, written into its registers before the board reset ends |
| `mgmt_ppm V`, `mgmt_phase T` | frequency offset and first-edge delay of the management receive clock |
| `pps [second T] [offset T] [width T] [from T] [until T]` | drives `pps_in` from true time: a pulse of the width (100 us) at every second (1 s) shifted by the offset, between the two times; several lines give several segments |
| `traffic PORTS LENGTHS [gap B] [load P] [from T] [until T]` | frames back to back, the gap in bytes (12 by default) or derived from a load in percent of line rate |
| `errors PORTS KIND PERCENT [from T] [until T]` | share of the frames of `traffic` that are turned bad |
| `frame PORTS at T [length N] [kind K] [stop_clock_at B] [preamble_error B] [name X]` | one frame on each port listed, started at the first idle byte at or after T |
| `at T ACTION ARGS` | an event, see below |
| `credit UNITS [drain G] [hold T] [grant N]` | far-end buffer in 64-byte units (512), drain rate in Gb/s (12), level hold of the credit pair (30 ns), and a `CREDIT_GRANT` write after start-up |
| `stamp_offset T` | the constant by which a stamp follows the time base at the SFD's first edge at the pins (20 ns, the design's); every stamp is judged within the specification's +/-16 ns of it |
| `bound NAME T` | overrides a bound: `stamp` (48 ns, the window that matches a record to its frame), `latency` (100 us), `detect` (1 us), `release` (5 us), `cells_back` (5 us), `quiet` (20 us); `off` leaves one of the three lost-clock bounds unjudged |
| `expect no_drops` | no frame may be counted in `DROP_NO_CELL`, `DROP_NO_DESCRIPTOR`, `DROP_LOST_CLOCK` or `DROP_OVERFLOW` |
| `expect back_to_back N` | at least N consecutive records leave with no idle word between them |
| `expect carry N` | on at least N ports the final `FRAMES_QUEUED` and `BYTES_QUEUED` read 2^32 or more |
| `expect snapshot_edges N` | at least N counter snapshots have an event in their write cycle, and at least N in the cycle after it |
| `expect counter PORTS NAME N` | the final count of the port counter NAME (`FRAMES_QUEUED` to `DROP_FLUSH`, as in the register table) is N on every port listed, judged without the model |

Where two `traffic` lines cover a port at the same time, the later line applies. Lengths are a single
length (`64`), a uniform range (`64..1518`) or a weighted list (`64..127:6,1518:3,9000:1`). All
lengths include the FCS. Frame kinds are `good`, `crc` (FCS bit
flipped), `runt` (20 to 63 bytes), `abort` (RX_ER on the middle byte), `oversize` (9,019 to 12,000
bytes) and `jabber` (24,000 to 30,000 bytes). An explicit `frame` keeps the length it is given.
`stop_clock_at B` stops the port's clock before frame byte B is sent. `preamble_error B` sends RX_ER
on byte B of the preamble and SFD, from 0 for the first of the seven 8'h55 bytes to 7 for the SFD.
The reference model's frame starts after the SFD, so it is given such a frame as one with RX_ER on
its first byte, which has the same outcome: `DROP_ABORT` and no record.

The far end holds each record's units from its header on, drains the records' bytes in order at the
drain rate, and returns the units of a drained record as level toggles. After every restart sequence
it returns its whole free buffer, starting from zero.

## Events

| action | effect |
| --- | --- |
| `stop_clock P` | RXC of port P stays low from the next byte on |
| `start_clock P` | RXC of port P runs again, and the port stays idle for `restart_quiet` |
| `port_reset P T` | sets `PORT_RESET[P]` in `CELL_CONTROL` for T, then reads a counter of port P in the first access after the clearing write |
| `cell_reset T` | holds the input of the cell domain's reset synchronizer high for T, then reads `CELL_STATUS` on the first ref_clk edge after release |
| `link_reset T` | the same for the link domain, followed by a read of `LINK_STATUS` |
| `ref_reset T` | the same for the reference domain, followed by a read of `TIME_SEC` and `TIME_NS` that must show the time base still running |
| `lt_inject BITS` | writes `LT_INJECT` armed with BITS (1 or 2 a single-bit error, 3 a double-bit error) |
| `flush` | writes the flush bit of `CELL_CONTROL` |
| `credit_stall T` | the far end returns no credit for T |
| `expect_free` | reads `FREE_COUNT` and compares it with the model |
| `read A`, `write A D` | a register access, printed |
| `counter_snapshot` | a snapshot write of `COUNTER_CONTROL`, reads of it until [8] is clear, then a `READ` of both words of every counter of each port, compared with the shadow count; the histograms are frozen too but not read |
| `hist_freeze B` | a `COUNTER_CONTROL` write of bits B ([0] freeze and snapshot, [1] load, [2] clear), reads until [8] is clear, and with [0] the counter snapshot and every bin of all 16 frozen histograms by `HIST_READ`, then `HIST_FLAGS`, `HIST_STATUS` and `HIST_MISSED`, all judged against the model |
| `hist_freeze_bins B LAST` | the same, reading bins 0 to LAST of each histogram |
| `hist_freeze_busy B1 B2` | `hist_freeze B1` with a write of B2 sent as soon as B1's is acknowledged, which must land while the histogram sweep alone holds [8] and be ignored |
| `hist_flags MASK V` | reads `HIST_FLAGS`, whose bits in MASK must equal V |
| `cell_reset_hist T` | `cell_reset` whose read in the first cycle after release goes to `HIST_LAYOUT` and must be refused, followed by `hist_freeze 1` as soon as the cell domain is initialized, which must be accepted |
| `counter_load V` | writes the 64-bit V into `COUNTER_LOAD_LOW` and `COUNTER_LOAD_HIGH`, then loads it with `COUNTER_CONTROL` [1] |
| `delay_tap P TAP KIND` | takes a counter snapshot, writes TAP into `RX_DELAY` of capture port P, reads it until [16] is 0 and the target and tap in use equal TAP, and opens a delay window; KIND is `inside` or `outside` the data eye |
| `delay_window P TAP KIND` | the same without the write, after a reference reset for example, where the register must already hold TAP |
| `delay_end P` | closes the port's delay window |
| `delay_move P TAP` | writes TAP into `RX_DELAY` of capture port P while its frames arrive and reads it until [16] is 0; no window may be open, and the model stays exact, so the move must stay inside the eye |
| `mgmt_write A D` | a `WRITE` command of one word |
| `mgmt_expect A D` | a `READ` command of one word, whose data must be D |
| `mgmt_expect_range A LOW HIGH` | a `READ` command of one word, whose data must lie from LOW to HIGH |
| `mgmt_burst A N` | a `READ` command of N words from A |
| `mgmt_counters` | a `READ` of the 15 management counters, which must equal the model's |
| `mgmt_preamble_error B` | a `READ` of `ID` with RX_ER on byte B of its preamble and SFD (7 the SFD), which must get no reply and make no register access; the model counts it in `RX_CRC_ERRORS` |
| `mgmt_read_status A S`, `mgmt_write_status A D S` | a `READ` of one word at A, or a `WRITE` of D to A, whose reply must carry status S, and no data unless S is 0 |
| `mgmt_arp`, `mgmt_ping N` | an ARP request for the board's address, an ICMP echo request with N data bytes |
| `mgmt_retry` | a `WRITE` of `SCRATCH`, the same frame again with the same sequence number, then a `READ` that must show the value |
| `mgmt_bad KIND` | one bad frame: `crc`, `runt`, `oversize`, `rx_error`, `ip_checksum`, `udp_checksum`, `udp_port`, `other_mac`, `other_ip`, `arp_other`, `fragment`, `protocol`, `ethertype`, `magic`, `short`; or a command answered with an error: `unknown_opcode`, `malformed`, `register_error` |
| `mgmt_reset T` | a `READ` whose frame is cut at byte 30 by holding the input of the management receive reset synchronizer for T, then a `READ` whose preamble starts on the first receive clock edge after the release |
| `mgmt_stop_clock T` | a `READ` whose receive clock stops before byte 30 for T, then a `READ` 1 us after the clock restarts |
| `pps_status MASK V` | reads `PPS_STATUS`, whose bits in MASK must equal V |
| `pps_error_below N` | reads `PPS_ERROR`, whose magnitude must be at most N ns |
| `pps_error_range LOW HIGH` | reads `PPS_ERROR`, which must lie from LOW to HIGH ns |
| `pps_error_pin N` | reads `PPS_ERROR`, which must lie within N ns of the error at the pin of the last rise of `pps_in` before the read (the nearest multiple of the build's PPS period less the time base at that rise, from the time probe); the case must make that rise an edge that the loop uses |
| `time_watch T U` | reads `TIME_SEC` and `TIME_NS` every T for U; the time must never go back |
| `flash_update N MODE` | an update of an N-byte stand-in image over UDP: `FLASH_ID`, erase of the sectors it covers, pages 1 to the last and then page 0, `FLASH_CHECK` and `REBOOT`; MODE `reboot` expects check and reboot to pass, `corrupt` sends page 1 with one byte flipped and expects check status 6 and reboot status 4, `noreboot` stops after the check |
| `flash_update_cut N K` | the same, cut after K pages (page 0 never written), then a power cycle of the boot model |
| `flash_shipping` | erase and program aimed at the shipping image (status 4), then `FLASH_REFUSED` against the model and the shipping image's bytes in the flash model |
| `boot_expect IMAGE` | the boot model has loaded `primary` (the last good update), `fallback` (the shipping image) or `none` |
| `boot_power_cycle` | the boot model starts a configuration as at power-up |

## Histograms

The writer probe reads the inputs of `cell_core` in every cell cycle: each word an ingress writer
takes from its crossing FIFO (`xf_valid`, `xf_pop`, `xf_data`), `port_down`, `xf_in_reset`, the
flush and the cell reset. Every start stamp and end word goes to the reference model with its
cycle, and each record must carry exactly the start stamp of its frame (refmodel/README.md,
Histograms). The stimulus-side check of every stamp within +/-16 ns stays as it was.

The counter shadow follows every `COUNTER_CONTROL` write with [2:0] set. Whether the design takes
or ignores a write is read from `control_busy` of `cell_regs`, which is [8], because the sweep's
length depends on the traffic. For an accepted write the model gets each port's counted frames at
the write cycle (`FRAMES_QUEUED`, `DROP_NO_CELL` and `DROP_NO_DESCRIPTOR` events from the cell
reset, loads added back), which fix the freeze's boundary. A freeze that is read is judged bin for
bin in every histogram, with `HIST_FLAGS`, and each port's length bins must add up to its counted
frames since the latest clear or cell reset, unless the live bins started from a load or a bin
saturated.

Every case ends with a freeze whose 16 histograms are read in full. Reading one freeze in full
takes 64 `HIST_READ` commands of about 30 us each, about 2 ms, so a case spaces its freezes that
far apart, reads part of each copy with `hist_freeze_bins`, or uses `counter_snapshot`, whose
freeze is not read. A freeze event that would start after `duration` because the one before it is
still being read is left out and named in the log. The final reads wait for a freeze being read.

On an image whose cell core has no histogram unit (the build looks for `hist_unit` in cell_core.v
and massicot_top.v), target 5 answers with `rb_err`, and the harness prints `NOT RUN  histograms
bin for bin` instead of judging them. With the unit in the image, a missing or refused target 5
fails the case. The netlist run reads the writer probe and the counter shadow from nets that its
synthesis keeps under their RTL names, so its final freeze is judged in the same way.

The plants `hist_bin` (one bin of histogram 0 read one higher), `hist_count` (port 0's counted
frames at each control write one higher) and `writer_stamp` (one start stamp handed to the model
1 ns late) must each fail their case.

## Receive delay windows

A delay event first takes a counter snapshot (`COUNTER_CONTROL` [0], reads until [8] is clear, both
words of the port's counters). It closes the port's open window, which is judged on the frames that
the port started since it opened, and is the base of the next window. Inside the eye every frame
must be in `FRAMES_QUEUED` and no drop counter may change. Outside it no frame may be queued, each
is lost to `DROP_CRC` or uncounted, and the model takes the window's frames as uncertain. The port
must be idle from the event until its window opens and when it closes, so its `traffic` lines leave
gaps around the events. The plant `delay_write` sends every `RX_DELAY` write to `SCRATCH` instead.

## Register access and the management port

Every register access of the testbench, the end-of-case counter reads included, is a UDP command
sent on the management receive pins. Reads queued for consecutive addresses go as one `READ`. The
host sends one frame at a time and waits for its reply, or 10 us after a frame that may have
none. The management model (refmodel/mgmt_model.h) takes each frame with the register-bus accesses
that the bus monitor saw at the top level while the frame was handled, and predicts the reply, the
accesses and the management counters. Every reply is compared with the prediction byte for byte,
FCS included, and its preamble, SFD, length, gap and TX_ER are checked at the transmit pins. A case
ends with a `READ` of the management counters, which must equal the model's.

A few accesses depend on the cycle in which they are made, and they go through the stand-in
master on the register bus instead (exact accesses):

| access | reason |
| --- | --- |
| the read after `cell_reset`, `link_reset` and `ref_reset` | it must fall in the first `ref_clk` cycle after the reset ends; the management port itself is reset with the reference domain |
| the `CELL_STATUS` and `FREE_COUNT` polls after a stopped clock | the detection and cells-back times are judged against 1 us and 5 us, finer than a command's round trip of about 2 us |

Every stopped clock is judged at the far end and over UDP as well. The first record that only the
stopped ports held back must reach the far end in time (*Specification*, Lost clock at the far end),
and a `FREE_COUNT` read over UDP 12 us after the stop must show the cut frames' cells back. A stop
behind which no complete record waits for the stopped ports alone is named in the log and not
judged at the far end, and a case in which no stop is judged fails. `--netlist` leaves out the merge
probe and every stand-in access: the lost-clock times are then judged at the far end only, and the
read after `cell_reset` and `link_reset` goes over UDP and is judged by its bus cycle against the
free list's 22.8 us initialization and the link's 64 restart words. The netlist run of `make
tb-netlist` uses it.

## Port counters

The testbench keeps a shadow of the 96 port counters. In every cell cycle it reads the event
inputs of `cell_regs` by their hierarchical names (`event_valid`, `event_code`, `event_length`,
`event_skipped`, the four `flush_*` counts and `port_down`) and counts them as the specification
gives (Port counters, Event timing). It follows the writes of `COUNTER_LOAD_LOW`,
`COUNTER_LOAD_HIGH` and `COUNTER_CONTROL` on the local bus of `cell_regs`, ignores a control write
inside the 102 cycles of [8], and keeps the shadow at the write cycle of every snapshot. A cell
reset clears it. Each `counter_snapshot`, and the snapshot that ends every case, must read back
equal to the shadow at its write cycle in all 192 words. The final snapshot, less its loads and
with the events that loads overwrote added back, is then compared with the reference model as
before. A `counter_snapshot` or `counter_load` waits while another one is on its way or the cell
domain is not initialized.

The time base calibration and `PORT_RESET` go through UDP, and take the cycle of the access from
the bus monitor. A `ref_reset` waits until no command is on its way, because the management port is
reset with the reference domain, and the host sends nothing until 2 us after the release.

The testbench instantiates the flash model (sim/flash/qspi_flash.v) on the QSPI pins, clocked from
`USRMCLK`, and the boot model (sim/flash/boot_model.v) on `programn_out`, with the primary image at
24'h000000 and the shipping image at 24'h800000. The boot model takes the flash pins while it
configures. A 1,000-byte stand-in shipping image is written into the flash model and the management
model at the start of every case. The flash model's erase and program times are a thousandth of a
real part's (64 KB erase 150 us, page program 0.7 us), so an update fits in a run.

With `TB_PPS_PERIOD_SHIFT` defined as 10, the testbench builds the top level with
`PPS_PERIOD_SHIFT` 10, so the time base expects a PPS period of 1 s / 1,024 (976.5625 us), and the
PPS cases give `pps second 976562500ps`. In a case with `pps` or `ref_ppm` the time base is
sampled every 16 `ref_clk` cycles, and each stamp is judged against the time base at the SFD
rather than against one calibration, because the discipline steps and slews the time.

The reference, cell, link and management receive domains have no reset input of their own, so the
testbench forces the input of the domain's reset synchronizer in `clock_gen` (`ref_reset_sync`,
`cell_reset_sync`, `link_reset_sync` and `mgmt_reset_sync`).

## Relay mode

With `--relay PORT` the harness also listens on the localhost UDP port and sends every datagram it
receives to the management pins as a command frame from its own host, and the reply's UDP payload
back to the sender. The model checks these replies as it checks the harness's own. While nothing
is in flight the harness waits up to 20 ms for a datagram at every 250 ns of simulated time, so
simulated time hardly moves between the host's commands. After an accepted `REBOOT` it runs freely
for 1.6 ms, through the boot. The run lasts until the host sends `#end`, after which the boot model must have loaded the image named by an earlier `#expect ID`. `make host-rtl`
runs the case `host_relay` this way.
