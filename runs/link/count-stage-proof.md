# Proof of the staged write pointer decode

The link's output FIFO (`async_fifo` with `WIDTH` 144, `DEPTH_LOG2` 9, `OUTPUT_REGISTER` 1 and
`COUNT_STAGE` 1) decodes the synchronized Gray write pointer over two read cycles, first into
`part_seen` and then into `wr_ptr_seen` through the group sums. We proved with SymbiYosys, on the
RTL file itself, that `rd_count` never overstates the words in the FIFO, that it covers the word
shown at the output, and that the staged module equals the one-cycle module apart from the count,
which follows the one-cycle count by exactly one read edge.

## Model

- `flow/probe/fifo_count_proof.v` instantiates rtl/common/async_fifo.v unchanged, with
  `unit_hold`, `sync_bits` and `reset_sync`, at `DEPTH_LOG2` 9, `OUTPUT_REGISTER` 1 and `WIDTH` 36.
  36 is the smallest width that the module's EBR shape check accepts, and it leaves one DP16KD.
  The width only sets the number of EBR parts, so the control logic is the link's.
- The DP16KD is read as a black box from the yosys ECP5 cell library and cut (`cutpoint
  -blackbox`), so `rd_data` is a free value in every step and is not compared. No property reads it.
- Both clocks are free inputs (`multiclock on`). In every solver step either clock, both or neither
  can rise, so every interleaving of edges is covered, and the asynchronous resets and held flags act
  within the step.
- Both resets are asserted in the first step. For the two count properties they are released at
  any time and in any order and never asserted again. For the miter they are free after the first
  step, so later resets of any length and at any time are covered.
- The held-flag logic has flops without a reset (`other_reset_seen` and the held-flag
  synchronizer). The count proofs start them as a first reset of a few edges of each clock leaves
  them (all ones). The miter lets them start at any value, equal in both instances.
- The two-flop synchronizers are ideal registers. Every bit of a Gray pointer is sampled on the
  same edge, so metastability and bit skew are outside the model.
- The lemmas read the FIFO's registers through wires of the wrapper that the sby script connects to
  the flattened instance (`connect -set`). A name that is not found stops the run with an error.

## Properties

| property | statement | method | result |
| --- | --- | --- | --- |
| count never overstates (`never_overstates`) | while neither `wr_in_reset` nor `rd_in_reset` is high, `rd_count` ≤ words accepted (`wr_en` with `wr_free` not zero and the side not held) minus words taken (`rd_en` with `rd_valid`), and that difference is at most 515 | k-induction, 23 lemmas in 9 steps of depth 2, base case 24 steps | proved |
| count covers a shown word (`covers_shown`) | `rd_valid` high implies `rd_count` ≥ 1, in every step | as above | proved |
| staged equals one-cycle (`stage_miter`) | `rd_valid`, `wr_free`, `wr_in_reset` and `rd_in_reset` equal in every step. The staged `rd_count` equals the one-cycle `rd_count` sampled at the last read edge minus that edge's take (`rd_en && rd_valid`), from the first step on | k-induction, depth 24, 6 lemmas | proved |
| margin (`count_margin`) | covers: the count goes from 0 to 1 on the read edge where `rd_valid` rises, and `rd_valid`, `mid_valid` and `rd_count` = 1 together | bounded cover, depth 40 | both reached at step 21 |

The words accepted and taken are counted by two 11-bit registers of the wrapper, each cleared while
its own side is held. The bound of 515 is 512 rows and three words in the output pipeline, because
the write side frees a row when the word is loaded into the EBR output path, not when it is taken.
It is an upper bound that the induction needs. Whether the FIFO can reach it was not checked.

The miter relation needs no settling time. It holds from the first step and through any later
reset, because both instances see the same holds and the count registers of both are cleared by
them.

## How the induction closes

`abc pdr` on the bare properties, with no lemmas, reached the 1,200 s time-out on all three
(an earlier form of the wrapper that also allowed spaced later resets). A single k-induction over
all count lemmas did not finish either: yices ran 20 minutes on the induction step at depth 4
without an answer, and `abc pdr` with the lemmas in one assertion was stopped unclosed after a
minute. Decoding the synchronized Gray pointers inside the lemmas was one cause, so the
wrapper keeps binary copies of the pointers that each synchronizer stage and `part_seen` hold
(`wr_first`, `wr_second`, `wr_part`, `rd_first`, `rd_second`, `rd_decoded`), and the lemmas state
that the RTL's registers hold the Gray codes of those copies. The other cause was checking all the
ordering lemmas in one call. With every other lemma assumed, each write-side lemma alone was proved
in 1 to 2 s.

The lemmas are therefore numbered in proof order, and each step asserts a few of them at the last
cycle of the induction window. It assumes the lemmas of earlier steps in every cycle of the window
and those of later steps in every cycle before the last (through a register on the global clock).
The base case asserts all 23 lemmas from the first reset for 24 steps with no lemma assumed. Step j
thus shows that all lemmas in the cycles before imply group j in the last cycle, given groups 1 to
j - 1 there, so the nine steps together are the induction step of the whole set. The properties are
then implied by the lemmas in the same cycle.

| step | lemmas |
| --- | --- |
| `step_hold` | With resets only at the start, a side out of its hold stays out, the other side's reset drains through the caught and seen flops in order, nothing is taken while the write side is held |
| `step_codes` | `wr_gray`, `rd_gray`, `rd_gray_plus` and all four synchronizer stages are the Gray codes of the binary copies. `wr_ptr_now` (the staged decode of `part_seen`) equals `wr_part`, and `rd_ptr_seen` equals `rd_decoded`. |
| `step_pipeline` | loaded minus `out_ptr` equals `array_valid + mid_valid + rd_valid`. `ram_ready` is exactly loaded ≠ `wr_part`. `count_less` = `count_base` - 1. |
| `step_view` | measured from `out_ptr`: loaded ≤ `wr_ptr_seen` ≤ `wr_part` ≤ second stage ≤ first stage ≤ `wr_ptr` ≤ 515 |
| `step_count` | `rd_valid` ≤ `rd_count` ≤ `count_base`, and `rd_valid + mid_valid` ≤ `count_base` ≤ `wr_ptr_seen` - `out_ptr` |
| `step_room` | `wr_room` ≤ 512 and `wr_has_room` is exactly `wr_room` ≠ 0 |
| `step_room_view` | measured back from `wr_ptr`: loaded ≥ first stage ≥ second stage |
| `step_room_seen` | second stage ≥ `rd_ptr_seen` ≥ `wr_ptr` + `wr_room` - 512 |
| `step_words` | accepted minus taken equals `wr_ptr` - `out_ptr` |

The miter needs six lemmas: the 141 bits of every register outside the decode and the count
(held-flag logic included) are equal in both instances, `count_less` is `count_base` - 1 in each,
the staged `wr_ptr_now` equals the one-cycle `wr_ptr_seen`, the staged `wr_ptr_seen` equals the
one-cycle `count_base` plus `out_ptr`, and the staged `count_base` equals the one-cycle `rd_count`.

## Results

All runs are on trees whose rtl/common/async_fifo.v, unit_hold.v, sync_bits.v and reset_sync.v
are those of 8cdb54a (the head moved from 287ce24 to b9b2de8 during the last runs, without
changing those four files). The working tree had only the new files of this record
(flow/probe/fifo_count_proof.v and .sby, mk/fifo_proof.mk), untracked. Yosys 0.69, SBY 0.68,
yices through `smtbmc`, 15 cores, load 1 to 4.

| command | result | wall time |
| --- | --- | --- |
| `make fifo-count-proof` | 3 of 3 proved, both covers reached | 60.6 s (55.8 s, 57.1 s, 49.9 s and 49.1 s in earlier runs while the make rules and the miter depth still changed) |
| `make fifo-count-proof-plant` | plant caught: all three proofs fail, the property fails from reset | 24.8 s (22.2 s, 20.9 s and 22.9 s earlier) |

```
count never overstates: proved
count covers a shown word: proved
staged equals one-cycle apart from the count: proved
count and word arrive on the same read edge (cover): reached
```

The longest task is `step_view` (55 s in one run). Every other task takes 1 to 7 s. Both
targets are well under five minutes and run in CI.

## Plant

`make fifo-count-proof-plant` copies rtl/common/async_fifo.v into build/fifo-proof/plant/ with the
group sums left out of the staged decode (`assign wr_ptr_now[position] = part_seen[position];`),
runs the same tasks on the copy plus a bounded run of `never_overstates` without lemmas (depth 36),
and passes only if all three proofs fail and the bounded run finds a trace.

```
failed assertion fifo_count_proof.decode_exact at fifo_count_proof.v:223.30-223.62 step 21
failed assertion fifo_count_proof.never_overstates at fifo_count_proof.v:243.13-243.81 step 27
failed assertion fifo_stage_miter.decode_equal at fifo_count_proof.v:362.9-362.71 step 21
fifo-count-proof-plant: the decode without group sums was caught
```

After four words the planted decode reads Gray 110 as 7, and the count overstates at step 27.

The proof target was also seen to fail:

| command | failing line |
| --- | --- |
| `make fifo-count-proof FIFO_PROOF_SBY=build/fifo-proof/plant/fifo_count_proof.sby FIFO_PROOF=build/fifo-proof/check-fail` | `count never overstates: failed`, then `fifo-count-proof: FAIL` |
| `env PATH=/usr/bin:/bin make fifo-count-proof FIFO_PROOF=build/fifo-proof/check-nosby` (no sby) | all four lines `failed`, `fifo-count-proof: FAIL` |
| a copy of the sby file with `timeout 1`, `FIFO_PROOF_LIMIT=20` | all four lines `failed`, `fifo-count-proof: FAIL`, after 20 s |

Before the outer limit was added, the copy with `timeout 1` left 12 of 14 tasks `TIMEOUT` (two
had finished in time), but sby did not exit within 25 minutes and was stopped by hand. The target
now runs sby under `timeout` (`FIFO_PROOF_LIMIT`, 900 s) and removes the old task folders first.

## Against the argument

The argument in *Output FIFO ready chain, read count and write pointer decode*, section Write
pointer decode, holds for the first reset, with no margin:

- "A word loaded in cycle t is shown from t + 3, and `wr_ptr_seen` holds it from t + 1" is right.
  The lemmas state it per stage: `wr_ptr_seen` covers every loaded word, `count_base` every word in
  the fabric output register or shown, and `rd_count` the shown word.
- The margin is zero. The count reaches a word on the same read edge that shows it, and a shown
  word with the next one waiting in the output register still gives `rd_count` = 1 (both covers at
  step 21). The strongest form at the ports is therefore `rd_count` ≥ `rd_valid` in every step,
  together with `rd_count` never above the words accepted minus the words taken.
- "`rd_count` then shows a new word a cycle later" is exact. The staged count is the one-cycle
  count of the read edge before, less that edge's take, from the first step on.

The count properties do not hold across a second reset that comes soon after the first. With
resets free after the first step, `covers_shown` fails at step 24 (the `reset_race` task, run by
hand: `sby -f --prefix build/fifo-proof/race flow/probe/fifo_count_proof.sby reset_race`). In the
trace both resets are released, a read reset pulse of less than a read cycle comes while both sides
are still held, the write side leaves its hold and then holds again for the pulse, and the read side
leaves its hold in between. Its wait for the write side's held flag is met by the synchronized flag
of the first reset. The read side copies `wr_ptr` = 1 before the write side clears it, shows that
word with `rd_count` = 1, and one read edge later shows it with `rd_count` = 0. Its read pointer is
then past the cleared write pointer, so it differs from the synchronized Gray pointer and the read
side goes on loading rows that were never written (three by the end of the trace). The same task
with `COUNT_STAGE` 0 (`reset_race_direct`) fails at step 22, so the staged decode does not cause
it. The trace points at the held-flag logic (`unit_hold`), which every crossing FIFO uses. No RTL
was changed here.

## Not checked

- Resets after the first are not covered by the count properties, and the trace above shows that
  a second reset soon after the first breaks them. How far apart two resets must be for the
  properties to hold was not determined. The miter does cover later resets.
- Metastability and bit skew in the synchronizers.
- `rd_data`, because the EBR is a black box, and `WIDTH` 144 itself (the proof runs at 36).
- The other shapes of the module (the management receiver's FIFO, `OUTPUT_REGISTER` 0).
- Whether 515 words can be reached.
- The decomposition of the induction into nine steps is argued above. No tool checks that the
  steps' assumptions chain as described.
- A bounded run of `never_overstates` or `covers_shown` without lemmas on the unplanted RTL did not
  finish depth 40 in 600 s and is not part of either target.
- The synthesized netlist is not compared.
