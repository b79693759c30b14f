# Reference-clock logic out of context

A clean-checkout `make release` of the release 1.0 head put `ref_clk` at 125.30 MHz against 127 on
seed 1, on a path from the register bus's flash unit address register through the flash and
management read selects and back to a register by the bus (7.98 ns, 6.33 ns of routing). Release
1.0 kept only 1.4% over 127 MHz on its worst seed, so we now time the `ref_clk` logic alone and aim
for about a third over 127 MHz, 169 MHz.

## Setup

`make ref-ooc` synthesizes `flow/ooc/ref_logic.v` and places and routes it with `nextpnr-ecp5
--out-of-context --placer static --threads 1` on seeds 1 to 3 side by side, then runs
`flow/report.py` on each seed with `ref_clk` at 169 MHz, `cell_clk` at 91.44 MHz and `link_clk` at
152.44 MHz. The wrapper holds the register bus with both bridges, the time base, the receive delay
control, the flash controller, the management registers and the MDIO master. The command engine is
left out (its bus outputs are registers, modelled by registers in the wrapper), because its file
belongs to the command protocol work and its own paths were timed with the management port
(*Timing fixes at their causes*). `REF_OOC_MGMT=1` puts the whole management port in its place.

Every run was made on this machine at a load of 14 to 22 on 15 cores, with router1 taking about
15 s a seed. The before run used the release RTL (commit a18d7fb, `rtl/` of 6ed384c) with the same
wrapper. About 5,700 LUTs and 2,800 to 3,150 flip-flops are placed.

## Causes and fixes

**Decoder address registers through a unit's read select (before, seeds 1 and 3).** The worst path
left a register bus unit register and ended in a unit's read data register:

    Source TRELLIS_FF Q rtl/regbus/regbus.v:157      (67,41)
    ... 7 LUTs ...
    Sink   TRELLIS_FF DI rtl/top/rx_delay_ctrl.v:101  (62,43)    6.78 ns (5.12 ns routing)

Yosys merges the decoder's time and delay address registers, and its management and flash address
registers, because each pair has the same input, so one register drives two units' read selects
and is placed between them. This is the path of the release finding. The decoder now registers the
target select a cycle after `rb_req` (as the bridges already did), loads each unit's bus only for
that unit's accesses, and every unit takes its bus into registers of its own and answers two cycles
after `lb_req` (commit 196d050). Local accesses answer in cycle 3 (identity) and 5 (units),
measured in `tb_regbus`.

**Read selects inside the units (steps 1 to 4).** With the bus path gone, the units' own read
selects led:

- `rx_delay_ctrl`: a 9-way select of tap and target, then their compare, into `lb_rdata[16]`
  (7 LUT levels). Each port's word is now kept in a register and the read selects registers
  (commit 5dd761c).
- `mgmt_regs`: a 15-way counter select behind the staged address. The counter is decoded one-hot
  into the stage (commit f19938e), and later the MDIO command too, whose start fanned out to the
  MDIO master's frame enables (commit c54ce51).
- `time_base` and `flash_ctrl` reads: the register is decoded one-hot into the stage (commit
  1f415a3).

**Time base arithmetic (steps 3 and 5).** The compare `since_edge >= EARLY_CYCLES` sat in front of
`accept`, which drives about 70 registers. It is kept as a registered flag that follows the compare
exactly, and `tb_pps` checks the two against each other in every cycle (commit 3b21de9). The time
copy source added 128 ns, compared with 10^9 and subtracted in series (31 carry hops on seed 2 of
step 4). It now decides the wrap on `nanoseconds` and takes both sums side by side (commit
ee45dae), proved equal to the previous time base with `equiv_make`, `equiv_simple -seq 2` and
`equiv_induct`: 1,150 of 1,150 equivalence cells proven. The same proof with the wrap compare made
strict leaves one cell unproven and fails.

## Results

`ref_clk` in MHz, target 169. The clocks of the bridges' far sides pass by 56% or more on every run,
and no run has a hold violation.

| run | tree | seed 1 | seed 2 | seed 3 |
| --- | --- | --- | --- | --- |
| before | a18d7fb (release RTL) | 147.58 | 149.66 | 147.08 |
| step 2 | 196d050, bus stage and registered select | 150.63 | 152.65 | 141.32 |
| step 3 | 5dd761c, receive delay words, early flag | 155.59 | 158.48 | 157.48 |
| step 4 | f19938e, one-hot counter select | 166.03 | 166.47 | 165.86 |
| step 5 | ee45dae, time copy sums | 159.54 | 164.80 | 171.85 |
| step 6 | 1f415a3, one-hot time and flash reads | 156.25 | 176.62 | 173.94 |
| step 7 | c54ce51, MDIO start registered | 166.06 | 174.19 | 166.44 |

Step 1 (196d050 with an earlier wrapper that held the command engine) gave 148.94, 153.00 and
140.81 MHz, against 133.48, 134.28 and 146.86 MHz for the release RTL in the same wrapper. Those two
runs are not reproducible from this tree, since the wrapper no longer holds the engine.

The spread between steps with unrelated changes (seed 1 from 166.03 to 159.54 MHz between steps 4
and 5) is the placer's, so a single seed says little. Step 7 meets 169 MHz on seed 2 only.

## What limits it

On seeds 1 and 3 of step 7 the worst path lies inside the flash controller's update path, which
must stay as release 1.0 has it:

    seed 1  Source TRELLIS_FF Q rtl/flash/flash_ctrl.v:256 (sequence)  (40,52)
            ... 5 LUTs ...
            Sink   window LUT RAM WRE                                  (52,43)   6.02 ns (4.46 ns routing)
    seed 3  Source TRELLIS_FF Q rtl/flash/flash_ctrl.v:602 (register writes)
            ... 6 LUTs ...
            Sink   TRELLIS_FF CE rtl/flash/flash_ctrl.v:256 (sequence)  (45,59)   6.01 ns (4.53 ns routing)

The first is the page window's write enable, decoded from the sequence state and the write stage
and fanned out to both copies of the window (Yosys keeps one copy for each read port). The second
is the command decode from the write stage into the sequence's enables. Decoding the command and
window writes into the write stage, as the units' reads now are, would shorten both, but it changes
the update path's logic, which must stay as release 1.0 has it, so we neither made nor timed it. The
best figures are therefore 166.06, 174.19 and 166.44 MHz, 31% to 37% over 127 MHz, and the 169 MHz
aim is missed on seeds 1 and 3 by up to 0.11 ns.

## With the whole management port

`make ref-ooc REF_OOC_MGMT=1` on c54ce51 places 9,506 LUTs and 3 EBR with `mgmt_rx_clk` at
125 MHz. `ref_clk` reaches 164.47, 153.87 and 158.63 MHz on seeds 1 to 3, `mgmt_rx_clk` 236.69,
233.05 and 230.79 MHz. The worst paths are the flash sequence into its own enables (seed 1, 6.09 ns
with 4.61 ns of routing), the flash write stage into the sequence (seed 3, 6.30 ns) and, on seed 2,
the command engine's answer registers (`mgmt_command.v:273`) into the enables of its state block
(6.50 ns with 5.02 ns of routing). None of them passes through the register bus or a unit's read
select. The engine was left as it is.

## Checks

- `flow/report.py` fails the target on any seed under its clock, on a clock that is missing from the
  report (`--expect mgmt_rx_clk=125` on the registers-only report) or constrained to another value
  (`--expect ref_clk=150`), and on a missing report. Each was seen failing on these runs.
- `tb_regbus` measures the ack cycle of every access against the table in the *Specification*
  (Register bus timing), checks that no unit read returns its model's poison word and that one unit
  sees at least five idle cycles between requests. Plants that answer a cycle early or late, start
  an access twice, or skip the registered select each fail it, as does a cell bridge latency of 4.
- `tb_pps` checks the early flag against the compare in every cycle, and a plant that sets the flag
  a cycle late fails it (84 of 21.6 M checks).
- On the RTL of c54ce51: `make lint`, `make capture-test` (12 benches), `make flash-test` (3 runs),
  `make mgmtcmd-test`, `make mgmt-test`, `make top-models-test` (with `tb_rx_delay`, 555,110 checks
  in Icarus and Verilator), `make tb-fourstate` (43 of 43) and `make tb-short` (6,259 passed, 0
  failed) all pass. The planted faults of the capture area (58 of 58), the flash controller (26 of
  26), the command engine and registers (29 of 29) and the receive delays (9 of 9) are caught.

## Not run

- The full design was not placed and routed with these changes, so the 125.30 MHz finding is not
  yet shown cleared on the full die.
- The flash controller's update path and the command engine were not changed, so their paths
  above stay as the limit.

## Flash controller paths

We then shortened the flash controller's own paths, which limited seeds 1 and 3 above and seed 1
of the first full place and route of the upgrade (126.17 MHz against 127, nine LUT levels from the
page window's read port through the step handshake into the window's write enable). The before run
is the tree of 2375360, which holds the register bus change and the histogram RTL, so its figures
differ from step 7. nextpnr loses the flash registers' names in this netlist, so the endpoints below
are given by the always block that yosys records for them.

    before, seed 1  Source TRELLIS_FF Q flash_ctrl.v:256 (sequence)
                    ... 5 LUTs ...
                    Sink   TRELLIS_FF CE flash_ctrl.v:256 (sequence)      6.01 ns (4.53 ns routing)
    before, seed 3  Source TRELLIS_FF Q flash_ctrl.v:121 (write_data[19], reboot key)
                    ... 5 LUTs ...
                    Sink   TRELLIS_FF DI flash_ctrl.v:256 (sequence)      6.55 ns (5.26 ns routing)

The changes are:

- The step engine registers its last-slot flag from phase 2 instead of decoding it from the phase
  and slot count, so `step_ready` is two flip-flops deep (commit cbcd30f). `equiv_make`,
  `equiv_simple -seq 2` and `equiv_induct` against the previous engine prove 56 of 56 equivalence
  cells. With the flag planted from phase 1 one cell stays unproven and the proof fails.
- The write stage holds the write decoded: a start flag for codes 1 to 5, a reboot flag, the reboot
  key compare, a page window flag and a one-hot register select. Bytes of a read command reach the
  window a cycle after `rx_valid` from registers of their own (commit d126fd2).
- The range (`op_last`) and the refusal flags follow `FLASH_ADDRESS` and `FLASH_LENGTH` in every
  cycle, two stages behind, and the judgement state reads flags instead of the 17-bit page compare
  (commit 90f10c7). The registers change only while idle and a command is judged two cycles after
  its write stage, so the flags have settled even after a write in the cycle before the command.

A first version also put bus writes to the window behind a register. It reached 181.98, 178.64 and
182.08 MHz but failed `flash-test-slow` (register reads and writes, page word 63), because the
testbench reads a window word back in the cycle after writing it. We dropped it, and bus writes
land at the end of the write stage as before.

| run | tree | seed 1 | seed 2 | seed 3 |
| --- | --- | --- | --- | --- |
| before | 2375360 | 166.44 | 170.39 | 152.63 |
| step 8 | d126fd2, decoded write stage, registered read bytes | 184.54 | 157.98 | 170.56 |
| step 9 | 90f10c7, registered range flags | 178.06 | 174.67 | 180.54 |

Step 8 missed on seed 2, again inside the flash sequence (6.33 ns, 4.86 ns of routing, through the
logic of the `fetch_index` enable into a sequence register's CE), which the range flags removed.
Step 9 passes 169 MHz on every seed, by 3.4% to 6.8%, and no flash path leads any seed:

    seed 1  u_time_base.advance -> u_time_base.nanoseconds      5.62 ns (2.84 ns routing)
    seed 2  u_time_base.nanoseconds -> u_time_base.nanoseconds  5.72 ns (3.17 ns routing)
    seed 3  u_regbus mgmt write stage -> u_regbus.to_mgmt       5.54 ns (4.24 ns routing)

The other clocks pass with 77% or more, and no run has a hold violation.

### Flash checks

- `make flash-test` passes its three runs on 90f10c7 (20, 20 and 2 checks passed, none failed).
- `make flash-plant` on 90f10c7 catches 26 of 26 planted faults, each by its named check. Three
  plants name lines that moved (the reboot key, the busy gate of register writes and the window
  lanes of a read), so their original and planted text follow the new lines with the same fault.
- `make flash-trace-compare FLASH_TRACE_REF=2375360` failed because the unit testbench drove the
  bus on the clock edge, and in Verilator the older controller's write stage then took each write a
  cycle earlier than this one's. With the testbench driving 1 ns after the edge, the bus answer and
  pins of the slow run are equal in every cycle (runs/flash/trace-compare.md).

### Not run

- The full design was not placed and routed, so the 126.17 MHz miss of the first upgrade run is
  not yet shown cleared on the full die.
- `make tb-top` with `flash_update`, `flash_cut`, `flash_corrupt`, `flash_shipping` and
  `flash_under_load` was not run on these changes.
- `REF_OOC_MGMT=1` was not run.
- The synthesis log warns that `u_regbus.hist_bridge` has no driver for `far_ready` and `lb_rdata`
  in this wrapper, so the histogram bridge's paths are not timed here.

## Release 1.1 RTL

`make ref-ooc` and `make ref-ooc REF_OOC_MGMT=1 REF_OOC_SEEDS="1 2 3 4"` on e1670e1, whose rtl/ is
that of the release 1.1 commit 8681e70, at a load of 3 to 5:

| run | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| reference logic, 8681e70 | 176.62 | 166.44 FAIL | 178.86 | |
| with the management port, 8681e70 | 179.86 | 171.64 | 168.92 FAIL | 168.38 FAIL |
| reference logic, write decode registered | 176.77 | 181.79 | 171.12 | |
| with the management port, write decode registered | 175.90 | 177.78 | 174.13 | 178.35 |

Figures are `ref_clk` in MHz against 169. The misses of seeds 2 and 4 ended in the enables of
`rx_delay_ctrl`'s nine target registers:

    seed 2  bus stage -> CCU2C x4 (address range compare) -> 3 LUT4 -> u_rx_delay.target[8] CE   5.92 ns (4.10 routing)
    seed 4  u_rx_delay.limit ... -> u_rx_delay.target[8]                                          5.94 ns (4.03 routing)

Release 1.1's seed 1 on the full device has its worst `ref_clk` path into the same unit (7.44 ns,
5.79 ns of routing, into the enable of `u_rx_delay.limit`), and the register bridge changes of the
release made the reference logic larger around it. The write select of each port and the read range
are now registers decoded from `lb_addr` in the bus stage, so a write still acts a cycle after
`lb_req` and a read answers a cycle after that. Seed 3 of the management run (168.92 MHz) ended in
the management receive FIFO's word into a header compare and now passes at 174.13 MHz, with its worst
path from the reply RAM. The worst path of the reference logic's seed 3 is the time base's
`advance` into `nanoseconds` (5.84 ns), as before.

`make top-delay-test` gave 555,110 checks passed, 0 failed, in Icarus and in Verilator, and
`make top-delay-plant` caught 9 of 9 plants. `make tb-top CASE=rx_delay_sweep` passed 1,043 checks.
The full device has not been placed and routed with this change at the time of this section.

Synthesis of the whole design then warned of three conflicting drivers of the loop variable `port`,
shared by the three always blocks of `rx_delay_ctrl` (two before the change). Each block now has its
own loop variable. `make equiv EQUIV_FILE=rtl/top/rx_delay_ctrl.v EQUIV_REF=d52d15d` proved the
module equal to the registered decode's first commit, 401 of 401 equivalence cells, and the warning
is gone from a synthesis of the unit alone.

The same warning came from `flash_ctrl`, whose write and read stages shared the loop variable
`select`. The read stage now has `read_select`, and `make equiv EQUIV_FILE=rtl/flash/flash_ctrl.v
EQUIV_REF=c5ab317` proved the module equal to its previous commit, 734 of 734 cells.

## Management register read select

r18 seed 4 missed `ref_clk` on the read of `mgmt_regs`, from its bus stage into `lb_rdata` through
eight LUT levels, and seed 3 passed the same path by 0.3%. The unit now decodes every read source
into the bus stage: 15 counter selects, five setting selects and the MDIO status select, one-hot,
and a registered read flag that enables `lb_rdata`. The read word is the AND-OR of the selects, so it
still answers two cycles after `lb_req` with the registers as they stand one cycle after it. An
unmapped offset selects nothing and reads zero. The write decode keeps `bus_addr`.

On the whole design's synthesis (`make synth` on the tree of 3c5038f) the deepest path into
`mgmt_regs`' `lb_rdata` is five LUT levels from a select of the bus stage, counted on the netlist's
LUT4 cells. On the unit alone `synth_ecp5 -nowidelut` gives five levels before and three after.

`make ref-ooc REF_OOC_MGMT=1 REF_OOC_SEEDS="1 2 3 4"` on the tree of 3c5038f:

| seed | `ref_clk` | worst `ref_clk` path |
| --- | --- | --- |
| 1 | 170.50 | flash controller, `sector_protected` into the write stage |
| 2 | 175.25 | management receive FIFO's load into the network layer's decision |
| 3 | 168.49 FAIL | command engine, `answer_advance` into `access_wdata` |
| 4 | 175.87 | network layer's offset into its decision |

The management register read is the worst path on no seed, and out of context the figures spread
over the same range as before (167.00 to 178.35 MHz on this run and the two before it), so this run
does not rank the change. The earlier try of the same change outside the tree gave 167.00, 172.06,
176.96 and 169.29 MHz, with its worst paths in the network layer's decision (seeds 1 and 3), the time
base and the flash controller, again none in `mgmt_regs`. Seed 3's miss, 0.02 ns, is in the command
engine, which this change does not touch. The change was taken for the full device, where the read
was the worst path on two seeds of r18.

`make mgmtcmd-test` passed (51 and 11 checks) and `make mgmtcmd-plant` caught 46 of 46 plants with 62
of 62 checks seen failing, the read plants R1 to R3 among them.
