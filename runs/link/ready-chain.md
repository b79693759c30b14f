# Output FIFO ready chain, read count and write pointer decode

`in_ready` is the output FIFO's read enable and a flop of its own. Until this change it was set from
`~&in_valid_next`, so its cone held the FIFO's `rd_valid` (through `fifo_pop`) as well as the
staging state (`in_valid`, `in_read`, `in_first`, `stage_valid[3]`, `hdr_pending`, `flush`). Seed 4
of r14 and r17 missed `link_sclk` on a path that the records read as this loop. It is now computed
from staging registers only.

## What the failing path was

We checked the reading before changing anything. yosys maps the old cone to three LUT levels, with
`rd_valid` two levels in front of `in_ready`. The r14 and r17 paths were given as five or six LUTs,
which does not fit. The signal names in those reports are not evidence either, because
`synth_ecp5` renames every internal net after a neighbouring named signal. In our own out-of-context
runs every net of the worst `sclk` path is called `in_first_LUT4_D_Z_...`, while its cells come from
`async_fifo.v` lines 138 to 140, the read-count subtractors:

    routing  1.05  1.44 Net in_first_LUT4_D_Z_..._CCU2C_S0_B0 (49,4) -> (50,5)
                        rtl/common/async_fifo.v:138.23-138.44
    routing  0.92  3.16 Net in_first_LUT4_D_Z_..._CCU2C_CIN_S0[1] (51,5) -> (50,2)
                        rtl/common/async_fifo.v:140.29-140.74

The r18 routed logs (seeds 1 and 4) show the same path family in the full device, named
`u_link.output_fifo.mid_move_LU...`, with the flop near (16,49), a carry chain at (19,50), a second
one at (24,59) and the mux at (15,50), 6.21 ns with 4.23 ns of routing. That is the shape of the r17
report (flop at (9,49), out to (25,53) and (20,50) and back). `held_less` and `held_less2` each
build two carry chains in series, and the placer separates them. The r14 and r17 logs no longer
exist, so this cannot be proved, but the failing path was most likely the FIFO's read count and not
the ready loop.

## Change

`in_ready` now assumes that a word is taken whenever it is high. On every reachable state of the two
input entries (9 states, enumerated by a short script over all inputs) this equals

    in_ready <= ~|in_valid | (~in_ready & ~&in_valid) | ~in_blocked;

with `in_blocked = stage_valid[3] | (head_in_first & hdr_pending)`, which `stage_push` now shares. The
cone drops from three LUT levels to two and no longer contains `rd_valid`. The take itself is still
`fifo_valid & in_ready`, the flush branch still clears `in_ready`, and the entries load as before, so
no word can be lost, repeated or reordered, and `in_ready` stays low during a flush and the cycle
after.

## Throughput

The new `in_ready` is never above the old one. They differ only when `in_ready` was high, the FIFO
showed no word, and the single valid entry could not move into staging. The new one is then low for
one cycle with an entry free. In that cycle `in_ready` is low with at most one entry held, so it is
high again at the next edge. A word that reaches the FIFO output in that cycle is taken one cycle
late, and no other word moves.

An entry is held only if staging is full or the entry is a header while another header is pending.
Filler needs staging empty inside a record, and staging only empties while the next word in order is
not yet in an input entry, because an input entry moves into staging in the cycle an entry leaves.
With staging full, the late word is in an input entry three cycles after the cycle in which the FIFO
was empty, while the five entries ahead of it (four in staging, one held) take at least five cycles
to leave. So no filler can appear. The header case needs the pending record to fit in three staging
entries, that is 6 link words, and the shortest record is 10, so with real records the header always
waits behind a full staging. Had it occurred, the late word would belong to a record that cannot
start until four cycles after its header is captured. The start rule sums the words taken and
`rd_count`, which does not depend on when a word is taken. After the bubble the FIFO delivers a word
a cycle, twice the link rate, so the delay does not accumulate.

## Results

Out of context, `make link-ooc LINK_OOC_TAG=<tag> LINK_OOC_SEED=n`, `sclk` at 200 MHz (a third
above 150 MHz), `cell_clk` at 120 MHz, all eight runs side by side:

| seed | before, `sclk` | before, worst path | after, `sclk` | after, worst path |
| --- | --- | --- | --- | --- |
| 1 | 203.46 MHz | read count, 4.93 ns (2.81 routing) | 205.30 MHz | read count, 4.87 ns (2.85 routing) |
| 2 | 210.88 MHz | read count, 4.74 ns (2.64 routing) | 211.19 MHz | read count, 4.74 ns (2.66 routing) |
| 3 | 209.73 MHz | read count, 4.77 ns (2.67 routing) | 198.61 MHz, fail | read count, 5.04 ns (3.06 routing) |
| 4 | 200.04 MHz | read count, 5.00 ns (2.93 routing) | 208.86 MHz | read count, 4.79 ns (2.78 routing) |

`cell_clk` met 120 MHz in every run (197.75 MHz at worst). The unit takes 1,273 LUT4s against
1,276, with 1,642 flip-flops and 4 DP16KD either way. The worst path is the read count on every
seed, before and after, so the maximum frequency only moves by placement noise. Seed 3 after the
change misses 200 MHz by 0.03 ns on that path, which the change does not touch. An earlier form of
the change that kept the full next-state expression mapped to four LUT levels and was dropped.

nextpnr reports only the worst path, so we timed the ready loop itself in a second set of runs with
`in_ready` kept by name in synthesis and the routed arrival at its D input taken from the detailed
timing report:

| seed | before | after |
| --- | --- | --- |
| 1 | 4.05 ns | 2.90 ns |
| 2 | 3.95 ns | 3.28 ns |
| 3 | 3.61 ns | 3.10 ns |
| 4 | 3.67 ns | 2.95 ns |

A local copy of `async_fifo` with each count subtractor as one carry chain (`wr_ptr_seen +
~out_ptr`, and a kept `out_ptr + 1` for `held_less2`), not in the repository, reached 221.29 to
227.63 MHz before the change and 226.50 to 231.21 MHz after it on the same four seeds. Its worst
paths are then in the link's header, credit and register logic.

## Read count

The read count is now one carry chain a term. `held_less` (`wr_ptr_seen - out_ptr - 1`) is
`wr_ptr_seen + ~out_ptr`, and `held_less2` adds the all-ones word to that sum in carry-save form
(a sum word `~(wr ^ ~out)` and a carry word `wr | ~out` shifted up by one) before a single chain, so
no register has a logic path through two chains. No register was added or removed, so `make equiv`
pairs every register with its counterpart at 3c5038f:

| shape (`EQUIV_PARAMS`) | result |
| --- | --- |
| link, `-set DEPTH_LOG2 9 -set OUTPUT_REGISTER 1 -set WIDTH 144` | 1,052 equivalence cells proven, 0 unproven |
| management receiver, `-set DEPTH_LOG2 4 -set WIDTH 10` | 202 proven, 0 unproven |
| defaults (`DEPTH_LOG2` 9, `WIDTH` 72) | 699 proven, 0 unproven |
| link shape with the carry word's low bit set (a copy of the file, run once) | `Unproven ... held_less2_gold [0]`, `equiv: FAIL` |

`make equiv` had to map memories and read the device primitives as black boxes to run on this
module, and it now takes `EQUIV_PARAMS`. Its plant on the capture port is still caught.

`make link-ooc LINK_OOC_TAG=r<n> LINK_OOC_SEED=<n>` on commit a84f533 (this and the `in_ready`
change), four seeds side by side:

| seed | `sclk` | worst `sclk` path | `cell_clk` |
| --- | --- | --- | --- |
| 1 | 219.93 MHz | the write pointer's Gray-to-binary conversion (`async_fifo.v` line 137) | 215.98 MHz |
| 2 | 207.90 MHz | staging flags (`lvds_link.v` line 145) | 211.60 MHz |
| 3 | 233.37 MHz | credit sum (`lvds_link.v` lines 315 to 326) | 205.00 MHz |
| 4 | 224.77 MHz | credit sum | 213.86 MHz |

The read count is the worst path on no seed. `make capture-test-fifo_full capture-test-fifo_fast
capture-test-fifo_wide link-test` pass on a84f533 (10, 10, 10 and 17 checks at each of the four
bank 7 delays).

## Write pointer decode

With the read count shortened, r20's seed 1 missed `link_sclk` on the read side's Gray-to-binary
decode of the write pointer, seven LUT4 in a ripple spread over ten rows (runs/top/pnr-upgrade.md).
The decode feeds only `wr_ptr_seen`, and so the count. `COUNT_STAGE` splits it over two read cycles:
each bit first registers the XOR of the Gray bits from the top of its group of four down to it, and
the next cycle adds the group sums above it, at most two LUT levels in either cycle. `rd_count`
then shows a new word a cycle later. It never overstates, because the count only lags, and it still
counts a word by the cycle the word is shown, because with `OUTPUT_REGISTER` the word passes the EBR
output register too: a word loaded in cycle t is shown from t + 3, and `wr_ptr_seen` holds it from
t + 1. Without `OUTPUT_REGISTER` the word is shown a cycle sooner, so the module refuses
`COUNT_STAGE` alone. The link's start rule reads the count, so a start can come a cycle later, never
sooner. The management receiver's FIFO keeps the one-cycle decode, and the module without
`COUNT_STAGE` is proved equal to 3c5038f at the three shapes above.

`tb_async_fifo` now takes `OUTPUT_REGISTER` and `COUNT_STAGE`, and a new run, `fifo_staged`, has the
link's shape (512 x 144, EBR output register) with the write clock at 91.4 MHz and the read clock at
152.4 MHz: 10 passed, 0 failed on 8cdb54a. Its checks were seen to fail twice: with `COUNT_STAGE`
and no EBR output register (`rd_count never overstates`, whose bound also needs the count to cover a
shown word, 9 passed, 1 failed), and with the group sums left out of the decode (a copy of the file,
the same check failing from 291,921 ns). The testbench's room bound had no term for the EBR output
register's word and failed with it at first (`wr_free never overstates`), which was a fault of the
bound. `make link-test` 17 of 17 at each of the four delays, `make link-plant` 19 of 19, `make lint`
clean.

`make link-ooc LINK_OOC_TAG=st<n> LINK_OOC_SEED=<n>` on 8cdb54a:

| seed | `sclk` | worst `sclk` path | `cell_clk` |
| --- | --- | --- | --- |
| 1 | 208.64 MHz | from a reset synchronizer | 214.92 MHz |
| 2 | 223.31 MHz | credit sum | 209.82 MHz |
| 3 | 210.13 MHz | from a reset synchronizer | 200.68 MHz |
| 4 | 227.43 MHz | from a reset synchronizer | 198.45 MHz |

`make link-test` passes all 17 checks at every bank 7 delay, before and after, with 405 good
records, 2 filled, 1 cut and 156,413 link words each time. `make link-lint` is clean. `make
link-plant` catches 19 of 19. The unchanged tree gave 17 of 18 there, because the `sent-register`
fault still edited the read mux that the register decode replaced. That row now plants the same fault
in the AND-OR form. `two-entry-staging` now edits `in_blocked`, and a new row, `ready-half-rate`
(`in_ready <= ~|in_valid_next`), is caught by the back-to-back check. Forgetting the header term in
`in_ready` passed every check, as the header case above predicts.

Top level, `build/tb/obj/tb_top --case tests/cases/<name>.case` after `make tb-build TB_JOBS=8`:

| case | checks, before and after | `RECORDS_FILLED`, before / after | longest back-to-back run, before / after | bubble cycles / with a word waiting |
| --- | --- | --- | --- | --- |
| line_rate_64 | 59,531 passed, 0 failed | 0 / 0 | 8 / 8 | 36,128 / 17,290 |
| line_rate_65 | 58,835 passed, 0 failed | 0 / 0 | 16 / 16 | 12,860 / 5,291 |
| credit_stall | 1,225 passed, 0 failed | 0 / 0 | 782 / 782 | 9 / 3 |
| link_reset | 482 passed, 0 failed | 0 / 0 | 58 / 58 | 30 / 14 |
| jumbo_eight | 386 passed, 0 failed | 0 / 0 | 8 / 8 | 4 / 2 |
| short | 6,476 passed, 0 failed | 0 / 0 | 154 / 154 | 1,425 / 559 |

Records, link words and the largest latency are the same before and after in every case. The last
column comes from a copy with a counter of the cycles in which `in_ready` is low with one entry held,
and of those in which the FIFO had a word waiting. The unit testbench gives 414 and 18.

## Not checked

- The full device was placed and routed with the ready and read-count changes in r20 and with the
  staged decode in r21 (runs/top/pnr-upgrade.md).
- The staged decode has no proof. It rests on the argument above, `fifo_staged`, the link unit
  tests and the top-level cases.
- The carry-save form is proved equal at three shapes only, not for every `DEPTH_LOG2`.
- Hold is not reported by these out-of-context runs, and the gearing and pins are untimed here.
- The held-header case with staging not full cannot occur with records of 10 link words or more, so
  no test reaches it.
- nextpnr 0.11.1 accepts `set_false_path` but does not apply it, so the read count could not be
  masked to show the next path. The arrival table above was taken instead.
