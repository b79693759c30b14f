# Proofs of the cell core change of 855ffad

Commit 855ffad changed desc_fifo.v, merge.v, reassembly.v, cell_core.v and cell_allocator.v so that
the cell core meets 120 MHz out of context, with no change at any port of the core in any cycle.
`make equiv` pairs registers by name and cannot prove these files, because each adds a register or
a port without a partner. We now prove each file against its source at 0809b0b, the commit before
the change, with `make cell-change-proof`, and plant one fault a proof with
`make cell-change-proof-plant`. The reference files are taken with `git show 0809b0b:<file>` into
build/cell-proof/ at every run and are never kept in the tree.

## Method

Every comparison uses the commands of `make equiv` (`equiv_make`, `equiv_simple -seq 5`,
`equiv_status -assert`), with every other module of rtl/ and the ECP5 primitives read as black
boxes. Where the changed file cannot be paired with its reference as it is, a copy is edited at run
time by flow/probe/cell_change_edit.py, and the edit has a proof of its own:

- In desc_fifo, `head_fill` becomes a wire of `next_valid | read_stage2 | (count == 0)`. The lemma
  proves by temporal induction that the register equals that expression in every cycle after a
  reset.
- In merge, the `pop_next` port becomes an internal wire. The core proof below flattens the merge
  and the pop copies into the core and needs no edit.
- In reassembly, `walk_cell` is forced to zero while `walk_req` is low, in both versions. The lemma
  proves, for the allocator of each commit, that it reads `walk_cell` only while `walk_req` is
  high. The allocator must hold the word `walk_cell` exactly twice (port and select), and the core
  five times (declaration and the two port connections), so a new reader fails the target.
- In cell_allocator, `reader_above_one` and `reader_above_two` become wires of `reader_left > 1`
  and `> 2`. The lemma proves by temporal induction that the registers equal these compares while
  the reader is active, after a reset.
- In cell_allocator, the link-table read address is forced to zero while `link_read` is low, in both
  versions. The edit requires that `link_read_cell` goes only to `.read_address` of the link table
  and that `.read_enable` is `link_read`. That the link table ignores its address while the read
  enable is low is not proved (Not checked).

Each edit must find its text exactly once, and the copy must differ from its source. Otherwise the
edit fails with the text it missed, and the proof fails. `ebr_2048x18` follows `cell_allocator` in
its file at both commits. It is cut from both copies and read once as a black box, and the target
stops unless its text is equal at both commits.

The proofs of reassembly and the allocator run at the modules' defaults (`RD_LATENCY` 6,
`WALK_LATENCY` 3). The core proof requires that the core sets the same values.

## Proofs

| proof | shows | result |
| --- | --- | --- |
| fifo-fill | `head_fill` equals `next_valid \| read_stage2 \| (count == 0)` after a reset, with the count, full, queued and head invariants, WIDTH 1, DEPTH_LOG2 9, undefined initial state and defined inputs | induction closes at length 2 |
| fifo-equiv | desc_fifo with `head_fill` that wire, against 0809b0b | 769 of 769 proven |
| merge-equiv | merge with `pop_next` an internal wire, against 0809b0b | 2,612 of 2,612 proven |
| reassembly-equiv | both reassembly files with `walk_cell` zero while `walk_req` is low | 1,025 of 1,025 proven |
| walk-mask-reference | the allocator of 0809b0b against itself with `walk_cell` read as `walk_req ? walk_cell : 0` | 668 of 668 proven |
| walk-mask-current | the same for the current allocator | 670 of 670 proven |
| alloc-reader | `reader_above_one` and `reader_above_two` equal `reader_left > 1` and `> 2` while the reader is active, reset in the first step and free after it, link-table data free in every cycle | induction closes at length 1 |
| alloc-equiv | both allocators with the address zero while not read, the current one with the flags as wires of their compares | 668 of 668 proven |
| core-equiv | cell_core of 0809b0b with its merge against the current cell_core with its merge and the eight pop copies, both flattened, every other unit a black box | 10,961 of 10,961 proven |

Fifo-fill uses one data bit because no term of the lemma depends on the data. Core-equiv replaces
the argument of the earlier record that each pop copy equals `pop` because it is a register of the
same D input. It also shows that the core wires the changed units as before.

Together these give the claim. The core is equal to the core of 0809b0b if each unit is equal to
its reference (core-equiv, which holds the merge itself, while merge-equiv shows the merge alone). The
FIFO is equal by fifo-fill and fifo-equiv. Every output of reassembly is equal in every cycle,
except `walk_cell` while `walk_req` is low, which both allocators ignore. The allocator is equal by
alloc-reader and alloc-equiv, as long as the link table ignores its address while it is not read.

## Results

Run on 5f1fb04, whose rtl/ equals that of 855ffad. The working tree had the new files of this
record and no other change. Yosys 0.69, on 15 cores at a load of 18 to 28 from other jobs. The nine
proofs run side by side, one yosys each, with a limit of 240 s each (`CELL_PROOF_TIMEOUT`).

| command | result | wall time |
| --- | --- | --- |
| `make cell-change-proof` | 9 of 9 proved, exit 0 | 20 s, 23 s and 25 s in three runs |
| `make cell-change-proof-plant` | 9 of 9 plants caught, exit 0 | 37 s, 39 s and 41 s in three runs |

```
fifo-fill            desc_fifo head_fill equals its expression after a reset: proved, induction closes at length 2 (11 s)
reassembly-equiv     reassembly against 0809b0b, walk_cell zero while walk_req is low: proved, 1025 of 1025 equivalence cells (24 s)
alloc-reader         cell_allocator reader_above_one and reader_above_two equal their compares: proved, induction closes at length 1 (3 s)
core-equiv           cell_core with merge and pop copies against 0809b0b: proved, 10961 of 10961 equivalence cells (16 s)
cell-change-proof: 9 of 9 proved
```

The longest single run is the core-equiv plant, 36 s to 41 s. The runs of the table are saved in
build/cell-proof/ (proof.txt, proof-1.txt, proof-2.txt and the plant files).

## Plants

Each plant edits the copy of its own proof in build/cell-proof/plant/. A plant is caught only if its
proof fails in the way listed. A yosys error, a time-out or a copy that is still proved leaves the
plant not caught and fails the target.

| proof | planted fault | failing line |
| --- | --- | --- |
| fifo-fill | `read_stage1` left out of the `head_fill` load | `failed, base case fails at step 6` |
| fifo-equiv | the wire without `read_stage2` | `failed, 661 of 769 equivalence cells proven, unproven: head_data (108)` |
| merge-equiv | `pop_next` cleared by `rst` only | `failed, 2604 of 2612 equivalence cells proven, unproven: pop (8)` |
| reassembly-equiv | `walk_cell` without the `walk_waiting` choice | `failed, 1014 of 1025 equivalence cells proven, unproven: walk_cell (11)` |
| walk-mask-reference | address select `!walker_turn ? walk_cell`, without `walk_req` | `failed, 657 of 668 equivalence cells proven, unproven: link_read_cell (11)` |
| walk-mask-current | the same in the current allocator | `failed, 659 of 670 equivalence cells proven, unproven: link_read_cell (11)` |
| alloc-reader | `reader_above_two` loaded with `reader_left > 2` | `failed, undecided: induction does not close in 12 steps` |
| alloc-equiv | the second flag as `reader_left > 1` | `failed, 667 of 668 equivalence cells proven, unproven: walker_wants_read (1)` |
| core-equiv | each FIFO pops from `pop_next` instead of its copy | `failed, 10953 of 10961 equivalence cells proven, unproven: merge.pop (8)` |

The alloc-reader plant is a real fault, but it is caught as an induction that does not close,
because no trace from reset within 12 steps reaches it.

The targets were also seen to fail on bad setups. The last four rows ran on a copy of the tree in
build/cell-proof/, with the RTL of the copy edited as shown.

| setup | failing line |
| --- | --- |
| `CELL_PROOF_REF=HEAD` | `reassembly-equiv ... failed, copies not written (exit 1): cell_change_edit: .../reference/reassembly.v: 'assign walk_cell = start ? ...' found 0 times, expected once`, and fifo-equiv `unproven: head_fill (1)`, 6 of 9 proved, exit 1 |
| `CELL_PROOF_REF=0000000` | `cell_change_proof: rtl/cell/desc_fifo.v not found at 0000000`, exit 1 |
| `make cell-change-proof CELL_PROOF_TIMEOUT=1` | every proof `failed, time-out after 1 s`, 0 of 9 proved |
| `make cell-change-proof-plant CELL_PROOF_TIMEOUT=1` | every plant `NOT caught ...: failed, time-out after 1 s`, 0 of 9 caught |
| no yosys on the path | every proof `failed, yosys exit 127: no result in the log` |
| `REGMODE_B("NOREG")` in the current `ebr_2048x18` | `cell_change_proof: ebr_2048x18 is missing or differs between 0809b0b and the tree` |
| `reg head_fill;` with one space | `fifo-equiv ... failed, copies not written (exit 1): cell_change_edit: rtl/cell/desc_fifo.v: 'reg  head_fill;' found 0 times, expected once` |
| a third `walk_cell` in the allocator (in `link_read`, under `&& 1'b0`) | `walk-mask-current ... 'walk_cell' found 3 times, expected 2` |
| `reader_above_two <= reader_left > 8'd2;` in the RTL | alloc-reader `failed, undecided: induction does not close in 12 steps`, 7 of 9 proved |

On the same copy, with every FIFO popping from the merge's own `pop` instead of its copy, all nine
proofs pass. That change is equal in every cycle, so the core proof is right to accept it.

## Against the earlier record

The six proofs of *Out-of-context timing of the cell core with and without histograms*, section
*Cycle behaviour and tests*, were repeated from committed files with the same results and the same
plant results: 769, 2,612, 1,025 and 668 equivalence cells proven, inductions at lengths 2 and 1,
and 108 `head_data`, 8 `pop`, 11 `walk_cell` and one `walker_wants_read` unproven or an induction
that does not close under the plants. Walk-mask and core-equiv are new. They prove two steps that
the earlier record argued: that `walk_cell` is read only with `walk_req`, and that the pop copies
equal `pop`.

## Not checked

- The link-table address mask rests on the link table ignoring its read address while its read
  enable is low. That is the behaviour of the DP16KD clock enable (CEB), which is not proved, and
  the black box hides it.
- The allocator induction uses the two-valued model. The earlier record says that it did not close
  in 12 steps with undefined values modelled. That was not run again.
- `equiv_simple` with `async2sync` takes the asynchronous resets as synchronous, as `make equiv`
  does.
- The units other than the merge and the pop copies are black boxes in the core proof, and the
  argument that joins the proofs is the one above, not a proof of the whole core.
- The proofs are on the RTL. The synthesized netlist is not compared.
- The targets are not in `make ci`.
