# Place and route of the histogram upgrade

Every run here uses the release flow (runs/top/pnr-release.md) with the upgrade's checks: the
histogram cells constrained into X 2 to 23, Y 51 to 92 and every base cell out of it
(`flow/keepout.py`), the frozen pin file and clock plan on each seed (`flow/frozen.py`), and the
time reload toggle read from the routed SDF (`flow/crossings.py`). `ref_clk` is constrained at
127 MHz, so `cell_clk` is timed at 91.44 MHz and `link_sclk` at 152.44 MHz. A seed passes when
nextpnr, the clock report, the crossing check, the floorplan check and the frozen check all pass.

## u1: first run of the whole upgrade

A scratch merge of the histogram unit, its wiring (writer events, cell registers, cell core stages,
target 5 bridge), the registered read path of the reference register units and `HIST_READ`, as they
stood at the time. The scratch tree was not kept; its writer binning and register units are earlier
versions than those of the next run. Four
seeds side by side at a machine load of 15 to 21. Seed 4 was stopped in routing after 2,700 s of
router1 with 22,531 arcs left, once seeds 1 to 3 had shown what follows.

| clock | target | seed 1 | seed 2 | seed 3 |
| --- | --- | --- | --- | --- |
| `ref_clk` | 127 MHz | 126.17, FAIL | 123.26, FAIL | 127.52 |
| `cell_clk` | 91.44 MHz | 97.60 | 100.14 | 100.88 |
| `link_sclk` | 152.44 MHz | 185.63 | 173.70 | 160.88 |
| `mgmt_rx_clk` | 125 MHz | 228.89 | 217.20 | 214.18 |
| receive clocks | 125 MHz | 153.52 or more | 147.17 or more | 155.64 or more |
| hold violations | | 0 | 0 | 0 |
| crossings | | fail (receive delay control 8.13 and 8.15 ns) | fail (8.02 ns) | fail (8.07 to 8.27 ns) |
| floorplan | | pass | pass | pass |
| frozen | | pass | pass | pass |
| router1 | | 2,103 s | 2,571 s | 2,270 s |

The histogram area held 4,589 histogram cells and no base cell on every seed, with the 16 EBR of
the unit on 16 of its 18 sites; 138 cells followed the region of their carry chain or DI LUT. Every
seed used 53,005 TRELLIS_COMB (63%), 16 DP16KD more than release 1.0 (135), and twelve globals.

Three causes were read from the reports.

- `ref_clk` on seed 1: 7.93 ns (6.09 ns routing, nine LUT levels) inside the flash controller, from
  a register beside its CRC through the page window read and the SPI take logic to the clock enable
  of the window's fetch register. On seed 2: 8.11 ns (6.10 ns routing, nine LUT levels) inside the
  command engine, from `answer_rdata` through its access data logic into a state enable. The
  release 1.0 finding (the bus's address registers through a unit's read select and back) no longer
  appears on any seed. The out-of-context run of the reference-clock logic shows the same two
  units as its limit (runs/top/ref-logic-ooc.md).
- Crossings: the MOVE and DIRECTION stage registers of a receive port, which must sit beside the
  pins because the crossing is bounded at one `ref_clk` period, were placed up to 11 rows away
  (seed 3, `capture[1].u_pins.stage_direction` at X87/Y84). nextpnr does not time the route into
  the DELAYF, so nothing pulls the stage toward its pins. Release 1.0's r11 already had 7.29 to
  7.58 ns on these nets.
- The time reload toggle stayed at 3.19 to 5.92 ns of its 10.81 ns bound.

Fixes that followed: the floorplan now fixes each port's stage pair in the first slice row inside
its pins' edge (`flow/floorplan.py`), and the flash controller and the command engine get their
decisions registered a cycle earlier (runs/top/ref-logic-ooc.md, runs/top/mgmt-ooc.md).

## r12: the merged upgrade with the fixed delay stages, stopped

Commit 2375360 (the merged upgrade and the fixed MOVE and DIRECTION stages, before the flash
controller and command engine changes), four seeds at a machine load of 13 to 17. It was stopped in
routing after about 1,500 s of router1 on each seed (15,699 to 18,090 arcs left), once the flash and
engine changes had been timed out of context, because their run (r13) supersedes it. No figure of
r12 is used.

## r13: with the flash controller and command engine decisions registered

Commit 03c5014: the merged upgrade, the fixed delay stages, the flash controller's decodes moved into
its write stage (runs/top/ref-logic-ooc.md, Flash controller paths) and the command engine's answer
decision registered (runs/top/mgmt-ooc.md). `make pnr SEEDS="1 2 3 4" -j4` in a clean clone, at a
machine load of 8 to 17 from test runs beside it; wall time 70 min 27 s.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127 MHz | 137.04 | 135.19 | 137.08 | 138.58 |
| `cell_clk` | 91.44 MHz | 101.54 | 100.02 | 102.22 | 98.10 |
| `link_sclk` | 152.44 MHz | 173.16 | 180.21 | 154.75 | 160.82 |
| `mgmt_rx_clk` | 125 MHz | 185.91 | 191.98 | 161.76 | 209.07 |
| receive clocks | 125 MHz | 157.95 or more | 155.04 or more | 155.98 or more | 158.15 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| result lines | | all five 0 | all five 0 | all five 0 | all five 0 |
| crossings | | 23 of 23 | 23 of 23 | 23 of 23 | 23 of 23 |
| receive delay stages | 8.00 ns | 2.59 ns | 2.59 ns | 2.56 ns | 2.56 ns |
| time reload toggle, worst d | 10.81 ns | 5.90 ns | 5.60 ns | 5.91 ns | 5.93 ns |
| router1 | | 2,800 s | 2,563 s | 2,080 s | 2,224 s |

On every routed seed the histogram area held the 3,970 histogram cells and no base cell, the unit's
16 EBR sat on 16 of the area's 18 sites, the twelve clocks kept the globals of release 1.0 and the
frozen check passed. The routed design takes 50,790 TRELLIS_COMB (60.7%), 4,796 more than release
1.0's r11, and 135 DP16KD. Every seed meets every clock, hold, every crossing, the histogram area and the frozen pin file and
clock plan. `ref_clk` now keeps 6.4% or more on every seed, where r11 kept 1.4% to
3.5%, and the release 1.0 finding and the two paths of u1 are gone from its worst paths.

After the run the crossing check was changed to list each register bridge on its own row and to
require both directions of each. Run again on the four routed seeds (`flow/crossings.py
report.json --sdf routed.sdf`), it lists 25 rows, all inside their bounds; the histogram bridge's
worst nets are 1.98 to 2.30 ns of 22.22 ns toward the cell domain and 1.37 to 1.71 ns of 16.00 ns
back. On release 1.0's r11 seed 1 report it fails for want of the histogram bridge rows, as it must.

The tree's identity is that of 03c5014. Later commits change test targets in mk/ and flow/ checks,
which are build inputs, so a synthesis of the head names a later commit in `COMMIT`; rtl/ and the
constraints are those of the run.

## r14: release 1.1 commit with the held flags, RX_ER and the skip-count trim

Commit 07bd0b2 (`RELEASE` 1.1): rtl/ of r13 plus `unit_hold` on every FIFO and bridge side, the
register bridges' refusal of a request met by a far reset, RX_ER before the SFD, the management
decode ending at 16'h018 and the capture port's skip-count bit tests. Seed 1 ran inside `make
release` in a clean clone, seeds 2 to 4 as `make pnr SEEDS="2 3 4" -j3` beside it, with
`tb-all`, `tb-plants`, `tb-full` and the netlist run at a load of 8 to 14. Each seed took 34 min.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 124.55 FAIL | 134.48 | 132.77 | 138.39 |
| `cell_clk` | 91.44 | 98.58 | 101.78 | 96.87 | 98.85 |
| `link_sclk` | 152.44 | 159.39 | 147.12 FAIL | 173.04 | 133.01 FAIL |
| `mgmt_rx_clk` | 125.00 | 152.70 | 217.39 | 158.00 | 215.15 |
| receive clocks | 125.00 | 152.18 or more | 163.56 or more | 162.47 or more | 161.92 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings, floorplan, frozen | | 29 of 29, pass, 4 of 4 | 29 of 29, pass, 4 of 4 | 29 of 29, pass, 4 of 4 | 29 of 29, pass, 4 of 4 |

Only seed 3 met every clock, so the release stopped on seed 1. The three misses:

    seed 1  ref_clk    8.03 ns (6.19 routing)  rb_addr from the command engine -> u_regbus select_unit, 8 LUTs
    seed 2  link_sclk  6.80 ns (5.14 routing)  a link status register -> u_link.lb_rdata, 7 LUTs
    seed 4  link_sclk  7.52 ns (6.04 routing)  output FIFO mid_move -> in_first -> mid_move, 6 LUTs

yosys on regbus alone gives five LUT levels from `rb_addr` to `select_unit`, where the decode that
ended the management map at 16'h01C gave four. `select_unit` is now the OR of the four registered
unit selects, equal to the old register in every cycle, and the depth is four again. The link's read
data had five LUT levels behind it (address compare and mux); the address is now decoded into one
select register a register in the first cycle and the read data is an AND-OR of registers, two
levels, in the same cycle as before. The seed 4 path is the ready chain from the link's staging
through the output FIFO's three output stages, which r13 also ran close on one seed (154.75 MHz);
it was not changed, because cutting it costs throughput or a skid stage whose analysis did not fit
before the next run.

## r15: release 1.1 commit 8681e70

The fixes of r14 above, nothing else. Seed 1 ran inside `make release` in a clean clone of 8681e70
(runs/release/1.1.md), seeds 2 to 4 as `make pnr SEEDS="2 3 4" -j3` in the working tree at the same
commit, beside `tb-all`, `tb-plants`, `tb-full`, the netlist run and line coverage, at a load of 6 to
11. Every seed took 27 to 31 minutes.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 134.32 | 137.16 | 142.49 | 138.29 |
| `cell_clk` | 91.44 | 101.46 | 101.36 | 98.84 | 98.14 |
| `link_sclk` | 152.44 | 167.20 | 163.80 | 167.93 | 166.17 |
| `mgmt_rx_clk` | 125.00 | 219.30 | 211.37 | 215.98 | 174.70 |
| receive clocks 0 to 7 | 125.00 | 155.09 or more | 155.40 or more | 158.73 or more | 152.70 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings | | 29 of 29 | 29 of 29 | 29 of 29 | 29 of 29 |
| histogram bridge, worst net toward ref / cell | | 1.73 / 1.97 ns | 1.87 / 2.05 ns | 1.74 / 1.96 ns | 1.71 / 1.96 ns |
| time reload toggle, worst | 10.81 ns | 5.81 ns | 5.60 ns | 5.82 ns | 5.91 ns |
| histogram area | | 3,975 inside, 0 base cells in it | the same | the same | the same |
| frozen pin file and clock plan | | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |
| result lines | | all 0 | all 0 | all 0 | all 0 |
| router1 | | 904 s | 949 s | 1,044 s | 896 s |

Every seed meets every clock and hold, with the twelve clocks on the globals of release 1.0. The
routed design takes 49,721 TRELLIS_COMB (59%), 1,069 fewer than r13 after the skip-count trim, and
135 DP16KD. The seed 4 path of r14 (the output FIFO's ready chain) was not changed, and its worst
`link_sclk` path on seed 4 now passes at 166.17 MHz, so the chain stays a placement risk.

## r16: registered RX_DELAY write decode

Commit ed82c81's synthesis inputs (rtl/ of 8681e70 with `rx_delay_ctrl`'s write select and read range
decoded into its bus stage, and a loop variable for each always block there and in `flash_ctrl`),
`make pnr SEEDS="1 2 3 4" -j4` in the working tree, beside two testbench searches and the cell
core out of context, at a load of 10 to 15. 25 min of wall time.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 137.76 | 137.57 | 137.68 | 136.07 |
| `cell_clk` | 91.44 | 90.63 FAIL | 97.30 | 100.31 | 101.74 |
| `link_sclk` | 152.44 | 171.56 | 166.25 | 168.10 | 176.46 |
| `mgmt_rx_clk` | 125.00 | 201.05 | 207.04 | 207.00 | 172.18 |
| receive clocks 0 to 7 | 125.00 | 157.63 or more | 169.18 or more | 152.84 or more | 160.57 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings, floorplan, frozen | | 29 of 29, pass, 4 of 4 | the same | the same | the same |

`ref_clk` rose on every seed (136.07 to 137.76 MHz against 134.32 to 142.49 in r15, and the worst
seed from 134.32 to 136.07). The committed seed missed `cell_clk`:

    seed 1  cell_clk  11.03 ns (8.87 routing)
      capture[2].u_port.crossing_fifo.read_hold.hold (15,7)
      -> 3.96 ns -> ports[2].writer: refused_frame, refused, chain_drop, take (44,59), 4 LUT4
      -> 2.31 ns -> capture[2].u_port.crossing_fifo.deep_load (39,23) -> deep_rd_next carry -> deep_rd_ptr

The held flag of the crossing buffer's read side clears the buffer's registers beside the capture
port and is also read by the writer in the cell core, whose pop goes back into the buffer in the
same cycle, so one flop sits between two groups that the placer keeps far apart. Release 1.1's
seed 1 has the same path as its worst `cell_clk` path at 9.86 ns (7.69 ns of routing), so it is a
placement risk of the release RTL that the new netlist brought over the limit, not a path that the
decode change made. The writer now reads a copy of the flag in a flop of its own (r17).

## r17: the writer reads a copy of the held flag

Commit bfd8719's synthesis inputs: r16's plus the copy of each crossing buffer's read-side held flag
(`unit_hold` with `COPY`), which `make hold-copy-proof` proves equal to the flag in every cycle.
`make pnr SEEDS="1 2 3 4" -j4` in the working tree, beside `make tb-all` and two testbench searches,
at a load of 10 to 13. 26 min of wall time.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 138.12 | 136.04 | 139.39 | 131.72 |
| `cell_clk` | 91.44 | 104.40 | 104.41 | 103.28 | 105.12 |
| `link_sclk` | 152.44 | 174.64 | 167.17 | 173.01 | 142.47 FAIL |
| `mgmt_rx_clk` | 125.00 | 196.93 | 164.91 | 159.44 | 212.18 |
| receive clocks 0 to 7 | 125.00 | 160.67 or more | 156.89 or more | 159.46 or more | 158.13 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings | | 29 of 29 | 29 of 29 | 29 of 29 | 29 of 29 |
| histogram bridge, worst net toward ref / cell | | 1.37 / 2.00 ns | 1.74 / 2.18 ns | 1.66 / 1.97 ns | 1.52 / 2.16 ns |
| time reload toggle, worst | 10.81 ns | 5.24 ns | 5.62 ns | 5.90 ns | 5.71 ns |
| histogram area | | 3,978 inside, 0 base cells in it | the same | the same | the same |
| frozen pin file and clock plan | | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |
| router1 | | 790 s | 914 s | 892 s | 947 s |

`cell_clk` now has 13% to 15% of margin on every seed, against 6.4% to 11.3% in r16 and 7.3% to 11.0%
in r15. The committed seed and seeds 2 and 3 meet every clock. Seed 4 missed `link_sclk` on the
output FIFO's ready chain, the path of r14's seed 4:

    seed 4  link_sclk  7.02 ns (5.54 routing)  u_link.output_fifo register (9,49) -> 5 LUT4 through
            u_link.in_first at (25,53) and (20,50) -> back to (9,49)

The chain was not changed in r15, r16 or r17, so it stays a placement risk of every netlist. The
routed design takes 49,632 TRELLIS_COMB on every seed and 135 DP16KD. `make tb-all` on the same
RTL passed 46 of 46 cases with 259,048 checks, the count of the release.

## r18: the head, with the exact scaled PPS phase

Commit e39d26a's synthesis inputs: r17's plus `time_base` keeping a PPS edge's phase in units of
2^-`PERIOD_SHIFT` ns (proved equal, register for register, to the released module at the device's
parameters) and two lint comments. `make pnr SEEDS="1 2 3 4" -j4` in the working tree, beside
`make tb-all` (50 cases), the netlist build and a CI run, at a load of 10 to 14.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 136.28 | 131.87 | 127.44 | 125.16 FAIL |
| `cell_clk` | 91.44 | 98.54 | 104.99 | 105.22 | 102.75 |
| `link_sclk` | 152.44 | 161.03 | 181.06 | 163.93 | 161.66 |
| `mgmt_rx_clk` | 125.00 | 145.52 | 217.58 | 137.80 | 178.57 |
| receive clocks 0 to 7 | 125.00 | 157.26 or more | 158.35 or more | 158.98 or more | 149.70 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings, floorplan, frozen | | 29 of 29, pass, 4 of 4 | 29 of 29, pass, 4 of 4 | the same | the same |
| histogram bridge, worst net toward ref / cell | | 1.56 / 1.98 ns | 1.74 / 1.97 ns | 1.57 / 2.00 ns | 1.61 / 2.14 ns |
| time reload toggle, worst | 10.81 ns | 5.77 ns | 5.91 ns | 6.12 ns | 5.96 ns |
| router1 | | 2,530 s | 1,588 s | 1,258 s | 1,229 s |

The committed seed routed last, in 2,530 s of router1, after 16,043 wires were still overused at
1,576 s, and met every clock. The routed design takes 49,683 TRELLIS_COMB on every seed. `ref_clk`
fell on every seed against r17 (131.72 to 139.39 MHz), and seed 4 missed it on a register read path
of eight LUT levels:

    seed 3  7.85 ns (6.01 routing)  mgmt_regs bus stage at (97,86) -> 8 LUT4 between (94,80) and (108,83) -> mgmt_regs lb_rdata
    seed 4  7.99 ns (6.15 routing)  mgmt_regs bus stage at (101,84) -> 8 LUT4 up to (108,80) -> mgmt_regs lb_rdata

The cell names that nextpnr reports come from nets of other units, so the ends were read from the
routed netlist's source attributes: on both seeds a register of the bus stage of `mgmt_regs`
(`bus_addr`, `bus_req`, `bus_we`) and its `lb_rdata`. The read is a 12-bit `case` on
the staged address beside a 15-way AND-OR of the counters, eight LUT levels, where the other units
now decode their read selects into the stage. The unit has not changed since release 1.0. Its read
select is the next change to make, and it was not made before this record.

A try at that change, outside the tree: `mgmt_regs` with six registered setting selects beside the
counter selects and `lb_rdata` an AND-OR of both, with `bus_addr` kept for writes. `make
mgmtcmd-test` passed (51 and 11 checks). `make ref-ooc REF_OOC_MGMT=1 REF_OOC_SEEDS="1 2 3 4"` gave
`ref_clk` 167.00 (FAIL), 172.06, 176.96 and 169.29 MHz against 169, where the head gives 175.90,
177.78, 174.13 and 178.35 MHz, so it was not taken into the tree, and the full device was not
placed and routed with it. Its unit plants on the old read lines were not moved or run.

## r19: stopped

`make pnr SEEDS="1 2 3 4" -j4` on 3c5038f, the read select alone, was stopped during placement once
the output FIFO changes below were ready, so that one run would carry every fix. It gave no figure.

## r20: read select, output FIFO ready and read count

Commit a84f533's synthesis inputs: r18's plus `mgmt_regs` decoding every read source into its bus
stage (runs/top/ref-logic-ooc.md), the link's `in_ready` from staging registers only, and the output
FIFO's read-count terms as one carry chain each (runs/link/ready-chain.md). `make pnr SEEDS="1 2 3
4" -j4` in the working tree, 28 min, beside `make tb-all`, the netlist run and `make tb-plants`, at a
load of 4 to 9.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 137.44 | 138.39 | 140.55 | 145.12 |
| `cell_clk` | 91.44 | 96.39 | 103.98 | 102.29 | 97.63 |
| `link_sclk` | 152.44 | 141.18 FAIL | 175.93 | 161.34 | 166.09 |
| `mgmt_rx_clk` | 125.00 | 208.07 | 208.20 | 214.73 | 200.60 |
| receive clocks 0 to 7 | 125.00 | 151.54 or more | 158.13 or more | 160.51 or more | 160.03 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings, floorplan, frozen | | 29 of 29, pass, 4 of 4 | the same | the same | the same |
| time reload toggle, worst | 10.81 ns | 5.87 ns | 5.65 ns | 5.78 ns | 5.66 ns |

`ref_clk` rose on every seed (137.44 MHz or more, against 125.16 to 136.28 in r18), and its worst
paths left `mgmt_regs`: the management network layer's offset into its frame-kind decision on seeds 1
to 3 (7.12 to 7.28 ns), and on seed 4 a receive delay direction register into its stage beside
the pins (6.89 ns, 6.50 ns of routing). Seed 1 missed `link_sclk` on
the read side's Gray-to-binary decode of the output FIFO's write pointer, which the read-count change
left as the longest logic behind the FIFO's synchronizer:

    seed 1  link_sclk  7.08 ns (5.43 routing)  wr_gray_sync -> 7 LUT4, (25,57) (25,51) (26,60) (22,49) (23,49) (26,56) -> wr_ptr_seen

yosys maps the decode as a ripple, one LUT a bit, and the placer spread it over ten rows. Two forms
that keep the decode in one cycle were tried on the FIFO alone before the next run. A `(* keep *)` on
four-bit group sums, and the per-bit XOR reductions in place of the ripple, both left five LUT levels
from the synchronizer to `wr_ptr_seen` in `synth_ecp5 -nowidelut`, the same as the ripple, so neither
went in. The decode now spans two read cycles (`COUNT_STAGE`, runs/link/ready-chain.md). The pnr logs
of r20 were overwritten by r21; the figures above come from the saved summaries and checks, and the
router times were not kept.

## r21: the head, with the staged write pointer decode

Commit 8cdb54a's synthesis inputs: r20's plus `COUNT_STAGE` on the link's output FIFO
(runs/link/ready-chain.md). `make pnr SEEDS="1 2 3 4" -j4` in the working tree, 24 min, beside `make
tb-all` and the netlist run, at a load of 5 to 9. `make pnr` passed: the committed seed and two others
meet every clock.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 143.37 | 136.56 | 137.40 | 130.26 |
| `cell_clk` | 91.44 | 100.48 | 104.42 | 103.55 | 103.86 |
| `link_sclk` | 152.44 | 161.66 | 158.78 | 162.47 | 145.77 FAIL |
| `mgmt_rx_clk` | 125.00 | 223.36 | 180.77 | 182.58 | 180.15 |
| receive clocks 0 to 7 | 125.00 | 157.46 or more | 160.03 or more | 155.62 or more | 161.66 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings, floorplan, frozen | | 29 of 29, pass, 4 of 4 | the same | the same | the same |
| histogram bridge, worst net toward ref / cell | | 1.95 / 1.96 ns | 1.73 / 2.18 ns | 1.71 / 1.98 ns | 1.52 / 2.21 ns |
| time reload toggle, worst | 10.81 ns | 5.30 ns | 5.51 ns | 5.69 ns | 5.86 ns |
| router1 | | 831 s | 860 s | 714 s | 854 s |

No worst path of any seed runs through the output FIFO's decode or count. Seed 4 missed `link_sclk`
on the link's staging, five LUT4 between a register of the record state (`lvds_link.v` lines 256 to
294) and a staging flag (lines 145 to 169), ends read from the routed netlist's source attributes:

    seed 4  link_sclk  6.86 ns (5.57 routing)  record state (24,65) -> (24,54) -> (24,64) x2 -> (16,50) -> (24,65) staging flag

The logic is the shift decision (`shift` from `in_record`, `source_live`, `half` and the head
entry's flags) into the next staging flags. It sits in one column but for one LUT placed eight
columns away. The worst `link_sclk` paths of seeds 2 and 3 are in the same input and staging logic:
the input entries' control (lines 105 to 121) into the staging flags on seed 2 (6.30 ns), and an
input entry's flag into the input control on seed 3 (6.15 ns).
It was not changed. A form that builds the next flags for both values of `shift` and selects by it
last was proved equal to 8cdb54a by `make equiv` (1,921 of 1,921 cells), but the whole design's
synthesis still gave five LUT levels into the staging flags, the same as before, so it was not
kept and not placed. The worst `ref_clk` paths are now the command engine (seeds 1 and 3), the
reference reset's fan-out (seeds 2 and 4) and none in `mgmt_regs`.

## r22: the staging ring a cycle behind the staging flags

Commit ab7aca2's synthesis inputs: r21's plus the link's staging ring and word mux driven from
registered copies of the staging pointers, the full flag, the input head and the half select
(runs/link/late-ring.md). Seed 1 ran once alone beside `make tb-all` and was then run again by itself
through `make build/top/pnr/seed1/result`, because the make around the first run was stopped before
it wrote the result lines; the figures below are from the second run. Its fmax lines equal the first
run's log; router1 took 1,030 s against 1,238 s in the first run. Seeds 2 to 4 ran side by side (`make -j3`) beside `make tb-all`,
the netlist run, `make tb-plants` and the coverage run, at a load of 5 to 11. `make pnr` then passed
on the four results.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 143.20 | 144.15 | 148.74 | 147.86 |
| `cell_clk` | 91.44 | 103.49 | 98.06 | 98.29 | 100.22 |
| `link_sclk` | 152.44 | 178.99 | 182.88 | 180.77 | 166.28 |
| `mgmt_rx_clk` | 125.00 | 193.91 | 186.15 | 201.17 | 223.36 |
| receive clocks 0 to 7 | 125.00 | 151.98 or more | 155.45 or more | 160.13 or more | 158.96 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings, floorplan, frozen | | 29 of 29, pass, 4 of 4 | the same | the same | the same |
| histogram bridge, worst net toward ref / cell | | 1.61 / 2.03 ns | 1.76 / 1.98 ns | 1.81 / 2.22 ns | 1.86 / 2.24 ns |
| time reload toggle, worst | 10.81 ns | 5.58 ns | 5.93 ns | 5.92 ns | 5.75 ns |
| router1 | | 1,030 s | 983 s | 802 s | 2,198 s |

Every seed meets every clock. `link_sclk` has 9.1% to 20.0% of margin, against -4.4% to 6.6% in r21.
The worst `link_sclk` path of every seed is no longer in the link's staging: it is the link reset
synchronizer's fan-out (415 loads) through two or three LUT4 into the link register bridge
(`reg_bridge.v` lines 202 to 223), read from the routed netlists' source attributes. Seed 1 has 49,735 LUT4, 36,477
flip-flops and 135 EBR (seed 1 of r21: 49,732 LUT4 and 36,465 flip-flops).

## r23: the cell core's FIFO head enable and walk decisions from registers

Commit 855ffad's RTL: r22's plus the cell core change that meets 120 MHz out of context
(runs/cell/ooc-hist.md, fourth attempt). The synthesis names commit 855ffad with the dirty bit set,
because proof files of the next commits lay untracked in flow/probe/ and mk/; they are not read by
synthesis. `make pnr SEEDS="1 2 3 4" -j4` ran the four seeds side by side, beside `make tb-all`, the
netlist run and two formal runs, at a load of 10 to 19, in 52 min with the synthesis.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127.00 | 144.01 | 131.32 | 138.26 | 140.83 |
| `cell_clk` | 91.44 | 103.57 | 97.30 | 101.76 | 103.21 |
| `link_sclk` | 152.44 | 164.02 | 175.81 | 186.39 | 173.64 |
| `mgmt_rx_clk` | 125.00 | 182.32 | 178.73 | 209.78 | 201.17 |
| receive clocks 0 to 7 | 125.00 | 162.15 or more | 154.97 or more | 161.37 or more | 165.78 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings, floorplan, frozen | | 29 of 29, pass, 4 of 4 | the same | the same | the same |
| histogram bridge, worst net toward ref / cell | | 1.74 / 2.04 ns | 1.65 / 1.98 ns | 1.51 / 2.20 ns | 1.72 / 2.22 ns |
| time reload toggle, worst | 10.81 ns | 5.74 ns | 5.71 ns | 5.60 ns | 5.67 ns |
| router1 | | 1,422 s | 1,436 s | 1,501 s | 1,406 s |

Every seed meets every clock. `cell_clk` has 6.4% to 13.3% of margin, against 7.2% to 13.2% in r22,
so the out-of-context gain does not show in the full device, where the worst `cell_clk` paths now
start at held flags and resets: a crossing buffer's held flag into a descriptor FIFO (seed 1,
9.66 ns), a cell reset copy into the cell register bridge (seed 2, 10.28 ns), a crossing buffer's
output word into its read count (seed 3) and a writer's refused-frame flag into its chain drop
(seed 4), read from the report summaries. The worst `link_sclk` paths of seeds 1 and 4 are still
the link reset into the link register bridge (6.10 and 5.76 ns). Seed 1 has 49,734 LUT4, 36,495
flip-flops and 135 EBR (r22: 49,735 and 36,477); the 18 new flip-flops are the cell core's pop
copies, FIFO fill flags and walker flags, and the 810 LUT4 that the core lost out of context are
not lost in the whole design.
