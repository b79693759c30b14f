# Timing fixes at their causes

Four paths missed or nearly missed their clocks in r7 and in the out-of-context runs. We read the
failing endpoints of r7, whose rtl/ equals that of commit c479b56 (`git diff aafe998 c479b56 --
rtl` is empty), with `make slack REPORT=... ROUTED=...` on the stored seed folders, and traced each
path in the nextpnr log back to its RTL line. Each fix works at the cause of its path. The fixes are
commits b7c6911 (link), efe4bfa (flash), 4c43396 (management port), 0733af1 (cell core),
471035e (documents) and 8d599dc (flash plants).

## `ref_clk`, command engine (seeds 3 and 4)

Seed 3 failed by 1.09 ns on the engine's state register:

    rank    slack  arrival  routing levels  endpoint <- start
       1   -1.091    9.091    7.436      7  u_mgmt.engine.state_TRELLIS_FF_Q_3.DI (cells_map_trellis.v:63)
                                              <- u_mgmt.engine.access_addr_LUT4..._TRELLIS_FF_CE_1.Q (mgmt_command.v:280)

The path leaves an engine register, passes five LUTs at (78,87) and (78,88), then runs to a LUT at
(31,87), near the register bus, and back to the state register at (80,86), with 7.4 ns of routing.
Every LUT on it is named after `access_addr`, which feeds `rb_addr`, a register that sits by the
bus. We read this as the state logic sharing the step and answer decode with the access address,
so that a shared LUT was placed toward `rb_addr`. The names do not prove which decode it was.

The engine now decides its next state after a bus answer into a register (`answer_next`) and moves
to it in a new state `S_APPLY` one cycle later. The step walk uses a mask that shifts with the step
(`steps_left[0]`) instead of selecting `steps_enabled[step]`. No step decode now reaches the state
register through a LUT that the access address uses. Every access costs one more cycle, so a READ
takes 50 + 11 n cycles on the time base and 50 + 12 n on targets 3 and 4, and a WRITE 50 + 14 n.

## `ref_clk`, flash controller (seeds 3 and 4)

Seed 4 failed by up to 0.55 ns on 34 endpoints, all starting at the register bus's flash unit
stage (`regbus.v:123`) and ending in the controller's sequence, reboot and read registers:

    endpoint                                 start                                     count    worst
    flash_ctrl.v:206                         regbus.v:123                                  6   -0.545
    flash_ctrl.v:517                         regbus.v:123                                 26   -0.389
    flash_ctrl.v:535                         regbus.v:123                                  2   -0.130

The bus stage sits by the decoder and the controller across the die, and the command, reboot key
and register decode ran in the cycle of `lb_req`. The controller now takes every write into its
own register stage (`write_valid`, `write_addr`, `write_data`) and decodes it a cycle later. Reads
still answer in the cycle after `lb_req`, so the register bus timing is unchanged. The decoder
leaves at least four idle cycles between two accesses of one target, so no read meets a write that
has not acted.

A second change, to give the window's read port to the bus on any `lb_req` so that its index select
depends on two registers only, was tried and dropped. In the fast-corner flash testbench the window
read index then lagged the bus address by one access in Verilator (`ri 0` with `idx 1`, fetch off),
and 252 page bytes read back wrong, while the slow corner passed. We did not find whether the cause
is the simulator's ordering of the testbench's non-blocking writes or the RTL, so the read path
(-0.25 ns on seed 3, `flash_ctrl.v:535`) is unchanged.

## `link_sclk` on seed 2

Seed 2 passed by 2 ps:

    rank    slack  arrival  routing levels  endpoint <- start
       1    0.002    6.664    5.189      6  u_link.hdr_pending_..._CE (lvds_link.v:201) <- u_link.output_fifo.mid_move_..._DI.Q (lvds_link.v:104)

The input entry pointers and flags (`in_read`, `in_valid`) select the head entry, whose header flag
makes `capture`, and `capture` was part of the clock enable of `hdr_pending`, `credit_ok` and
`fill_ok`. The two rule flags are low whenever no header is pending, so they now clear on a start or
flush only and accumulate while a header is pending, and `capture` reaches `hdr_pending` alone. The
logic is equal under that invariant, since a capture needs `hdr_pending` low.

## Cell core flush fan-out

The core alone missed 120 MHz on seed 2 (100.46 MHz, tree of commit e4939d7) on the flush pulse
of the cell registers, which reached the writers, the allocator and reassembly across the core.
Every writer with its descriptor FIFO, the allocator, the merge and reassembly now take their own
copy of the flush (`pulse_copy`, kept apart as the reset copies are), so all of them flush together
one cycle after `ready` falls. In that cycle no writer takes a word or pushes a descriptor and
reassembly returns no cell. The frames dropped and counted are those in place in the cycle of the
copies. The counts of each unit reach `cell_regs` a cycle later, which adds them whenever they come,
so `cell_regs.v` is unchanged. Synthesis keeps all eleven copies.

The reference model takes a flush with a window of 1 us before it and 24 us after (`kFlushMarginNs`,
`kFlushStallNs`), so its rule does not depend on the cycle and is unchanged.

## Management port, slot RAM

The whole port reached 161.19 MHz of 166 on the receive slot's DP16KD read without its output
register into the engine (runs/mgmt/command.md). The two slots are now DP16KD instances of their
own (`mgmt_net_slot`) in 2,048 x 9 mode with `REGMODE_B` `OUTREG`. The output register replaces
both the transmit side's copy register and the engine's payload register, so `cmd_rd_data` is the
byte two cycles after its address and the engine shifts it in without a register of its own. The
engine's payload timing and the transmit timing are unchanged.

## Results

Out of context, `make ooc UNIT=... FREQ=... SEED=n BUILD=build/ooc-...`, seeds side by side at a
machine load of 17 to 25 on 15 cores:

| run | target | before | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| `cell_core` | 120 MHz | 127.08 / 100.46 / 126.21, seed 4 not run (e4939d7) | 118.01, FAIL | 120.29 | 127.99 | 126.66 |
| `mgmt_port` `ref_clk` | 166 MHz | 161.19, seed 1 only (e4939d7) | 170.79 | 177.75 | stopped, see below | 171.44 |

The full base image was synthesized and floorplanned from the tree of commit 471035e (`make
build/full/top/massicot_floorplan.json BUILD=build/full`, then one `make .../pnr/seed<n>/result` a
seed, the recipe of `make pnr`). Seeds 3 and 4 ran first, because they missed `ref_clk` in r7, and
seed 2, which passed `link_sclk` by 2 ps, after them. Seed 1, the committed seed, ran last.

| clock | target | r7 seed 2 | seed 2 | r7 seed 3 | seed 3 | r7 seed 4 | seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `ref_clk` | 125 MHz | 126.92 | 131.25 | 110.00, FAIL | 130.99 | 117.03, FAIL | 131.29 |
| `link_sclk` | 150 MHz | 150.06 | 167.76 | 172.18 | 156.74 | 174.19 | 184.74 |
| `cell_clk` | 90 MHz | 104.35 | 107.94 | 102.92 | 107.63 | 105.11 | 101.90 |
| `mgmt_rx_clk` | 125 MHz | 165.78 | 155.55 | 165.95 | 172.68 | 203.46 | 177.94 |
| receive clocks | 125 MHz | 146.11 or more | 147.25 or more | 137.21 or more | 137.21 or more | 148.46 or more | 150.69 or more |
| hold | | none | none | none | none | none | none |
| result file | | pass | pass | fail | pass | fail | pass |
| routing time | | 1,181 s | 1,437 s | 1,001 s | 1,071 s | 959 s | 908 s |

Seeds 2, 3 and 4 end with all three lines of their result file at exit 0, and `flow/crossings.py`
passes 18 of 18 on each. The netlist takes 47,521 TRELLIS_COMB, 32,298 TRELLIS_FF and 115 DP16KD
(47,522, 32,301 and 115 in r7). `make slack` on `ref_clk` finds no failing endpoint on either seed
(exit 0). The worst is now the MDIO master's enable from the management unit stage of the bus:

    seed 3:    1    0.366    7.634    5.799      8  u_mgmt.mdio.mdio_drive_TRELLIS_FF_Q.CE (mdio_master.v:42) <- u_regbus.mgmt_lb_addr_TRELLIS_FF_Q_11.Q (regbus.v:123)
    seed 4:    1    0.383    7.617    5.782      8  u_mgmt.mdio.mdio_drive_TRELLIS_FF_Q.CE (mdio_master.v:42) <- u_regbus.mgmt_lb_addr_TRELLIS_FF_Q_7.Q (regbus.v:123)

The endpoints that the netlist places on a line of `flash_ctrl.v` have 0.945 ns or more on seed 3
and 0.957 ns or more on seed 4, and those on a line of `mgmt_command.v` 1.318 and 1.178 ns or more.
Synthesis re-encodes the engine's state register, whose flops then carry only the cell library's
line, as in r7, where it failed at -1.091 ns (`cells_map_trellis.v:63`). The engine's endpoints of
that kind now have 3.467 ns or more on seed 3 and 3.589 ns or more on seed 4. We did not trace which
of them are the state bits.

Seed 1 misses `ref_clk` at 124.70 MHz (128.73 MHz in r7), by 19 ps on a single endpoint of the
management transmitter, which this work did not change:

    seed 1:    1   -0.019    8.019    5.805      7  u_mgmt.net.job_active_..._TRELLIS_FF_Q.CE (mgmt_tx.v:63) <- u_mgmt.net.job_active_..._CIN_CCU2C_COUT_A1_TRELLIS_FF_Q.Q (mgmt_tx.v:63)
    ERROR: Max frequency for clock '$glbnet$ref_clk$TRELLIS_IO_IN': 124.70 MHz (FAIL at 125.00 MHz)

Its other clocks pass (`cell_clk` 104.58, `link_sclk` 168.55, `mgmt_rx_clk` 196.62 MHz, receive
clocks 148.06 MHz or more), hold has no violation, the crossings pass 18 of 18 and routing took
1,203 s. Its result file ends `nextpnr exit 1`, `report exit 1`, `crossings exit 0`. On this tree
`make pnr` would therefore stop on its committed seed, although seeds 2, 3 and 4 pass. The path
runs from a carry chain of the transmitter into its own enables, and we did not analyse it further.

On seed 2 `make slack CLOCK=link_sclk` finds no failing endpoint. The header-rule registers
(`lvds_link.v:203` to `:216`) now have 1.638 ns or more, at three logic levels, where r7 had 2 ps at
six. The worst `link_sclk` path is now the credit level into the link registers' access stage:

    seed 2:    1    0.705    5.961    4.306      7  u_link.access_req_..._TRELLIS_FF_Q.DI (lvds_link.v:396) <- u_link.credit_sync.q_..._TRELLIS_FF_Q_1.Q (lvds_link.v:385)

Worst paths after the fixes, out of context:

    cell_core seed 1: path clk -> clk: 8.47 ns (6.35 ns routing) regs.select_counter_TRELLIS_FF_Q_1 -> regs.port_word[3]_TRELLIS_FF_Q_19
    cell_core seed 2: path clk -> clk: 8.31 ns (6.15 ns routing) ports[5].writer.pair_full_TRELLIS_FF_Q -> ports[5].queue.stored_TRELLIS_FF_Q_9
    mgmt_port seed 1: path ref_clk -> ref_clk: 5.86 ns (3.38 ns routing) net.offset_TRELLIS_FF_Q_10 -> net.header_TRELLIS_FF_Q_16_...
    mgmt_port seed 2: path ref_clk -> ref_clk: 5.63 ns (3.83 ns routing) engine.access_addr_..._TRELLIS_FF_Q -> engine.reply_length_TRELLIS_FF_Q_2
    mgmt_port seed 4: path ref_clk -> ref_clk: 5.83 ns (1.39 ns routing) net.reply_ram.0.0 -> net.reply_copy_TRELLIS_FF_Q_6

The flush is no longer on the worst path of any seed, and seed 2 now meets 120 MHz. Seed 1 of the
core misses on the port counters' read select in `cell_regs`, whose register map changed after
e4939d7 (64-bit counters read from a snapshot copy), and seed 3's worst path is the same select at
7.81 ns. That file is being rewritten for the counters and was not touched here. `make ooc` writes
no detailed report, so the flush paths' own slack after the change was not listed.

On seed 3 of `mgmt_port` nextpnr's static placer did not converge. The block RAM overlap stayed at
33.3% for more than 10,000 iterations, and we stopped the run after 33 minutes. Seeds 1, 2 and 4
placed normally. The port takes 5,086 TRELLIS_COMB, 3,392 TRELLIS_FF and 3 DP16KD on seed 1 (5,079,
3,451 and 3 before). The limit is now the reply area's block RAM read into its copy register, and
the network layer's frame offset into the header register.

## Tests

| test | result |
| --- | --- |
| `make mgmtcmd-test` | command 43 passed, 0 failed; regbus 8 passed, 0 failed |
| `make mgmt-test` | net_fast 24 passed, 0 failed; net_slow 24 passed, 0 failed |
| `make flash-test` | slow 19, fast 19, timeout 2 passed, 0 failed |
| `make link-test` | 17 passed, 0 failed at each of the four bank 7 edge-clock delays |
| `make cell-test` | descriptor FIFO 10, merge 14, writer 16, writer rate 3, reassembly 18, registers 16, core 19, 0 failed |
| `make tb-top CASE=short` | 6,336 passed, 0 failed |
| `make tb-top CASE=flush` | 354 passed, 0 failed |
| `make tb-top CASE=mgmt_commands` | 457 passed, 0 failed |
| `make tb-top CASE=flash_update` | 663 passed, 0 failed |

Changed checks, each after the specification:

- `tb_mgmt_command`, "command cycles at the fastest register answer": READ 50 + 11 n and WRITE
  50 + 14 n (were 50 + 10 n and 50 + 13 n). With the old figures it failed on the new engine:
  `READ 1 61, READ 64 754, WRITE 1 64, WRITE 64 946, rejected 40, replay 23`.
- `tb_mgmt_regbus`, "READ of n words in 50 + 12 n cycles on target 3" (was 50 + 11 n).
- `tb_mgmt_command` and `tb_mgmt_regbus` stubs give a payload byte two cycles after its address.
- `tb_mgmt_net`, "payload byte two cycles after its address" (was one), with a second, random
  address between each out-of-order read and its check.
- Cell plant C7 finds the allocator's flush copy in `cell_core.v`.
- Flash plants `reboot-without-good-check` and `address-written-while-busy` find the lines of the
  write stage (`write_data`, `write_valid`, `write_addr`).

Each changed check was seen to fail on the design it must reject:

- `tb_mgmt_net` of this tree on the `mgmt_net.v` of c479b56, whose payload byte comes one cycle
  after its address: `FAIL payload byte two cycles after its address: 69 errors in 584 checks`
  (21 passed, 3 failed).
- `tb_mgmt_regbus` of c479b56 with only its figures set to 50 + 12 n, on the engine of c479b56:
  `FAIL READ of n words in 50 + 12 n cycles on target 3: seven words in 127 cycles` and `one word
  in 61 cycles` (7 passed, 1 failed).
- Cell plant C7 alone (`plant.py tb/unit/cell/plants.txt --only C7`): caught, with `free count back
  to 2,048`, `port counters match the model`, `flush returns every cell` and `flush counts the
  frames it drops` failing.
- The two flash plants alone (`plant.py --only ...`): both caught, `FAIL reboot refused without key
  or good check: no good check, status 00000010` and `FAIL writes while busy ignored: address
  00123400`.

## Not done or not checked

- No new check covers the cycle between `ready` falling and the flush copies, nor the new engine
  state `S_APPLY` by itself. The unit and top-level tests above pass through both.
- The full planted-fault runs (`make mgmtcmd-plant`, `make mgmt-plant`, `make flash-plant`, `make
  cell-plant`, `make link-plant`) were not run, only the three rows above. Every plant text of
  those five tables was checked to be found exactly once in the changed files.
- The flash read path into `lb_rdata` was not changed (see above).
- `make ci`, `make tb-all`, the four-state run and the netlist smoke test were not run on this tree.
- Seed 1 of the full image, the committed seed, misses `ref_clk` by 19 ps in the management
  transmitter (above), so the seed rule of `make pnr` is not met on this tree.
- The cell core's out-of-context runs and the full-design runs shared the machine with other place
  and route jobs, at a load average of 17 to 25.
