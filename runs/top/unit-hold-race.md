# Held flags after a second close reset

`unit_hold` gives each side of `async_fifo` and `crossing_buffer` its held flag. A side is held at
once by its own reset and from the third or fourth of its own edges after the other side's reset
(catch flop, then `other_reset_seen[1:0]`). After its own reset a side also waits until its
synchronizer shows the other side's held flag. The proof of the output FIFO's count found that this
wait can be met by a held flag left from an earlier reset (runs/link/count-stage-proof.md, Against
the argument). We traced the fault, bounded its window and wrote a fix. The fix is kept as a patch
(runs/top/unit-hold-race.patch, for `git apply`) and is not applied to rtl/, because it
breaks the management port's first-frame timing (below).

The patched runs use a clone of 5f1fb04 with the patch's files copied in, uncommitted, or copies
of the same files in the unit-hold build folder. The runs on the committed RTL read rtl/ and
flow/probe/ of the main checkout at 5f1fb04, whose only changes were untracked files of another
area, not read here. HEAD later moved to 75bdb86, which changes none of the files used. The
unpatched management baseline ran on a clean clone of 75bdb86, and the patch applies to it (`git
apply --check`). Yosys 0.69, SBY 0.68, yices through
`smtbmc`, `abc pdr`, Verilator 5.046, Icarus 13.0, 15 cores at a load of 6 to 26.

## The failing trace

```
sby -f --prefix build/unit-hold/race flow/probe/fifo_count_proof.sby reset_race
failed assertion fifo_count_proof.covers_shown at fifo_count_proof.v:245.13-245.62 step 24
```

`reset_race_direct` (one-cycle decode) fails the same way at step 22. In the `reset_race` trace
both resets fall at step 1, the write clock rises at steps 2, 4, 6, 8, 10, 12 and 15 (W1 to W7)
and the read clock at every even step from 2 to 24 (R1 to R12):

| edge (step) | what happens |
| --- | --- |
| W1, R1 (2) | Both catch flops clear. Each `waiting` clears, because each side's copy of the other's held flag is still high from the first reset. Both sides stay held through `other_reset_seen`. |
| W2, R2 (4) | `other_reset_seen` drains to 10 on both sides. |
| step 6 | `rd_rst` is high for this step only, shorter than a read cycle. The read side is held again and its `waiting` set. The write side's catch flop is set, but W3 in the same step has already loaded a 0 into `other_reset_seen`, so the pulse enters behind a gap. |
| W4, R4 (8) | The write side leaves its hold (`other_reset_seen[1]` was 0). The read side's `waiting` clears on its copy of the write side's held flag, which was high until W4. |
| R5, W5 (10) | The read side leaves its hold. The write side accepts a word (`wr_ptr` 1). |
| W6, R6 (12) | The pulse reaches the write side's hold, which clears `wr_ptr` and `wr_gray`. R6 has sampled `wr_gray` = 1 just before. |
| W7 (15) | The write side leaves its one-cycle hold. |
| R7 to R11 | The read side decodes write pointer 1, loads row 0 at R9 and rows 1 and 2, never written, at R10 and R11, because its Gray read pointer differs from the synchronized write pointer 0. |
| R11, R12 (22, 24) | `rd_valid` with `rd_count` 1, then `rd_valid` with `rd_count` 0. |

The read side thus left its hold before the write side had held because of the second reset, and
the write side then discarded a word that the read side had already copied.

## Window

We checked the held flags alone with a wrapper of two `unit_hold` instances (hold_window_proof.v
in the unit-hold build folder, committed `unit_hold.v`). The clocks are free, both resets are one
interval from the first step, and one side then gets one more reset pulse of any length. The
flops without a reset start at 11, as in the FIFO proof. The property is the fault's hold-level
form: a hold that a side starts on an edge, not at its own reset, must find the other side held.
It fails in the trace above at W6. Each limit below is an assumption on when the second reset may
start, and each run is `abc pdr`, so a pass holds for every depth.

| second reset | limit on its start | result |
| --- | --- | --- |
| read | at most 1 write edge after the first read reset ends | proved |
| read | at most 2 write edges after it | fails, step 15 |
| read | at least 4 read edges after the write side leaves its hold | proved |
| read | at least 3 read edges after it | fails, step 23 |
| write | at most 1 read edge after the first write reset ends | proved |
| write | at most 2 read edges after it | fails, step 13 |
| write | at least 4 write edges after the read side leaves its hold | proved |
| write | at least 3 write edges after it | fails, step 21 |

A write edge in the step where the reset starts counts as before it, because it samples the level
of the step before. The fault therefore needs the second reset of a side to start after the second
edge of the other clock that follows the end of that side's first reset, and no later than the
third edge of its own clock after the other side has left its hold. Starting while the other side
is still held counts as within. In the trace, the read pulse comes after W1 and W2, and the write
side leaves its hold at W4, after the pulse. Both bounds are tight. With the first reset of both
sides released together, the write side leaves at its fourth edge after the release, so a read
reset is in the window from the second write edge after the release to the third read edge after
the fourth write edge.

The same limits on a second read reset were also run on the FIFO wrapper with the committed RTL
(`covers_shown`, one first reset of both sides and one read pulse, smtbmc yices, depth 36):

| limit on the read pulse | result |
| --- | --- |
| at least 4 read edges after the write side leaves its hold | pass |
| at least 3 | fails, step 31 |
| at most 1 write edge after the first read reset ends | pass |
| at most 2 | pass at this depth |

These FIFO runs are bounded. The unbounded results are the hold-level ones above, and they cover
one first reset of each side and one more pulse, not longer reset sequences.

## Fix

Each side now answers the other with a flag of its own, `cleared`, instead of its held flag. The
other side's reset clears it asynchronously. It is set on an edge that leaves the side held, once
the other side's reset has also left `other_reset_pending`, a two-flop reset synchronizer of that
reset, and it stays set until the next such reset. A set answer therefore means that the side has
held since the other side's last reset and that nothing of that reset is still on its way through
`other_reset_seen`, so no later hold of this side comes from it. The side that waits reads the
answer through two flops that its own reset clears, so no answer from before its reset counts.
The hold itself, the catch flop, `other_reset_seen`, the `COPY` flop and the clearing of registers
through asynchronous reset pins are unchanged.

| port | before | after |
| --- | --- | --- |
| `other_hold` (in) | the other side's held flag | removed |
| `other_cleared` (in) | | the other side's `cleared` |
| `cleared` (out) | | this side's answer |

`async_fifo` and `crossing_buffer` connect the new ports, and `hold_copy_proof.v` and the FIFO
proof wrapper follow the new names. The capture plant `fifo-release-unwaited` searched for the
renamed `waiting` line, so its row now names `other_cleared_seen`, with the same replacement.
The patch adds two `reset_sync` flops and one answer flop a side and removes the catch flop of the
held flag.

We did not keep the held flag as the answer with a rule that a side holds whenever it sees the
other side's hold. Two sides that each hold on seeing the other's hold keep each other held. A
toggle sent by the reset side cannot be flipped at an asynchronous reset that is shorter than a
cycle, and a toggle flipped on an edge after the reset lets two quick resets flip it back to a
value that the other side has already answered. The answer cleared by the reset needs neither. A
`pdr` run with a one-flop `other_reset_pending` also proves the pair property below, because the
model has no metastability. The second flop is kept so that the answer flop reads a settled
release.

`flow/reset_crossings.py` passes the patched netlist (`make reset-crossings`, 51 passed, 0 failed).
The answer flop loads `other_reset_pending` under the same reset, and the other side reads the
answer through a first synchronizer flop.

## Hold latency after a single reset

The cost is a later exit of the side whose own reset it was. The other side's hold is unchanged in
every case. After a reset of several cycles its answer is now given on its third edge after the
reset ends, the last edge that leaves it held, and then passes two synchronizer flops, `waiting`
and the hold of the reset side. That side leaves on the fifth to seventh of its own edges after
the reset ends in the runs below. Before, it left on the second whenever it had already seen the
other side held. An Icarus testbench of two instances measured the edge on which each
side leaves, counted from the end of the reset. Long resets last 20 cycles of their own clock,
and short pulses a third of one.

| write, read period | reset | reset side leaves, before | after |
| --- | --- | --- | --- |
| 8.000, 6.667 ns | read, long | read edge 2 | read edge 6 |
| 8.000, 6.667 ns | write, long | write edge 2 | write edge 5 |
| 8.000, 6.667 ns | read or write, short | read edge 7, write edge 6 | the same |
| 8.000, 11.111 ns | read, long | read edge 2 | read edge 6 |
| 8.000, 11.111 ns | write, long | write edge 2 | write edge 7 |
| 8.000, 11.111 ns | read, short | read edge 5 | read edge 6 |
| 8.000, 11.111 ns | write, short | write edge 7 | the same |
| 8.000, 8.000 ns | read, long | read edge 2 | read edge 6 |
| 8.000, 8.000 ns | write, long | write edge 2 | write edge 6 |
| 8.000, 8.000 ns | read, short | read edge 6 | the same |
| 8.000, 8.000 ns | write, short | write edge 6 | write edge 7 |

A short pulse costs one edge when it spans an edge of the other clock, because the pending flops
then release one edge after `other_reset_seen` has taken the pulse.

## Proofs

| command (patched copies unless named) | engine, depth | result |
| --- | --- | --- |
| `reset_race` (count covers a shown word, resets free at any time) | smtbmc yices, 36 | pass, 6 s |
| `reset_race_direct` (the same, one-cycle decode) | smtbmc yices, 36 | pass, 10 s |
| `reset_race` at depth 60 | smtbmc yices | no failure in steps 0 to 41, then the 600 s time-out |
| `never_overstates` with resets free at any time, no lemmas | smtbmc yices, 36 | pass, 66 s |
| `reset_race` unbounded | abc pdr | time-out after 1,800 s, not closed |
| pair property: a hold started by the other side's reset finds that side held, resets free at any time, any start values | abc pdr | proved, 1 s (smtbmc bounded to 60: pass) |
| the same | smtbmc yices, k-induction depth 40 | base case passes, induction step fails (no lemmas given) |
| `make fifo-count-proof` in the patched clone | as committed | 3 of 3 proved, cover reached |
| `make fifo-count-proof-plant` in the patched clone | as committed | plant caught (3 proofs fail, trace at step 32) |
| `make hold-copy-proof hold-copy-plant` in the patched clone | sat -tempinduct | copy equals the flag, plant caught at the base case |

The FIFO's `reset_race` stays bounded. The pair property is the unbounded part. With it, every
hold that the other side's reset starts finds that side held, so a side that has left its hold never
sees the other side clear its registers because of an earlier reset of its own, and a side that
leaves after its own reset has seen the other side held because of that reset.

Plants, each seen failing:

| plant | check | failing line |
| --- | --- | --- |
| committed `unit_hold` | `reset_race` | `failed assertion fifo_count_proof.covers_shown at fifo_count_proof.v:245.13-245.62 step 24` |
| committed `unit_hold` | pair property, pdr | `failed assertion hold_pair_proof.write_starts_while_read_held ... step 14` |
| answer set without `other_reset_pending` | pair property, pdr | `failed assertion hold_pair_proof.read_starts_while_write_held ... step 16` |
| answer synchronizer not cleared by the own reset | pair property, pdr | `failed assertion hold_pair_proof.read_starts_while_write_held ... step 7` |
| answer synchronizer not cleared by the own reset | `reset_race` | `failed assertion fifo_count_proof.covers_shown at fifo_count_proof.v:242.13-242.62 step 26` |

The plant without `other_reset_pending` passes `reset_race` at depth 36, so the FIFO task alone
does not catch it.

## Unit tests on the patched clone

`git clone -q` of 5f1fb04 into the unit-hold build folder, the patch's files copied in, and make
run there with its own build folder.

| target | result |
| --- | --- |
| `make lint` | passes |
| `make link-test` | 4 runs, 68 passed, 0 failed |
| `make link-plant` | 19 of 19 plants caught |
| `make -j4 capture-test` | 16 runs, 271 passed, 0 failed |
| `make capture-plant` | first run 62 caught and `fifo-release-unwaited` BROKEN (its line renamed); with that row's search text updated, 63 of 63 caught |
| `make -j3 mgmt-test` | 2 runs, 48 passed, 4 failed (unpatched clone of 75bdb86: 52 passed, 0 failed) |
| `make top-xbuf-test` | 7 passed, 0 failed |
| `make reset-crossings` | 51 passed, 0 failed |
| `make reset-crossings-plant` | every planted fault caught |
| `make hold-copy-proof hold-copy-plant` | proved, plant caught |

Both management runs fail the same two checks:

```
FAIL counter events exactly as expected: 5 errors in 65 checks
FAIL frame in first cycle after receive reset received: 12 errors in 21 checks
[625180000] FAIL frame in first cycle after receive reset received: request after a reset from byte 2: no frame sent
preamble 4 after a reset outside a frame: 1 replies, 0 CRC errors
preamble 7 after a reset inside a frame: 0 replies, 1 CRC errors
```

The receive FIFO's write side now leaves its hold several `mgmt_rx_clk` cycles later after a
receive reset, so the SFD in the fifth cycle after the reset ends is lost. Without a cut frame a
preamble of seven bytes is still received. After a cut frame even a seven-byte preamble is lost,
where the unpatched RTL receives from four bytes on. This breaks the figure in *Management port*,
section Resets and a stopped receive clock, and the requirement that an access in the first cycle
after each reset works. The patch must not land in this form. A fix that keeps the exit two edges
after a long reset would need the answer to be given while the reset is still asserted, which a
flag cleared by the reset's level cannot do. We did not find one. A side that samples its own reset
on its own clock would know when the reset began without being held by it, but that was not tried. The capture, link and crossing
buffer testbenches, which also reset their FIFOs, pass.

## Not checked

- The FIFO's `reset_race` is bounded at depth 36 (41 steps in the longer run). `abc pdr` on it did
  not close in 1,800 s.
- The window is proved for the hold-level property only, with one first reset of each side and one
  more pulse. It does not cover three or more close resets. The FIFO window runs are bounded, and
  the lower bound's failing case (2 write edges) gave no FIFO trace within depth 36.
- Metastability, as in every proof here. The second `other_reset_pending` flop is argued, not
  proved.
- The top-level testbench, the netlist smoke test, the four-state run and place and route were not
  run on the patch. No top-level case makes two resets inside the window.
- The specification's *Clock crossings* section still describes the wait for the other side's held
  flag, and *Unit interfaces and data formats* the `unit_hold` ports. Neither was changed.
- The latency table comes from one simulation with three clock pairs and fixed phases, not from a
  proof.
