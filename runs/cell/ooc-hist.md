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

## Third attempt: the base-unit paths

The two earlier attempts worked on the histogram side. This one cuts the three paths of the base
units that the runs above name, and then the two paths that took their place. Every change keeps
the cycle behaviour of every port of *Unit interfaces and data formats*, except the moment at which
reassembly takes its next descriptor, described below.

- Descriptor FIFO head. Each FIFO takes `pop` from its own `pulse_copy` (`ports[n].pop_copy`), fed
  by the merge's new `pop_next`, the D input of the merge's `pop`. The merge's own register carries
  a keep attribute, because yosys otherwise merges it into the copies and nothing changes. The core
  testbench compares the copies with the merge's `pop` in every cycle.
- Walk answer. Reassembly's walk request takes `walk_valid` and `walk_uncorrectable` at its last
  gate (`walk_idle`, `walk_on_answer`), and `walk_cell` is chosen from registers only
  (`walk_waiting`, then `busy`). The decisions are those of the former `known` sum.
- Release queue into reassembly. `release_pop` no longer depends on `start`. A descriptor enters
  the next-descriptor register only while it is empty, one cycle after a start instead of in the
  start cycle. The next start needs the header cycle and at least four payload words, so no record
  starts later. The record's first two steps in the lost-clock budget of *Specification* (release
  queue, then "reassembly takes the descriptor and starts the record", 2 cell cycles) begin with the
  register empty and are unchanged. A full release queue frees its entry one cycle later after a
  start, which can delay a release by one cell cycle (11.1 ns) while the output is backed up. The
  descriptor sizes are one carry chain each (`new_record_words` is the length in 8-byte words plus
  two with the partial word as carry).
- Allocator, after the first run. The link-table read address is selected by `walk_req` and
  `walker_turn` without the reset (the read enable keeps it, and the walker waits while `restart`
  is high), and the read enable is `walk_take | walker_wants_read`.
- Allocator, after the second run. `reader_left > 1` and `reader_left > 2` are registers
  (`reader_above_one`, `reader_above_two`) loaded with `reader_left`, so the walker's read request
  starts from flags rather than the subtract and compare chains.

The commands are those above, with tags per run:

    make cell-ooc CELL_OOC_TAG=cut     # 69710d4 with the keep of 40be505
    make cell-ooc CELL_OOC_TAG=cut2    # a07c2e8 with the keep of 40be505
    make cell-ooc CELL_OOC_TAG=cut3    # 9c3620e with the keep of 40be505, rtl/ of 40be505
    python3 flow/slack.py --report report<n>.json --routed routed<n>.json --clock clk --count 44000

The keep attribute was in the working tree of all three runs and was committed last. A first start
of `cut` without it was stopped early in routing, once the netlist showed the merged register. The
load average was 9 to 12, and a routed seed took 22 to 35 minutes.

### Results

| run | tree | seed 1 | seed 2 | seed 3 | LUT4 | CCU2C | FF |
| --- | --- | --- | --- | --- | --- | --- | --- |
| hist (above) | de1eb75 | 127.91, pass | 119.72 | 116.00 | 19,271 | 3,101 | 21,081 |
| lean (above) | 65a5b0c | stopped | 119.33 | 121.68, pass | 18,810 | 2,717 | 20,881 |
| head before the cut | 9328e57 | not run | not run | not run | 17,733 | 2,645 | 20,587 |
| cut | 69710d4 and the keep | 120.98, pass | 121.55, pass | 116.86 | 16,849 | 2,640 | 20,595 |
| cut2 | a07c2e8 and the keep | 125.22, pass | 118.54 | 120.09, pass | 17,008 | 2,640 | 20,595 |
| cut3 | 40be505 | stopped | 121.39, pass | 120.69, pass | 16,848 | 2,647 | 20,597 |

Figures are MHz against 120 MHz, and every run has 112 DP16KD and 78 TRELLIS_DPR16X4. The head
before the cut carries the later, smaller histogram unit, and it was only synthesized. LUT4 fell by
about 880 between the head and the cut runs, more than the changes explain, and we did not trace
where.

### Paths

The walk answer and the record word count are now far from failing. The FIFO head enable passes
but is again the worst path of `cut3`. The worst slack over the routed seeds of each run:

| path | before | worst slack, cut | cut2 | cut3 |
| --- | --- | --- | --- | --- |
| `walk_valid` as the worst start of any endpoint | -0.02 ns (hist, seed 2) | 2.82 ns, seed 1 only | 2.73 ns, seed 1 only | 3.16 ns, seed 3 only |
| FIFO head enable (`head_data` CE) | -0.29 ns (hist, seed 3) | 0.57 ns | 0.35 ns | 0.05 ns |
| `new_record_words` | 0.51 ns (hist, seed 1) | 1.97 ns | 1.82 ns | 2.39 ns |

On seed 3 of the first run the worst path went from reassembly's reset copy through `start`, the
walk request and two LUTs of `walk_take` into the link-table address (8.56 ns, six endpoints
failing, all `allocator.link_ram`):

    routing  1.68  5.65 Net allocator.walk_take_LUT4_Z_D_LUT4_Z_C[3] (63,31) -> (47,39)
    routing  1.02  7.36 Net allocator.walk_take (47,39) -> (47,45)
    routing  0.84  8.38 Net allocator.link_read_cell[7] (47,45) -> (44,46)
    1.83 ns logic, 6.73 ns routing

With the address select one LUT shorter this path had 2.00 ns of slack on seed 1 of `cut2`. Seed 2
of `cut2` then failed in the walker's read request, through two carry chains into the read enable,
with one more endpoint in the merge's release queue just failing:

    routing  0.81  2.79 Net allocator.left_after[6] (38,60) -> (38,61)
    routing  0.98  6.15 Net allocator.link_ram.read_enable_LUT4_Z_D[1] (39,62) -> (42,65)
    routing  1.85  8.18 Net allocator.link_read (42,65) -> (13,70)
    2.79 ns logic, 5.64 ns routing

    rank    slack  arrival  routing levels  endpoint <- start
       1   -0.103    8.180    5.643      6  allocator.link_ram.halves[1].ebr.CEB <- allocator.reader_left_TRELLIS_FF_Q_3.Q
       2   -0.004    8.337    7.582      2  merge.queue[3]_TRELLIS_FF_Q_91.CE <- merge.tree_valid_TRELLIS_FF_Q_1.Q

In `cut3` the worst read-enable path has 0.91 ns of slack (seed 2) and the release queue enable
0.94 ns (seed 3). The worst path of both routed seeds of `cut3` is the FIFO head enable again:

    routing  3.18  5.73 Net ports[6].pop_copy.pulse_out_LUT4_C_Z[2] (19,57) -> (98,57)
    routing  2.37  8.29 Net ports[6].queue.head_free_LUT4_C_Z (98,57) -> (50,57)
    1.12 ns logic, 7.17 ns routing

The pop copy now sits at the FIFO, but the LUT that forms the enable of the 108 `head_data`
registers is still placed near the merge, 50 to 80 columns away, because those registers feed the
merge's keys and are spread between the FIFO and the tree. It passes by 0.05 ns (seed 3) and
0.10 ns (seed 2). A register for the head load, decided a cycle ahead, or a copy of the enable for
each half of the head would remove the crossing, and neither was tried.

### Tests on the changed RTL

| check | tree | result |
| --- | --- | --- |
| `make lint` | 40be505 | clean, exit 0 |
| `make cell-test` | 69710d4 | 11 testbenches, every one "N passed, 0 failed" (core 22 of 22, with the new pop check) |
| `make cell-test-core` | 40be505 | 22 passed, 0 failed, the pop copy compared in 315,892 cycles |
| `make cellbuf-test-cell_allocator` | a07c2e8, 9c3620e | 2,345,033 passed, 0 failed each, with the same 32,446 walks accepted and 3,008 refused once as before the change |
| `plant.py --only`, the 64 desc_fifo, merge, reassembly and core rows | 69710d4, core rows on a07c2e8 and 9c3620e | 62 caught, F8 equivalent as listed, R11 an error (its line was gone); every named check of the four testbenches seen failing |
| `plant.py --only R11`, R11 moved to the new `walk_on` line | 40be505 | caught (jumbo read one word a cycle) |
| `make tb-top CASE=...`, seven cases | 69710d4 | short 6,476, flush 487, link_reset 482, jumbo_eight 386, hist_drops_flush 2,588, hist_line_rate 36,692, line_rate_64 59,531 passed, 0 failed each |
| the same seven cases | 40be505 | the same counts, 0 failed each |
| `make hist-smoke` | 40be505 | 57,354 passed, 0 failed |

Plant R16 was moved to the new `release_pop` line, and rows C22 (a FIFO fed the next port's
release), R19 (a walk with an answer sent from the last known cell) and R20 (no walk while the
ring holds one cell and an answer arrives) were added before the run. C22 fails the new pop check
among 15 others. R11 was left on its old text by mistake and moved after the run. Each row copies
rtl/ when it starts, so the core rows ran on the allocator of a07c2e8 or 9c3620e. The testbenches
of the other three sets contain no allocator.

### Not met or not checked

- 120 MHz is not shown on all three seeds. Seed 1 of `cut3` was stopped after 3,046 s of routing
  with 9,321 wires still overused (30,368 at 1,022 s), to finish this record in time. Its placement
  estimate, 95.39 MHz, was the highest of the three (91.03 and 87.67 MHz), as for seed 1 of the lean
  run, which was also stopped in routing.
- `ooc_summary.py` reported the stopped seed as "95.39 FAIL", its placement estimate, because it
  read the last frequency line of the log, so a stopped seed whose estimate was above 120 MHz would
  have read as a pass. It now takes the figure after `Routing complete.` and fails a log without
  that line or `Program finished normally.`; on the logs of `cut3` it reports seed 1 as not routed
  to the end and exits 1, and so it does on a copy of seed 2's log cut before routing with a passing
  estimate written in.
- The RTL of this attempt is not in the tree that is laid out for release: it misses on seed 1,
  changes when a waiting descriptor enters reassembly, and its remaining plants and top-level cases
  were not run. rtl/ stays as before it, and this section keeps its figures.
- The FIFO head enable passes by 0.05 ns on seed 3 of `cut3`, so a later change anywhere in the
  core can move it back over.
- The full `make cell-plant` (with the writer, register, counter and bridge rows) and
  `make cellbuf-plant` were not run on these trees. Those testbenches do not contain the changed
  files, except `cellbuf-plant`, which covers the allocator.
- The whole design was not placed and routed with these changes, and no other top-level case than
  the seven above was run.
- The full-length runs and the pipeline model were not run again. The model has no next-descriptor
  register in reassembly (it takes a descriptor when idle), so the release-pop change is not in it.

## Release 1.1 RTL

`make cell-ooc` on e1670e1, whose rtl/ is that of the release 1.1 commit 8681e70 (the held flags,
RX_ER and the skip-count trim since the attempts above), beside the release run and other work:

| seed | result |
| --- | --- |
| 1 | 116.05 MHz, FAIL |
| 2 | not routed: stopped after 8,380 s of routing with 7,815 wires still overused |
| 3 | 124.70 MHz |

Seed 1's worst path is the descriptor FIFO's head-free term again: `ports[2].queue.count` at
(21,48) through three LUTs of `full_next` to the `head_free` LUT at (99,64) and the enable of
`head_data`, 8.62 ns with 7.50 ns of routing. In the whole device `cell_clk` meets its target on every
seed of r15 and r17, so this stays the listed miss of the out-of-context target.
