# Size growth trimmed in the capture port

On 4ce75a6 (the RX_ER fix and the held flags of `unit_hold`) `make utilization` failed by 4
LUT-equivalents:

```
LUT-equivalents                        48026   43662   +4364    4360
utilization: FAIL, LUT-equivalents grow by 4364, more than 4360
```

We looked for logic that the synthesis builds larger than it needs, and found it in the capture
port, whose eight instances are 18,632 of the 48,026. With the change below the growth is +3,345,
with 1,015 to spare, and no port or register changes in any cycle.

## Cause

yosys turns every compare into an `$alu` and maps it to a carry chain before ABC runs, and that
includes a compare with a constant. Through the synthesis command of `make utilization`, a test
module with a 32-bit `a >= 32'd126` comes out as 15 CCU2C and one LUT4 (31 LUT-equivalents), and
the same test written as bits as 12 LUT4. The capture port's
module had 358 CCU2C of its own. Six of the chains were in `full_next`, which decides
`skip_full_field` for the next cycle and compares the 32-bit `skip_total` with 126, 125 and 124
when a word takes 63 skips and with 63, 62 and 61 otherwise.

## Change

`full_next` is built from two zero tests of the high bits and two ANDs of the low bits (b5e5528):

| threshold | test |
| --- | --- |
| 126 | `skip_total[31:7] != 0`, or `skip_total[6:1]` all ones |
| 125 | `skip_total[31:7] != 0`, or `skip_total[6:2]` all ones and `skip_total[1:0] != 0` |
| 124 | `skip_total[31:7] != 0`, or `skip_total[6:2]` all ones |
| 63 | `skip_total[31:6] != 0`, or `skip_total[5:0]` all ones |
| 62 | `skip_total[31:6] != 0`, or `skip_total[5:1]` all ones |
| 61 | `skip_total[31:6] != 0`, or `skip_total[5:2]` all ones and `skip_total[1:0] != 0` |

For a threshold T with 64 <= T < 128, x >= T holds exactly when x[31:7] is not zero or x[6:0] >= T,
and the low part is at least 124 exactly when x[6:2] is all ones. The same holds for 61 to 63 with
x[31:6] and x[5:2]. Every register keeps its next-state function, so every output is the same in
every cycle from any state. `make equiv EQUIV_REF=4ce75a6` proves it on the module: yosys pairs the
registers and outputs by name, with every other module a black box, and proves each pair with
`equiv_simple -seq 5`.

```
Found 907 $equiv cells in equiv:
  Of those cells 907 are proven and 0 are unproven.
  Equivalence successfully proven!
```

`make equiv-plant` moves the 126 test from bit 1 to bit 0 in a copy, and that copy fails:

```
Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$2023: \full_next_gold
equiv-plant: the planted threshold was caught
```

The new logic runs on `rx_clk` at 125 MHz. Its deepest term is the zero test of 26 bits, a LUT tree
in place of a 16-cell carry chain, ahead of the `skip_full_field` flop. Its depth after mapping was
not read, and no place and route was run on it (below).

## Before and after

`make utilization` on 4ce75a6 and on b5e5528, LUT-equivalents of the synthesis that keeps the
hierarchy (106 s each):

| unit | before | after | change |
| --- | --- | --- | --- |
| capture port (x8) | 18,632 | 17,600 | -1,032 |
| time base and per-port counters | 5,742 | 5,755 | +13 |
| every other unit | 23,652 | 23,652 | 0 |
| total | 48,026 | 47,007 | -1,019 |
| growth over release 1.0 (limit 4,360) | +4,364 | +3,345 | |
| FF | 37,455 | 37,455 | 0 |
| EBR | 135 | 135 | 0 |

Each `capture_port` instance went from 1,472 to 1,343 (358 to 295 CCU2C, 756 to 753 LUT4). The
+13 is `counter_store` (2,454 to 2,467 LUT4, its 680 CCU2C unchanged), whose source did not change.
The synthesis maps it a little differently once another module has changed, within the spread of
tens of LUTs that this measure shows. We did not look further into it.

`make synth` on the same two trees (the flattened netlist that is placed and routed), from
`build/top/synth.stat`:

| cell | before | after |
| --- | --- | --- |
| LUT4 | 31,774 | 31,812 |
| CCU2C | 7,122 | 6,618 |
| TRELLIS_DPR16X4 | 297 | 297 |
| LUT-equivalents | 47,800 | 46,830 |
| TRELLIS_FF | 36,448 | 36,448 |

So the saving is real in the netlist that is routed as well, 970 LUT-equivalents there.

## Tests

On a clone at b5e5528 (the RTL of this change), and for `make equiv` and its plant at 787146b, which
adds their rule to mk/top.mk and changes no RTL. Yosys 0.69 and Verilator as installed, four jobs
at most beside other work on the machine.

| run | result |
| --- | --- |
| `make equiv EQUIV_REF=4ce75a6` | 907 of 907 proven (1 s) |
| `make equiv-plant` | caught, `full_next` unproven |
| `make lint` | exit 0, no warning (38 s) |
| `make capture-test` | all 13 testbenches pass, 9 to 31 checks each, 0 failed; `capture_fast` and `capture_slow` 25 passed each, with the check of 64 or more skips in a row among them (5 min 49 s) |
| `make capture-plant`, as `plant.py --jobs 2` | 61 passed, 0 failed, every plant caught (17 min 42 s) |
| `make utilization` | +3,345, within the limits (106 s) |
| `make utilization-plant` | every plant caught |
| `make synth` | 46,830 LUT-equivalents flattened (3 min 3 s) |
| `make reset-crossings` | 230 loads judged, 0 read as data, 51 passed, 0 failed (5 s) |
| `make tb-top CASE=short` | 6,476 passed, 0 failed, 0 model mismatches (125 s) |
| `make tb-top CASE=hist_line_rate` | 36,692 passed, 0 failed, 0 mismatches (100 s) |
| `make tb-top CASE=rx_er_preamble` | 606 passed, 0 failed (22 s) |
| `make tb-top CASE=link_reset` | 482 passed, 0 failed (30 s) |
| `make tb-top CASE=cell_reset` | 503 passed, 0 failed (35 s) |

No capture plant edits the changed lines, and none of the mutation table's rows is in
`capture_port`.

## Not run, and weaknesses found

- Place and route was not run on this RTL, so the timing of the new `full_next` terms and the routed
  growth are not measured. `make capture-ooc` was not run either.
- Of the top-level cases, only the five above were run. `make tb-plants`, the netlist smoke test and
  the full CI were not run.
- Two more trims were measured on `capture_port` alone and not taken: the three wrap compares of the
  time copy written as bit tests (a further 55 a port, but on the paths of the time copy), and the
  skip step as a case of constants (1 a port).
- `utilization-plant` 3 added 4,360 LUT4 to the design as it stood, so on any grown design it
  reported a failure and never showed that a growth of exactly 4,360 passes. The plants now add
  what brings the growth to a given figure: 4,361 LUT-equivalents and 17 EBR fail, and exactly
  4,360 and 16 pass (`make utilization-plant` after b5e5528: `+4360 4360`, `+16 16`, exit 0).
- `make equiv` pairs registers by name, so it can judge only a change that keeps the register names,
  and it treats every other module as a black box.
