# Port counters in block RAM

The register map now gives 64-bit port counters read from a snapshot copy with a load rule. The
96 32-bit counters that `cell_regs` kept in fabric could not follow it, so we replaced them with
`counter_store`: totals in block RAM updated by read-modify-write, small deltas in fabric and a
copy pass into a snapshot RAM. The rules are in the specification, Port counters.

The first version (commit 0a88ed3) moved the deltas a cycle after the strobe and restarted each
delta from the cycle's step through a select. The second (commit d838219) takes the delta together
with the step, restarts it through the flip-flops' synchronous reset and moves in the strobe cycle.
The cycle rules seen at the registers did not change, and `cell_regs` fell from 5,268 to 4,172
LUT-equivalents.

## Commands and results

Run on the machine shared with other jobs (load average 14 to 24), TMPDIR=/tmp.

| command | tree | result |
| --- | --- | --- |
| `make -j2 cell-test` | d6b548f | 8 of 8 testbenches pass: descriptor FIFO 10, merge 14, writer 16, writer rate 3, reassembly 18, registers 16, counter store 4 (new) and core 19 checks |
| `make capture-test-regbus` | ec2707c | 19 of 19 checks pass |
| `make refmodel-test`, `make refmodel-planted` | d1d8888 | 31 of 31 and 13 of 13 pass, 17 of 17 plants caught |
| `make lint` | 288f898 | 23 of 24 steps pass, `massicot_top` fails (below) |
| `make ooc UNIT=cell_core FREQ=120`, seed 1 | 0a88ed3 | 127.65 MHz, pass, no hold violation |
| `make ooc UNIT=cell_core FREQ=120`, seed 1 | d838219 | stopped after 5,462 s of routing, 31,326 wires overused (below) |
| nextpnr of the same netlist on seed 2, same options | d838219 | 129.87 MHz, pass, no hold violation |
| `make tb-top CASE=short` | 288f898 | 6,311 passed, 66 failed (below) |
| `python3 tb/unit/cell/plant.py ... --only` regs and store rows, C6, C13, C18 | 29a58ed | every row caught but S4, shown equivalent |

The cell core out of context, seed 1, 120 MHz target:

    clk                            120.00        127.65    6.4%
    path clk -> clk: 7.83 ns (6.00 ns routing) reassembly_reset.rst_out_TRELLIS_FF_Q -> allocator.link_ram.halves[1].ebr
    hold violations: 0

| cell core, seed 1 | fmax | TRELLIS_COMB | TRELLIS_FF | DP16KD | worst path |
| --- | --- | --- | --- | --- | --- |
| e4939d7, fabric counters (runs/cell/ooc.md, `make cell-ooc`) | 127.08 MHz | | | 92 | flush pulse into reassembly |
| 0a88ed3, first counter store | 127.65 MHz | 21,340 | 17,020 | 96 | reassembly reset copy into the link table |
| d838219, final counter store | not routed | 20,241 | 17,130 | 96 | |
| d838219, seed 2 | 129.87 MHz | 20,241 | 17,130 | 96 | writer discard into the allocator's granted count |

No path of the counter store is the worst on either routed run. The e4939d7 figure came from `make
cell-ooc`, which runs the same synthesis and nextpnr settings with the detailed timing report.

The seed 1 run of d838219 placed with a wirelength of 237,768 against 170,182 for 0a88ed3. After
5,462 s of routing (223,000 iterations) 31,326 wires were still overused, where the 0a88ed3 run had
finished in 869 s, and the run was stopped. The same netlist on seed 2 placed at 167,464, routed in
317 s and met 120 MHz, so we take seed 1 for a poor placement of this netlist rather than
congestion in the design. The seed 1 figure of the final tree is not known.

    Info: Max frequency for clock 'clk': 129.87 MHz (PASS at 120.00 MHz)
    path clk -> clk: 7.70 ns (6.04 ns routing) ports[3].writer.discard_pending_TRELLIS_FF_Q -> allocator.granted_count_TRELLIS_FF_Q_5

The cell registers synthesized alone (yosys `synth_ecp5 -nowidelut`, stat of `cell_regs` with its
submodules):

| tree | LUT4 | CCU2C | LUT-equivalents | FF | DP16KD |
| --- | --- | --- | --- | --- | --- |
| c479b56, 32-bit counters in fabric | 4,203 | 1,640 | 7,483 | 3,625 | 0 |
| 0a88ed3, first counter store | 3,822 | 723 | 5,268 | 3,276 | 4 |
| d838219, final counter store | 2,704 | 734 | 4,172 | 3,386 | 4 |

## Planted faults

Every new check was seen failing:

- The delta assertion stopped `tb_cell_regs` with a 14-bit `BYTES_QUEUED` delta on 0a88ed3, and
  stops `tb_counter_store` under row S9 (and under S3, whose doubled delta overflows):

      [1105000] %Fatal: counter_store.v:195: Assertion failed in tb_counter_store.dut.ports[2].counters[1]: counter_store: delta of port 2 counter 1 overflows 14 bits

- Rows S1, S2, S5 to S8 fail their store checks, and the four store checks each fail at least once.
  S4 (a take in the move cycle) is equivalent: the copy visit of that counter comes next, reads the
  total before the extra write lands and writes the same sum a cycle later.
- S2 (a pass from counter 0, behind the writes in flight) was missed at first, because the test
  always wrote 7 to 10 cycles after a pass, so the sweep stood at the same few counters at every
  strobe. The test now waits up to 95 cycles before each write, and S2 is caught.
- The regs rows G1 to G25 (G16, G18 and G19 removed with the live counter reads) are all caught,
  and 16 of 16 regs checks fail at least once. C6, C13 and C18 fail the core test.
- The new reference model tests fail on a model with 32-bit counters (30 passed, 1 failed).

A run stopped by an assertion used to count as "no build" in `plant.py`. It now counts as caught.

## Failed or not checked

- `make lint` fails on `massicot_top`: `Instance has missing pin: 'counter_snapshot'`. The strobe
  has no user above the cell core yet, and the top level needs an empty connection
  (`.counter_snapshot()` with `PINCONNECTEMPTY` off), which is not made in this tree.
- The top-level harness still reads 32-bit counters at 16'h100 + 16'h40 n + 4 k without a
  snapshot, so `short` fails on 32 final register reads and every port's accounting. Its 6,311
  other checks pass, records and order included. The cases `counters_snapshot` and
  `counters_carry` and the cell register checks named in the design review are not yet written.
- The full `make cell-plant` over every row, `make synth`, `make utilization`, the four-state run,
  the netlist smoke test and seed 3 of the out-of-context run were not run, and seed 1 of the final
  tree did not finish.
- The store test drives `counter_store` alone. The bound of 192 cycles is checked by the test at
  the largest step of every input, not by a proof.
