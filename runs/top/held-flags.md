# Held flags and reset levels across clocks

Every FIFO and register bridge that joins two clocks was held by a `reset_sync` in each domain whose
asynchronous set was `wr_rst | rd_rst` (or `ref_rst | far_rst`). The output of that synchronizer,
the held flag, therefore rose at any point of the local clock period when the other domain's reset
asserted, and logic that keeps running read it as data. Reassembly read the output FIFO's
`of_reset` in `start`, `release_pop`, `next_ready`, the `new_*` registers, `busy`, `cut_now`,
`of_wr` and `cut`, so a link reset alone could split a start between its loads. The same set also
cleared the FIFO's outputs (`wr_free`, `rd_valid`, `rd_count`) and the bridges' far registers
(`lb_*`, `far_rdata`, `far_refused`) under logic of the other clock. A zero-delay simulation cannot
show any of this, because every load sees the flag in the same delta, so the evidence is the
netlist check below.

We gave each side of a FIFO its own `unit_hold`. The other side's reset sets a catch flop at once
and passes two flops of the local clock, and the hold is a register after them. It rises on the
third or fourth local edge and clears the side through the registers' asynchronous reset just
after that edge, so the held flag and the outputs change together. A side leaving its own reset
stays held until it has seen the other side's held flag, because the other side may not have
cleared its pointers yet. The bridges see each other's reset the same way. Their toggle pair now
restarts only with the near side, and a far reset acknowledges as refused whatever request it
meets, so a request in flight is answered by the far side and the answer always says whether the
access was done. The rule is stated in *Specification*, Clock crossings.

## The check

`flow/reset_crossings.py` reads the flattened netlist of `make synth`. It finds each flop's clock by
tracing its clock net through DCCA to a pad, PLL output or divider, and each reset level as a flop
set or cleared asynchronously whose data input is a constant or the stage before it. A level set
only by requests and levels of its own clock is that clock's domain reset. Every other load,
through any combinational logic and through further asynchronous resets, of a level that another
clock sets is judged against the clock of its flop, block RAM port or distributed RAM write port.
It passes as an asynchronous set or reset pin, as the only load of a first synchronizer flop whose
only load is a second flop of the same clock, or when the loading flop is reset by the same level.
Any other load fails, as does a netlist without the module, a cell type the check does not know,
a clock that does not trace to a source, or one of the 24 clock pairs of the design without a
judged load. `make reset-crossings` runs it, and CI runs it in the synthesis lane after
`pack-only`, on the netlist that step has made.

On the parent tree (9328e57, synthesized at 03:51):

    147 reset levels, 36315 flops in 12 clocks: capture[0].rx_clk, ..., cell_clk, link_sclk, mgmt_rx_clk, ref_clk
    capture[0].u_port.rx_rst   capture[0].rx_clk  cell_clk    462 FAIL, 55 asynchronous reset pin, 5 first synchronizer flop, 56 held by the same reset
    cell_rst                   cell_clk           link_sclk   192 FAIL, 114 asynchronous reset pin, 11 first synchronizer flop, 141 held by the same reset
    link_rst                   link_sclk          cell_clk    320 FAIL, 62 asynchronous reset pin, 10 first synchronizer flop, 86 held by the same reset
    mgmt_rx_rst                mgmt_rx_clk        ref_clk     673 FAIL, 33 asynchronous reset pin, 6 first synchronizer flop, 45 held by the same reset
    ref_rst                    ref_clk            cell_clk    343 FAIL, 158 asynchronous reset pin, 4 first synchronizer flop, 231 held by the same reset
    u_regbus.cell_bridge.far_hold  cell_clk       ref_clk     66 FAIL, 2 first synchronizer flop
    9137 loads of reset levels in another clock judged, 6331 read as data (26 levels and clocks)
    49 passed, 26 failed

With `--loads u_cell_core.reassembly`, 199 of the 320 loads behind `link_rst` are in reassembly:
`busy`, `next_ready`, every `new_*` register, `words_left`, `walks_left`, `tag`,
`sequence_number`, `chain`, `chain_count`, `chain_write`, `header`, `header_in_line`, `live`,
`outstanding`, `room`, `walk_waiting`, `walk_counted`, `upper_last` and the first slot of the read
line. Any two of them can see one rise of `of_reset` on different edges, which is how a start
could be taken by the release queue and not by `busy`.

On the mended tree (synthesized at 04:38 from the RTL of 3a7fc5c):

    143 reset levels, 36439 flops in 12 clocks
    link_rst      link_sclk  cell_clk     2 asynchronous reset pin, 11 first synchronizer flop
    cell_rst      cell_clk   link_sclk    2 asynchronous reset pin, 11 first synchronizer flop
    ref_rst       ref_clk    cell_clk     1 asynchronous reset pin, 5 first synchronizer flop
    mgmt_rx_rst   mgmt_rx_clk ref_clk     2 asynchronous reset pin, 6 first synchronizer flop
    230 loads of reset levels in another clock judged, 0 read as data (0 levels and clocks)
    51 passed, 0 failed

| figure | 9328e57 | mended |
| --- | --- | --- |
| loads of reset levels in another clock | 9,137 | 230 |
| of them read as data | 6,331 in 26 rows | 0 |
| check result | 49 passed, 26 failed | 51 passed, 0 failed |
| TRELLIS_FF, LUT4 (flat synthesis) | 36,315, 31,626 | 36,439, 31,776 |
| LUT-equivalents (`make utilization`) | 47,996 (README, 03c5014) | 47,992 (+4,330 of 4,360 over release 1.0) |

## Plants

`make reset-crossings-plant` first sees the check pass on a small probe (flow/probe/reset_probe.v:
two clocks, an `async_fifo` and logic without a reset on each side), then needs each plant to fail.

| plant | result |
| --- | --- |
| reassembly's 24 `of_reset` loads moved to the caught link reset, the fault as it was | 280 loads as data, 50 passed, 1 failed |
| one of them moved to the first synchronizer flop | `other_reset_seen_TRELLIS_FF_Q_1/DI` fails, 50 passed, 1 failed |
| probe: the hold taken from the catch flop through one flop | `write_hold.hold_TRELLIS_FF_Q/DI` fails, 3 passed, 2 failed |
| probe: `wr_in_reset` ORed with `rd_rst` | 9 loads of `taken` fail, 4 passed, 1 failed |
| a netlist without the top module | fails, "cannot read" |
| a clock pair that the probe does not have | fails, "no reset level of write_clk judged in cell_clk" |

The unit testbench plants that edited the old reset lines were moved to the new ones and run
again with two new ones: `fifo-one-sided-reset` (read side ignores the write reset) and
`fifo-release-unwaited` (a side leaves its own reset without waiting) are caught by `tb_async_fifo`,
and `bridge-ignores-ready`, `bridge-far-ignores-ready`, `bridge-no-abandon`, `bridge-not-stuck`
and `bridge-latency-ignored` by `tb_regbus`.

## Audit

Every place where a reset level or held flag of one clock reaches logic of another, as read in
rtl/ and as the check reports it on the parent tree.

| place | level, from and into | before | now |
| --- | --- | --- | --- |
| output FIFO, write side (`lvds_link`, `output_fifo`) | `of_reset`, link into cell; `of_free` cleared under reassembly | reassembly, `wr_take` and the `wr_free` select read it as data | `unit_hold`; flag and `wr_free` change on a cell edge |
| output FIFO, read side | cell reset into link; `fifo_valid`, `fifo_count` cleared under the link | flag through `flush_sync` (two flops), outputs cleared asynchronously | `unit_hold`; `flush` is `fifo_in_reset`, from the third or fourth link edge after a cell reset (the second or third before) |
| crossing FIFOs x8, read side (`crossing_buffer`) | `xf_in_reset`, receive into cell | writers (`lost`, pops, `stream`), merge `port_off`, port control read it as data; `xf_valid`, `xf_data` cleared | `unit_hold`; port control releases the receive reset only once the hold shows |
| crossing FIFOs x8, write side | `fifo_held`, cell into receive; `fifo_free` | flag through `held_to_rx` (two flops), `fifo_free` forced asynchronously | `unit_hold`; `held_to_rx` now adds two more flops, harmless |
| management receive FIFO (`mgmt_rx`) | `mgmt_rx_rst` into ref, `ref_rst` into `mgmt_rx_clk` | flags through `held_to_rx` and `held_to_ref`, `word_valid` and `fifo_free` cleared asynchronously | `async_fifo` with `unit_hold`, RTL of `mgmt_rx` and `mgmt_net` unchanged |
| register bridges, cell, histogram and link (`reg_bridge`) | near and far holds, `lb_*`, `far_rdata`, `far_refused` | launch, time-out and answer read `near_hold`; far registers cleared by `ref_rst` under cell and link logic | catch and two flops each way, toggle pair kept through a far reset, refusal sent by the far reset |
| ready levels `cell_ready`, `hist_ready`, `link_ready` | far into ref | `ready_to_near`, two flops | unchanged |
| capture port stop and receive reset | cell into receive | `stop_to_rx` two flops; `receive_reset` to the set of `port_reset_sync` | unchanged, pass |
| lost-clock flag | receive into cell | `flag_to_cell`, two flops | unchanged, pass |
| time base | `time_toggle`, `time_hold` into receive | no reset on either, toggle through two flops | unchanged, no reset level |
| `rx_delay_ctrl` | ref into the DELAYF controls | no clock at the DELAYF (not judged, listed as 45 unclocked loads); `CFLAG` back through two flops | unchanged |
| link start-up (`clock_gen`) | `link_hold` (ref) into `link_release_sync` | asynchronous set only; edge stop, divider and gearing resets go to clock primitives (unclocked, judged by the start-up test) | unchanged, `link_rst` is the link's domain reset |
| cell reset copies (`reset_copy`) | `cell_rst` within cell | own domain | unchanged |
| PHY reset | `phy_reset` (ref) to the `phy_rst_n` pin | a pin, not logic | unchanged |
| link credit | `link_credit` pin into link | `credit_sync`, two flops | unchanged |

## Cycle by cycle

A link reset alone in traffic: `link_rst` sets the output FIFO's write-side catch flop
at once. The two flops take it on cell edges n+1 and n+2, and the hold, `of_reset`, rises on edge
n+3 (n+4 if the first flop resolves late). Up to that edge reassembly runs on: it may start a
record, write words and pop the release queue, all on one value of `of_reset`. The words it writes
are lost with the FIFO, like those already there, and `wr_free` keeps its value from before, so
`room` is never computed from a register that changes under it. Just after the edge the write
pointers, `wr_room` and `wr_has_room` clear and `of_free` reads zero, while every reassembly flop
sees `of_reset` high from the same edge. The record in progress is cut, as before. The link side
is cleared by its own reset at once and leaves it only after it has seen `of_reset`.

The read pointer's Gray copy on the write side can catch the jump to zero one edge before the
hold (n+2 against n+3). It then lands in `rd_ptr_seen` on n+3 and would reach `wr_room` on n+4, but
the hold clears `rd_ptr_seen` just after n+3. The same holds on the read side, where the copy
reaches `ram_ready` and `wr_ptr_seen` a register before `rd_valid` or `rd_count`.

A cell reset in the middle of a bridged access: the toggle pair does not move, the far side
acknowledges the pending request as refused on the first far edges of its reset, and the near side
answers `rb_err` from that acknowledge (`tb_regbus` "reset mid-access", latency inside 90 to 110
cycles as before). A reference reset: the near side clears at once, and the far side clears its
toggles and stops any pending request once it sees the reset, two or three far edges later, ahead
of the three pending cycles a request needs.

## Tests

| run | result |
| --- | --- |
| `make capture-test` (12 runs, async FIFO at four shapes, register bus, capture port three ways) | all pass, e.g. `fifo_full` 10 of 10, `regbus` 24 of 24, `capture_fast` 23 of 23 |
| `make cell-test` (11) | all pass, `hist_bridge` 6 of 6 |
| `make link-test` (4 bank 7 delays) | 17 of 17 each |
| `make mgmt-test`, `make mgmtcmd-test` | 51 of 51 and 24 of 24; 24 of 24 and 10 of 10 |
| `make top-xbuf-test top-models-test top-start-test` | 7 of 7; 58, 555,110 and 22 of each |
| `make refmodel-test` | 38 of 38 and 18 of 18 |
| `make tb-top CASE=link_reset` | 482 of 482, 130 records, FREE_COUNT 2048, 0 mismatches |
| `make tb-top CASE=cell_reset` | 503 of 503, 115 records, RECORDS_FILLED 1, FREE_COUNT 2048 |
| `make tb-top CASE=flush` | 487 of 487, 119 records, FREE_COUNT 2048 |
| `make tb-top CASE=short` | 6,476 of 6,476, 5,987 records, 0 mismatches |
| `make tb-top` for `port_reset`, `ref_reset`, `mgmt_reset`, `hist_cell_reset`, `lost_clock_all_ports`, `pps_ref_reset` | 670, 500, 731, 2,765, 404 and 3,321 checks, none failed, the model PASS in each |
| `make tb-fourstate` | 48 of 48 |
| `make link-plant` | 18 of 18 plants caught |
| `make capture-plant` (all capture, FIFO and register bus plants, three at a time, 661 s) | 59 passed, 0 failed |
| `make top-xbuf-plant` | 4 of 4 caught |
| `python3 tests/ci.py "synthesis and pack" "reset levels across clocks"` | 2 passed, 0 failed in 216 s (synthesis and pack 193 s, the new step 23 s) |
| `make lint` | clean |

`cell_reset` failed once on the way: the link filler of the jumbo record cut by the reset started
on a cell boundary (cell 43), which the reference model took for a cut chain ("padded from cell 43
with no link-table error injected"). The model now takes that form as link filler while link fill
is allowed, and the case passes. Three unit testbenches needed changes of their own:
`tb_async_fifo` now expects a side held within three of its edges of the other side's reset and
drops words taken before both sides are held, and it no longer compares `wr_free` with its
scoreboard while a side is held or in the three write edges after a reset, because the read side's
output registers may already be cleared while the write side still counts their words as taken
(the check that `wr_free` reads zero while held stays); `tb_regbus` names the far clear by its
new signals; `tb_mgmt_net` raises its power-up resets at 1 ns, because a flop set by a reset that starts high
sees no edge in Verilator. `capture_fast` first failed its port reset sequence, because port control
found the hold not yet risen and let `port_down` fall before the unit reset, which the P_RESET
condition now prevents.

## Not run, and weaknesses

- No place and route. The RTL changed after r13, so every routed figure in the README belongs to the
  RTL before this change. `cell_clk` is the tight clock, and the unit_hold flops, the bridge's far
  hold and the held-flag loads are new short paths there.
- The hold clears each side through the registers' asynchronous reset. nextpnr times the hold to
  the reset pins but not on from them, so the path from the hold through a cleared register to the
  logic behind it (for example `of_free` to reassembly's `room`) is unchecked, as it is for every
  asynchronous reset of the design.
- The check does not run per routed seed. The routed netlist holds packed slices, which the check
  does not read.
- `unit_hold` watches the other side's flag through synchronizers that run through its own reset.
  If its own reset lasted only two edges and began within a few edges of the other side leaving its
  hold, it could read the old flag and start before the other side clears again. Such a coincidence
  was reasoned about, not simulated.
- capture_port.v and mgmt_rx.v still pass the now synchronous held flag through two more flops,
  so their frame logic sees a reset of the other side two receive cycles later than the FIFO does,
  and a comment in capture_port.v still calls `fifo_held` asynchronous. capture_port.v changed in
  one condition only, to keep it apart from other work on that file.
- Line coverage, `make tb-plants`, `make mutation-run`, the plants of the cell, management and
  other unit areas, the netlist smoke test and a full `make ci` were not run on this tree.

## Addendum: every top-level case

`make tb-all` on the RTL of 3a7fc5c (harness built at 04:40, three cases at a time, 1,241 s):
45 of 45 cases pass, 258,442 checks, none failed, the same count as the 45 cases on the RTL of r13.
The cases of every domain reset alone (`cell_reset`, `hist_cell_reset`, `link_reset`,
`ref_reset`, `pps_ref_reset`, `port_reset`, `mgmt_reset`, the lost-clock cases) are among them.

## Commands and tree

A clone at 9328e57 with its own build folder, three jobs at most on a shared machine. `make synth` (3 min), `python3 flow/reset_crossings.py build/top/massicot.json`
before and after, `make reset-crossings reset-crossings-plant` (25 s), the unit test targets
above, `make tb-top CASE=...` for the four cases (22 to 114 s each), `make tb-fourstate`, `make
refmodel-test`, `make utilization`, `make lint`, and
`python3 tb/unit/capture/plant.py --build build/capture/plant tb/unit/capture/plants.txt --only ...`
for the moved plants, `make link-plant` and `make tb-all`. Commits 683fa63 (check), 3a7fc5c (RTL
and tests), f381957 (targets and CI), 17a4bbb and 3ca9815 (documents).
