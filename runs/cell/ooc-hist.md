# Out-of-context timing of the cell core with and without histograms

We placed and routed the cell core alone at 120 MHz against the 90 MHz cell clock, once as release
1.0 has it and once with the histogram path (writer events, the two stages and `hist_unit`). Both
use the same commands: yosys `synth_ecp5 -nowidelut`, then nextpnr-ecp5 0.11.1 out of context with
the static placer, one thread a seed, seeds 1 to 3 side by side. Ports are not timed out of
context, so only register-to-register paths count.

    make cell-ooc CELL_OOC_TAG=hist                         # tree of commit de1eb75
    make cell-ooc-base                                      # rtl/ of release 1.0 (5b3dff3)
    make cell-ooc CELL_OOC_TAG=lean CELL_OOC_SEEDS="1 2"    # tree of commit 65a5b0c
    make cell-ooc CELL_OOC_TAG=lean3 CELL_OOC_SEEDS=3       # the same RTL, started later
    python3 flow/slack.py --report report<n>.json --routed routed<n>.json --clock clk

Seed 3 of the lean run was started when a core was free, to keep to three jobs at a time.

The machine was shared with other place-and-route and simulation jobs, with a load average of 14 to
19, and a seed took 25 to 70 minutes.

## Results

| run | tree | seed 1 | seed 2 | seed 3 | LUT4 | CCU2C | FF | EBR |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| base | release 1.0 | 137.16, pass | 122.77, pass | 130.24, pass | 15,305 | 1,897 | 17,141 | 96 |
| hist | de1eb75 | 127.91, pass | 119.72 | 116.00 | 19,271 | 3,101 | 21,081 | 112 |
| lean | 65a5b0c | stopped | 119.33 | 121.68, pass | 18,810 | 2,717 | 20,881 | 112 |

Figures are MHz against 120 MHz. LUT4, CCU2C and FF are from yosys `stat`. The base core had not
been timed out of context since the merged core, and it meets 120 MHz on all three seeds.

## Critical paths

With histograms, no failing or worst path starts or ends in a writer's histogram logic, the stages
or the unit. The two failing seeds end in units that the upgrade does not change, and both miss by
less than 0.3 ns.

Seed 2 (119.72 MHz) goes from the allocator's walk answer through reassembly's walk decision back
into the allocator's link-table read address:

    routing  1.12  1.52 Net walk_valid (53,47) -> (55,48)
    routing  1.04  4.96 Net reassembly.walk_waiting_LUT4_B_Z[1] (55,50) -> (55,48)
    routing  1.36  8.18 Net allocator.link_read_cell[6] (55,45) -> (49,46)
    1.83 ns logic, 6.52 ns routing

Seed 3 (116.00 MHz) is port 5's descriptor FIFO, whose head-free term was placed 60 columns away
from the FIFO and back:

    routing  2.97  6.07 Net ports[5].queue.any_next_LUT4_Z_B[2] (29,35) -> (91,39)
    routing  2.37  8.62 Net ports[5].queue.head_free_LUT4_C_Z (91,39) -> (48,35)
    1.29 ns logic, 7.33 ns routing

Seed 1 (127.91 MHz) is the merge's release queue into reassembly's record word count, 7.82 ns. The
base runs' worst paths are the merge's release into its queue (seed 1, 7.29 ns), reassembly's reset
copy through its start into the release pop (seed 2, 8.15 ns) and the allocator's discard choice
through the writers' discard select (seed 3, 7.68 ns).

In the lean run the worst path of seeds 2 and 3 is the descriptor FIFO path of the first run's seed
3, at 8.38 ns on seed 2 (a fail) and 8.22 ns on seed 3 (a pass). flow/slack.py on seed 2 finds two
failing endpoints of 44,689, both in port 0's head register:

    worst path: 8.380 ns from ports[0].queue.count_TRELLIS_FF_Q_6 to ports[0].queue.head_data_TRELLIS_FF_Q_77.CE
    failing endpoints by hierarchy
    ports[0]                                      2   -0.047

The head-free term depends on the merge's pop, so the placer puts its LUT next to the merge and the
path crosses the die twice. The core with histograms is about 30% larger, its units spread further,
and this path of release 1.0 loses its margin. It is in rtl/cell/desc_fifo.v, which this change
does not touch.

Every endpoint of the histogram logic has positive slack. The worst of each part on the lean seeds:

| logic | worst slack, seed 2 | worst slack, seed 3 |
| --- | --- | --- |
| writer length bin (`hist_length_bin`) | 1.33 ns | 1.28 ns |
| writer interval pipeline (`group_window`) | 2.01 ns | 1.70 ns |
| `u_hist` | 1.61 ns | 1.84 ns |
| `hist_send` and `hist_stage` stages | not read | 5.55 ns |
| `cell_regs` strobes | not read | 3.35 ns |

## Size of the histogram path

The growth of the core is much larger than planned. LUT-equivalents are counted as flow/utilization.py
counts them, LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4, from yosys `stat` of each part alone.

| part | LUT4 | CCU2C | DPR16X4 | LUT-equivalents |
| --- | --- | --- | --- | --- |
| `hist_unit` alone (`make hist-synth`) | 2,469 | 428 | 32 | 3,517 |
| one writer, cc64ba4, over release 1.0 | +192 | +97 | 0 | +386 |
| one writer, 65a5b0c, over release 1.0 | +128 | +49 | 0 | +226 |
| `cell_regs`, strobes and [8] | +35 | 0 | 0 | +35 |
| target 5 `reg_bridge` in `regbus` | 172 | 5 | 0 | 182 |
| whole core, de1eb75 over release 1.0 | +3,966 | +1,204 | +32 | +6,566 |
| whole core, 65a5b0c over release 1.0 | +3,505 | +820 | +32 | +5,337 |

yosys maps every compare and every adder onto a carry chain. The first writer's length bin had
three 14-bit compares and five small adders, its second offset was a case of two sums, and its bin
an increment, 135 CCU2C in all. Commit 65a5b0c forms the length bin from bit tests and one 8-bit
adder, adds the second offset through one adder, spells out the increment, and finds the interval's
top bit by groups of four, 87 CCU2C. What is left in a writer is the two 32-bit stamp differences
and the offset adder (48 CCU2C) and about 90 LUT4 of binning. With the lean writers the path from
the writers to the register bus adds about 2,000 LUT-equivalents and the unit 3,517, well over the
4,360 that the upgrade may add, so the budget is not met.

## Not met or not checked

- The core with histograms misses 120 MHz on seeds 2 and 3 of the first run (by 0.02 and 0.29 ns)
  and on seed 2 of the lean run (by 0.05 ns), each on a path of release 1.0. The allocator walk and
  the descriptor FIFO head are not part of this change and were not touched.
- Seed 1 of the lean run was stopped after two and a half hours of routing with 25 overused wires
  left, so it has no figure. Its placement estimate, 98.42 MHz, was above those of seeds 2 and 3
  (92.60 and 89.07 MHz), which routed to 119.33 and 121.68 MHz.
- The growth is over the budget of 4,360 LUT-equivalents.
- Paths into the histogram area with its placement constraint are timed only in the full design,
  which this record does not cover.
