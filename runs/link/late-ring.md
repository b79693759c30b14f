# Staging ring and word mux one cycle behind the staging flags

Seed 4 of r21 missed `link_sclk` (145.77 of 152.44 MHz) on a path from a staging flag through five
LUT4 to another staging flag, 6.86 ns with 5.57 ns of routing (runs/top/pnr-upgrade.md, r21). An
equal restructure of the flags had given the same five levels, so this change does not touch the
logic depth. It takes the data path's loads off the control registers.

## Cause

Read from r21's routed netlists with a script over `routed.json` (the cells of the worst path, the
fan-out of each net on it, and where its sinks sit):

- Seed 4: the LUT in the middle of the path drives 22 sinks from X 5 to 26 and Y 47 to 65; the path
  runs (24,65) -> (24,54) -> (24,64) -> (16,50) -> (24,65).
- Seed 2: the worst `link_sclk` path starts at `in_read` (`lvds_link.v` lines 105 to 121), a
  register with 137 loads from X 6 to 28 and Y 41 to 62.
- The link's 2,355 fabric cells (without the output FIFO) sit in two groups on seeds 1 and 4, the
  two looked at: X 0 to
  23 below Y 56, and a strip at X 24 to 31 from Y 56 to 87. The histogram area (X 2 to 23, Y 51 to
  92) lies between them, beside lanes 8 to 15 (pins at X 0, Y 53 to 92). The area is part of the
  frozen floorplan and stays.

`ring_read`, `ring_write`, `stage_valid[3]`, `in_read` and `half` each drove both the staging and
framer logic and the data path: the write enables of 512 ring flops, the 128-bit input mux and the
64-bit word mux, which spread over both groups. The placer pulled those registers toward their data
loads and the control logic between them apart.

## Change

Commit ab7aca2. The ring is written from `data_write`, `data_full` and `data_in_read` and read from
`data_read` and `data_half`, each a plain registered copy of `ring_write`, `stage_valid[3]`,
`in_read`, `ring_read` and `half`. No staging or framer register drives a data flop or the word mux.
The choice of head word, filler or idle waits one more cycle in `take_head`, `take_fill` and
`take_frame`, so the link sends the same words one `link_sclk` cycle later. The header length reads
an 11-bit mux of the two input entries instead of the 128-bit one.

Why the late ring holds the same words (argued, not proved):

- Every ring write and read happens with the same slot and enable as before, one cycle later, so
  their order is kept.
- The late write takes `in_data[in_read]` one cycle after the push. An input entry is loaded only
  while it is invalid, and a pushed entry becomes invalid at the end of its push cycle, so it is
  loaded again at the end of the next cycle at the earliest; the late write, in that next cycle,
  still sees the pushed word.
- A late write can see a different word only in a cycle without a push (the head input entry was
  invalid and may load). It goes into the free slot `ring_write`, which the next push writes again,
  one cycle late as well, before any read of it.
- A slot popped in cycle t is read late in t + 1 and can be written at the earliest late in t + 2.
- The word is taken only when the head was valid (`from_stage`), and the choice waits the same cycle
  as the word.

## Results on ab7aca2

| check | result |
| --- | --- |
| `make link-lint` | clean |
| `make link-test` | 17 of 17 at each of the four bank 7 delays, 405 good records, 2 filled, 1 cut, 161,865 link words |
| `make link-test-4state` (Icarus) | 18 passed, 0 failed |
| `make link-plant` | 19 of 19 caught |
| `make tb-all` | 51 of 51 cases, 266,984 checks, 0 failed (25 min with the build) |
| `make tb-plants` | 61 of 61 caught |
| `make tb-netlist` (case `short` on the synthesized netlist) | 6,473 passed, 0 failed |

The top-level checks count the same 266,984 as on 8cdb54a: the harness reads records at the far
end and no check depends on the link's latency to the cycle.

`make link-ooc LINK_OOC_TAG=r22s<n> LINK_OOC_SEED=<n>` (`sclk` at 200 MHz, a third above 150 MHz,
`cell_clk` at 120 MHz), three seeds side by side:

| seed | `sclk` | worst `sclk` path | `cell_clk` |
| --- | --- | --- | --- |
| 1 | 215.56 MHz | credit sum (`lvds_link.v` line 345) | 204.29 MHz |
| 2 | 226.96 MHz | credit sum into `credit` | 200.20 MHz |
| 3 | 211.64 MHz | the output FIFO's held flag (`flush`) through `start` into a framer register's enable, four LUT4 | 203.13 MHz |

On 8cdb54a the same target gave 208.64 to 227.43 MHz, with the staging flags the worst path on
none of those seeds. Out of context the unit takes 1,047 LUT4 (plain `synth_ecp5`, as `link-ooc`
runs it) and 1,664 flip-flops, against 1,273 and 1,642 before.

The full device is r22 in runs/top/pnr-upgrade.md.

## Not checked

- The late ring had no proof when these results were taken. It is now proved against 8cdb54a by
  k-induction, with two differences at a link reset that the argument above missed
  (runs/link/late-ring-proof.md).
- The extra cycle of link latency (6.56 ns) is not named in any budget; the far-end bounds of
  *Specification*, Lost clock at the far end, are in microseconds.
