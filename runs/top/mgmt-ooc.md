# Management port out of context at 169 MHz

The first full place and route of the upgrade missed `ref_clk` on seed 2 at 123.26 MHz against
127 MHz. The worst path ran inside the command engine, from its registered bus answer
(`answer_rdata`) through nine LUTs to a flip-flop's clock enable, 8.11 ns with 6.10 ns of routing:

    Source u_mgmt.engine.answer_rdata_TRELLIS_FF_Q_6.Q
    ... 9 LUT4 ...
    Sink   u_mgmt.engine.access_wdata_..._TRELLIS_FF_Q.CE                  8.11 ns (6.10 ns routing)

The reference-clock logic out of context with the whole port (*Reference-clock logic out of
context*, With the whole management port) found the same kind of path on its seed 2 at 153.87 MHz.
We now time `mgmt_port` alone and aim for a third over 127 MHz, 169 MHz, on seeds 1 to 4.

## Setup

    make BUILD=build/s$n ooc UNIT=mgmt_port FREQ=169 SEED=$n      # n = 1 to 4, side by side

`make ooc` synthesizes the unit with `synth_ecp5 -nowidelut` and runs `nextpnr-ecp5
--out-of-context --placer static --threads 1`, so both `ref_clk` and `mgmt_rx_clk` are
constrained to 169 MHz (`mgmt_rx_clk` needs 125). Each seed has its own build folder, from a copy
of the tree taken when its run started. Run times are the wall time of the whole target, synthesis
included, at a machine load of 7 to 16 on 15 cores with up to three of these runs at once.

## Causes and fixes

**Bus answer into the engine's enables.** In `S_ANSWER` the engine decided from the answer registers
whether to set a status (register error, refused, time-out, failed check), whether to move to the
next step and which state followed, and wrote `status`, `step` and `steps_left` there. The enables
of those registers took the 32-bit compare of the check result with the expected CRC, the 8-bit
opcode compares and the poll flags. The engine now works out the decision from the answer registers
in every cycle into four registers (`answer_next`, `answer_advance`, `answer_stop`,
`answer_status`) and one for the compare (`answer_mismatch`), and applies them in `S_APPLY`, the
cycle that already followed `S_ANSWER`. Only the data (read word, check result, bin) is still taken
in `S_ANSWER`. The opcode groups (`register_opcode`, `check_opcode`, `words_out`,
`histogram_opcode`) are registered in `S_CHECK`, once the header is complete. No command takes a
cycle more (commit ddd7185).

**Payload length test in `S_HEADER` (before, seeds 2 and 3).** With the engine as it was, the
out-of-context limit was `length < 11'd16`, which Yosys maps to a carry chain, into the state
enables (`mgmt_command.v:421`, 5.93 ns, 3.90 ns routing). It is now the zero test of
`length[10:4]`, the same function in LUTs (commit ddd7185).

**Receive sum windows (step 1, seed 2).** The network layer added one to the frame offset and
compared the sum into the sum window flags, 17 bits against the IPv4 end (`mgmt_net.v:144` into
`:222`, 5.96 ns). The windows are now compared on the offset itself, against bounds one lower and
against `ip_last`, the offset of the last IPv4 byte. An exhaustive comparison of the old and new
window expressions over every offset (0 to 2047) and IPv4 total length (0 to 65535) found no
difference, and the same comparison fails with the `offset != 2047` term left out (63,501
differences) or the payload window starting at 34 (65,515) (commit a0e0e59).

**Transmit data end (step 2, seeds 2 and 3).** The transmitter compared its data index with
`data_length - 1` into its state enables (`mgmt_tx.v:122`, 5.99 ns). It now keeps `data_last`,
taken when the frame starts (commit a0e0e59).

## Results

`ref_clk` in MHz at 169 MHz, with the worst path and the wall time of each run. No run has a hold
violation.

| run | tree | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| before | 2375360 | no placement | 168.55 | 168.52 | not run |
| step 1 | engine decision and length test | no placement | 167.79 | not run | not run |
| step 2 | and sum windows | no placement | 167.06 | 172.59 | not run |
| step 3 | a0e0e59, and data end | **177.37** | **171.17** | **170.82** | **176.55** |

| seed | ref_clk | mgmt_rx_clk | worst `ref_clk` path | logic levels | time |
| --- | --- | --- | --- | --- | --- |
| 1 | 177.37 | 242.01 | receive FIFO load into `decide_3` (network layer), 5.64 ns, 4.52 ns routing | 4 | 188 s |
| 2 | 171.17 | 238.21 | `mgmt_regs` bus stage into its `lb_rdata`, 5.84 ns, 4.55 ns routing | 5 | 205 s |
| 3 | 170.82 | 239.69 | IPv4 header sum (`mgmt_net.v:692`) into `ip_sum`, 5.85 ns, 3.58 ns routing | carry chain | 219 s |
| 4 | 176.55 | 225.38 | the same sum, 5.66 ns, 3.39 ns routing | carry chain | 164 s |

The port takes 5,100 LUT4, 3,470 flip-flops and 3 DP16KD after step 3 (5,106 and 3,460 before).
No path of the command engine is the worst on any seed. Seeds 2 and 3 keep only 1.3% and 1.1% over
169 MHz.

**Seed 1 did not settle before step 3.** On the trees of before, step 1 and step 2, nextpnr's static
placer kept the block RAM overlap at 33.3% (`overlap: ... RAM=33.3%`) for every iteration. We
stopped those runs after 475 s (2,868 iterations), 309 s and 242 s (1,446 iterations) of wall
time, when seeds 2 and 3 of the same trees had finished in 143 to 175 s. The step 3 netlist placed on seed 1 normally, with
the overlap at 0 within the first minute. This is the failure seen once on seed 3
(*Timing fixes at their causes*), and it depends on the netlist, not the seed, so a later change of
the port may bring it back on any seed.

## Checks

- `make mgmtcmd-test`: `tb_mgmt_command` 51 passed, 0 failed, and `tb_mgmt_regbus` 10 passed,
  0 failed. The cycle checks are exact and unchanged: READ 50 + 11 n and WRITE 50 + 14 n on the
  model bus, HIST_READ 57 + 19 n, READ 50 + 13 n on target 3.
- `make mgmt-test`: net_fast 24 passed, net_slow 24 passed, 0 failed.
- `make mgmtcmd-lint` is clean.
- Planted faults: the eight engine plants on the changed lines are caught (*Command engine,
  management registers and MDIO master*, Answer decision). Two new network plants, the payload
  window one byte late and `ip_last` one high, and the existing `short-padding` on the transmitter
  fail `net_fast` (`make mgmt-plant` with `--only`, 3 passed, 0 failed). The plant script had
  counted these three as caught in 0.4 s, because its copy of the tree lacked the DP16KD model and
  a testbench that did not build was taken for a catch. It now copies `sim/ecp5` and reports a
  plant whose testbench was not built as broken.
- `make host-rtl`: 12 passed, 1 failed. The testbench check `COUNTER_CONTROL [8] clear and [1:0]
  zero after a snapshot` (a cell register) fails, and it fails in the same way on the tree before
  these changes (2375360), so it is not caused by them. It stays a listed miss.

## Not run

- The full design was not placed and routed with these changes, so the 123.26 MHz finding is not
  yet shown cleared on the full die.
- `make ref-ooc REF_OOC_MGMT=1` was not run again.
- The baseline was not run on seed 4, and step 1 not on seeds 3 and 4.

## Afterwards

- The host-rtl miss above was the top-level harness reading `COUNTER_CONTROL` [8] only four times
  after a snapshot; with the histogram sweep covered by [8] the harness now polls up to 40 times,
  and `make host-rtl` on the merged tree passed 13 of 13 (runs/tb/hist-cases.md).
- The 123.26 MHz finding is cleared on the full die: run r13 keeps `ref_clk` at 135.19 to 138.58 MHz
  on all four seeds, and the command engine is on none of its worst paths (runs/top/pnr-upgrade.md).
- Seed 3 alone on the release 1.0 RTL (`make ooc UNIT=mgmt_port FREQ=169 SEED=3`, tree of
  e3ff672, whose rtl/ is release 1.0's) placed in 26 s of simulated annealing with no block RAM
  overlap left and routed at 170.01 MHz (`ref_clk`) and 234.03 MHz (`mgmt_rx_clk`), so the seed that
  once never settled does so on that netlist too.
