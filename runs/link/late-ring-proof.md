# Proof of the late staging ring

The link of ab7aca2 writes and reads its staging ring one `link_sclk` cycle after the staging flags
and delays the choice of head word, filler or idle by the same cycle. We proved by k-induction that
it gives the gearing the same words as the link of 8cdb54a one cycle later, and that everything
else it drives is equal in every cycle.

## Miter

`flow/probe/late_ring_proof.v` holds both versions of `lvds_link` side by side on the same inputs.
The early one is taken from git at every run (`git show 8cdb54a:rtl/link/lvds_link.v`), renamed
`lvds_link_early` in build/ring-proof/, and never kept in the tree. yosys reads everything with
`read_slang`, so the properties name the registers of both instances by hierarchical reference.

- The output FIFO and the ODDRX2F are replaced by stand-ins with their ports and no logic. Every
  FIFO output becomes a free input in every cycle, and one assumption a port makes both versions
  see the same value. No other assumption on the FIFO is made, so any FIFO behaviour is covered,
  including words shown during a flush and a count that disagrees with the words.
- `cell_rst` and `cell_clk` reach only the FIFO. A cell reset acts on the link through
  `rd_in_reset` (the flush), which is free, so a flush at any time and of any length is covered.
  No second clock is needed.
- The only clock of the link's own logic is `sclk`. sby runs with one clock, and the asynchronous
  resets are taken as synchronous (`async2sync`), which fits `link_rst` because it is released by
  a synchronizer on `link_sclk`.
- `rst` is asserted in the first cycle and free after it, so resets at any later time are covered.
  Registers without a reset (the input entries, the ring, `head_word`) start with arbitrary values,
  chosen independently in the two versions.
- The ring keeps its real width (four slots of 128 bits).

## Properties

The gearing inputs are the D pins of the 19 ODDRX2F, compared in cycle t + 1 of the late link
against cycle t of the early one through a register in the miter.

| property | holds |
| --- | --- |
| `lanes` | D0 to D3 of the 16 lane gears, late in t + 1 equal to early in t, whenever rst is low, except in the third cycle after rst falls |
| `lanes_after_reset` | in that third cycle the late lanes carry the idle word, the early ones had zero a cycle before, and no frame is marked |
| `frame_pairs` | D0 to D3 of both frame gears, late in t + 1 equal to early in t, whenever rst is low |
| `in_reset` | lanes and frame gears at zero in both versions while rst is high |
| `clock_pair` | D0 to D3 of the clock gear equal in the same cycle |
| `gear_control` | RST, SCLK and ECLK of all 19 gears equal |
| `fifo_read_side`, `fifo_write_side` | every FIFO input equal in the same cycle (`rd_en`, `rd_rst`, `rd_clk`, `wr_en`, `wr_data`, `wr_rst`, `wr_clk`) |
| `bus_answer` | `lb_rdata` and `ready` equal in the same cycle |

The invariants that make the induction close are properties of the same run and are proved with
them.

| property | holds |
| --- | --- |
| `input_flags`, `input_order`, `input_entries` | input entry flags, `in_read`, `in_write` and `in_ready` equal. A single valid entry is the head, both valid means `in_ready` is low. Flags and data equal in every valid entry. |
| `staging_flags`, `staging_order` | staging flags equal in valid entries, ring pointers equal, the valid flags contiguous from entry 0 and `ring_write` equal to `ring_read` plus the number of valid entries |
| `header_flags`, `header_length`, `header_terms` | header flags, word count and total equal. `hdr_length` equal while a header is pending, `hdr_rest` and `hdr_charge` equal when one was pending a cycle before. |
| `framer`, `credit`, `counters`, `bus_select`, `word_choice` | framer, credit, counter, bus select and `pick_*` registers equal |
| `late_flags`, `late_choice` | `data_*` and `take_*` equal to the early version's flags and `pick_*` of the cycle before |
| `ring[0..3].held` | a slot that was valid in the cycle before holds the same 128 bits in both rings |
| `ring_late_write` | after a push, the late write takes the word that the early ring received |
| `head_word`, `out_word`, `out_frame`, `frame_bits`, `lane_bits`, `lane_bits_after_reset` | the word pipeline, late in t + 1 equal to early in t (`head_word` when it is taken) |

## Results

All runs are on a tree whose rtl/link and rtl/common equal those of ab7aca2. The working
tree had the new files of this record and two untracked files of another task in flow/probe/.
Yosys 0.69, SBY 0.68, yices through `smtbmc`. The machine ran other jobs at load 7 to 11 on 15 cores.

| command | result | wall time |
| --- | --- | --- |
| `make late-ring-proof` | 35 of 35 properties proved by k-induction at depth 4 | 24 s and 26 s in two runs |
| `make late-ring-proof-plant` | 3 of 3 plants caught by the proof and by a trace from reset | 1 min 52 s and 1 min 57 s in two runs |

```
engine_0 (smtbmc yices) returned pass for basecase
engine_0 (smtbmc yices) returned pass for induction
successful proof by k-induction.
late-ring-proof: 35 of 35 properties proved
```

The induction closes at depth 3. At depth 2 it fails on `lanes_after_reset`, and at depth 1 on
`out_word`. The target runs at depth 4.

Two earlier drafts of the miter decided the form of this one. The first had only the six output
properties and ran `abc pdr`. It proved five of them but had not closed the lane property after 1,200 s,
when the run was stopped. The first k-induction with invariants failed its induction step on `in_ready`,
from a state with entry 0 valid and `in_read` on entry 1, where the stale `in_first` of the
invalid head differed between the versions. `input_order` excludes that state and is proved.

## Plants

`make late-ring-proof-plant` edits a copy of the current module with sed in
build/ring-proof/plant/. Each copy must leave a property of the proof failed or undecided, and
bounded model checking of `lanes` and `frame_pairs` (abc `bmc3`, depth 100, frames from 64 on,
because no record starts before the 64 restart words) must then find a trace from reset. A plant
that changes nothing, a run that ends in an error and a copy that is still proved all fail the
target.

| plant | planted line | proof | trace from reset |
| --- | --- | --- | --- |
| head-choice | `if (pick_head)` | `out_word` induction step fails | `lanes` fails at step 70 |
| ring-slot | `if (ring_write == slot && !data_full)` | `ring[3].held` induction step fails | `lanes` fails at step 71 |
| word-half | `head_word <= half ? head_data[127:64] : head_data[63:0];` | `head_word` induction step fails | `lanes` fails at step 71 |

In the head-choice trace the late `out_word` takes the first word of the record in the same cycle
as the early one, a cycle too soon.

The targets were also seen to fail on bad setups:

| command | failing line |
| --- | --- |
| `make late-ring-proof-plant RING_PLANTS=word-half 'RING_PLANT_word-half=s/data_half <= half;/data_half <= half; /'` (white space only) | `late-ring-proof-plant: word-half was not caught` |
| `make late-ring-proof RING_PROOF_EARLY=0000000` | `fatal: invalid object name '0000000'.` |
| `make late-ring-proof RING_PROOF_TIMEOUT=3` | `late-ring-proof: FAIL (sby exit 124)`, every property undecided |
| `env PATH=/usr/bin:/bin make late-ring-proof` (no sby) | `late-ring-proof: FAIL (sby exit 127)` |

## Against the argument

The argument in *Staging ring and word mux one cycle behind the staging flags*, section Change,
holds. The proof needed facts that the argument uses without stating. The input entries fill in
order, so that the head is the valid entry and `in_ready` is low while both entries are valid. The
ring write pointer sits on the first free slot, so that a late write without a push never lands on a
valid slot. Both are now proved for both versions.

The record says that the link sends the same words one cycle later. At a link reset that is not
exactly so:

- In the third cycle after rst falls, the late link gives the lane gears the idle word, where the
  early one gave zero a cycle before. `out_word` resets to the idle word and the lane registers to
  zero, and the late link has one register more before them. No frame is marked in that cycle.
- While rst is high both versions give the gears zero. The word that the early link gives the
  gearing in the last cycle before rst rises therefore has no counterpart in the late link, so a
  record cut by a link reset loses one more word. Whether that word would have left the pins
  depends on `gear_rst` and the start-up sequence, which were not looked at.

The forwarded clock pair gets its pattern in the same cycle in both versions. Only the data and
frame pairs are a cycle later.

## Not checked

- The proof stops at the pins of the FIFO and of the gearing. That equal D words one `sclk` cycle
  apart leave the pins as the same serial stream one cycle apart is the behaviour of ODDRX2F and is
  not proved.
- The FIFO itself is not in the proof. Because its outputs are free, no property of it is relied
  on and none is checked. In particular, how a cell reset reaches `rd_in_reset` is not modelled
  beyond "any time".
- Asynchronous resets are taken as synchronous, and the model has one clock.
- The proof is on the RTL. The synthesized netlist is not compared.
- No cover run shows a record word reaching the gearing in the proof's own model. The three plant
  traces show record words reaching the lanes in the same model with the planted copy.
- The extra `link_sclk` cycle of latency is still in no budget.
