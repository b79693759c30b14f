# Histogram unit out of context

We synthesized `hist_unit` alone and placed and routed it without pins at 120 MHz, against the 90 MHz
of `cell_clk`, on seeds 1 to 3 side by side. The run is `make hist-ooc -j3` (Yosys 0.69
`synth_ecp5 -nowidelut`, flattened, with `abc9.nomfs` as in the top-level flow, then nextpnr-ecp5
`--out-of-context --freq 120`, static placer, one thread a seed) on the tree of the commit that adds
this record.

## Result

| seed | Fmax (MHz) | margin | worst path |
| --- | --- | --- | --- |
| 1 | 164.69 | 37.2% | bin of port 6 into the inter-arrival count |
| 2 | 165.04 | 37.5% | `mode_rewrite` into the length count of port 3 |
| 3 | 173.97 | 45.0% | `mode_rewrite` into the length count of port 6 |

```
== seed 1: nextpnr exit 0 report exit 0
LUT4           2396      83640    2.9%
FF             1374      83640    1.6%
EBR              16        208    7.7%
clk                            120.00        164.69   37.2%
path clk -> clk: 6.07 ns (3.18 ns routing) ports[6].sequencer.op_bins_TRELLIS_FF_Q_12 -> ports[6].sequencer.histograms[1].write_word_TRELLIS_FF_Q_34
hold violations: 0
```

Synthesis gives 1,354 LUT4, 356 CCU2C, 32 TRELLIS_DPR16X4 (the event queues), 1,374 flip-flops and
16 DP16KD. Counted as `flow/utilization.py` counts them (LUT4 + 2 x CCU2C + 6 x DPR16X4), that is
2,258 LUT-equivalents, 52% of the 4,360 that the whole upgrade may add. Each port's sequencer with
its two histograms takes about 240 of them (2 x 18 carry cells for the counts, 2 x 13 LUTs for the
saturation tests, 24 for its queue, the rest control and read addresses), and the unit's own logic
about 370, half of it the OR of the sixteen block RAM outputs on the read path.

## How we got there

| change | LUT-equivalents | Fmax seeds 1, 2, 3 (MHz) |
| --- | --- | --- |
| first version: select of the rewrite value in LUTs ahead of the count adder, queue with an occupancy counter, bins outside the layout filtered | 3,517 | 183.1, 181.2, 187.1 |
| rewrite select folded into the LUTs of the CCU2C count chain, queue full and empty from pointers, marker kept as a tail pointer, no bin filter | 2,635 | 184.5, 181.4, 176.9 |
| bin reads take the block RAMs only while no sweep runs, and the bin field is gated on the read path | 2,612 | 170.5, 186.3, 184.0 |
| one sequencer a port for both its histograms, no interval coded as inter-arrival bin 255 | 2,258 | 164.7, 165.0, 174.0 |

The first version met timing easily, so we spent the margin on area. The count adder of each
sequencer is now 18 CCU2C instantiated in `rtl/hist/hist_count.v`, whose LUTs choose between the
stored count and the rewrite value and add the increment in one chain. That removed 35 LUTs from
each of the 16 histograms. The INIT value was compared on 200,000 random and edge vectors against
the arithmetic, once with the project's own `sim/ecp5/CCU2C.v` and once with the CCU2C model that
Yosys installs, read in place and not copied, with no mismatch. A wrong INIT (16'h66CC) gave 99,939
mismatches in the same comparison.

Then one sequencer a port took over both histograms of the port, since their events arrive
together. That saved the control and queue pointers of eight sequencers and cost 2 to 10 MHz of
the margin, on the paths from the operation's bins and mode into the count chains.

## Checks

- `make hist-lint` passes (`verilator --lint-only -Wall`).
- `make hist-smoke` passes with 57,354 checks: every bin of every histogram read back after the reset
  and after six freeze, clear and load rounds under random events, saturation and both flags, and
  `HIST_MISSED` after events during the reset clear. The busy time of the rounds was 1,240 to 1,265
  cycles.
- `make hist-smoke-plant` makes seven faults, each caught: a marker taken one event late, no
  saturation, the phase test inverted, read data a cycle early, the window ignoring `HIST_SELECT`,
  the inter-arrival block RAM written beyond its layout, and (in the testbench) events every cycle,
  which the queue assertion stops (`hist_unit: event queue of port 1 overflows`).
- The out-of-context check itself was run once with `HIST_OOC_FREQ=200` on seed 1, on the version of
  the third row above, and failed as it must (`FAIL clk reaches 170.50 MHz of 200.00`,
  `hist-ooc: seed 1 misses`).
- The smoke test also passes in Icarus (four-state), 57,354 passed and 0 failed.

## Not checked

- Placement was not confined to the histogram area (X 2 to 23, Y 51 to 92). nextpnr placed the
  unit freely, so the figures hold for a compact placement but not for the area's shape, and the
  paths from the writers and the register bridge into the area are not part of this run.
- The unit is not yet in the full design, so its growth of the whole design has not been measured
  with `make utilization`.
- The smoke test is ours and short. The unit testbench written from the specification has not run.
