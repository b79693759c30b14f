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

## Fourth attempt: the FIFO head enable from registers

We placed and routed the head's cell core again, then a core with the changes below. None of them
changes what any port of the cell core does in any cycle. The release-pop change of the third
attempt, which moved the moment a waiting descriptor enters reassembly, is left out. The commands
are those of the runs above:

    make cell-ooc CELL_OOC_TAG=r4head                       # 0809b0b, clean tree
    make cell-ooc CELL_OOC_TAG=r4a CELL_OOC_SEEDS=1         # 0809b0b with the changes below
    make cell-ooc CELL_OOC_TAG=r4a CELL_OOC_SEEDS="2 3"     # the same RTL, once a core was free
    python3 tb/unit/cellbuf/ooc_summary.py --freq 120 pnr1.log pnr2.log pnr3.log
    python3 flow/slack.py --report report<n>.json --routed routed<n>.json --clock clk --count 44000

The changes were in the working tree of 0809b0b for every r4a run, and they are the RTL of the
commit that adds this section. The load average was 10 to 18 beside other
simulation and synthesis jobs, and never more than four of these seeds ran at once.

### Cause

Seed 1 of the head fails at 116.05 MHz, as in the release 1.1 run, and seed 3 passes. The worst
path of both is the enable of the 108 `head_data` registers of a descriptor FIFO. The enable is `head_free & (next_valid | read_stage2
| empty)`, and `empty` is the 10-bit compare of `count`, shared with `full_next`. Three LUTs of it sit
at the FIFO (X 21 to 23), and the `head_free` LUT that forms the enable is placed at X 99, among the
head registers, which spread from X 50 to 114 beside the merge's keys:

    routing  0.72  2.12 Net ports[2].queue.full_next_LUT4_Z_C_LUT4_Z_1_D[0] (21,48) -> (23,49)
    routing  3.97  6.27 Net ports[2].port_flush_copy.pulse_out_LUT4_D_Z[1] (23,49) -> (99,64)
    routing  2.16  8.62 Net ports[2].queue.head_free_LUT4_C_Z (99,64) -> (54,64)
    1.12 ns logic, 7.50 ns routing

flow/slack.py finds 11 failing endpoints of 43,973 on seed 1, all of them in `ports[2].queue`
`head_data` enables (worst -0.284 ns). Next come the enables of ports 3, 1 and 0 and the link-table
read enable from `reader_left` (0.298 ns). Seed 3 has the same worst path at 8.02 ns (0.314 ns of
slack).

### Changes

- Descriptor FIFO head (desc_fifo.v). A new register, `head_fill`, holds `next_valid | read_stage2
  | (count == 0)`. It is loaded from the next values of those terms (`next_valid_after`,
  `read_stage1`, `~any_next`), so the head enable `head_load = head_free & head_fill` is one LUT of
  registers. The push word is taken in the last branch of the head select, because the enable
  already holds the empty test.
- Pop copies (merge.v, cell_core.v). Each FIFO takes `pop` from its own `pulse_copy`, fed by the
  merge's new `pop_next` output, the D input of the merge's `pop`. The merge's register carries a
  keep attribute, as in the third attempt.
- Walk request (reassembly.v). `walk_valid` and `walk_uncorrectable` enter at the last gate
  (`walk_allowed`, `walk_room`), and `walk_cell` is chosen from registers (`walk_waiting`, then
  `busy`), as in the third attempt. The text that plant R11 edits is kept.
- Descriptor sizes (reassembly.v). `new_walks`, `new_upper_last` and `new_record_words` are one
  carry chain or one LUT each from the queue word, as in the third attempt.
- Allocator (cell_allocator.v). The link-table read address is selected without the reset,
  `link_read` is `walk_take | walker_wants_read`, and `reader_above_one` and `reader_above_two` are
  registers loaded with `reader_left`, as in the third attempt.

### Results

| run | tree | seed 1 | seed 2 | seed 3 | LUT4 | CCU2C | FF | EBR |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| r4head | 0809b0b | 116.05 | not routed | 124.70, pass | 17,733 | 2,645 | 20,587 | 112 |
| r4a | 0809b0b with the changes | 130.16, pass | 120.93, pass | 131.72, pass | 16,923 | 2,647 | 20,605 | 112 |

Figures are MHz against 120 MHz, with LUT4, CCU2C and FF from yosys `stat`, and both cores have 78
TRELLIS_DPR16X4. `ooc_summary.py` gives PASS on all three r4a logs and exits 0. Router1 took 651 and
1,252 s on seeds 1 and 3 of the head, and 936, 2,438 and 1,749 s on r4a. Seed 2 of the head was
stopped after 5,387 s, 4,851 s of them in routing, with 20,115 wires still overused. The same seed
of the release 1.1 RTL did not route in 8,380 s either. The 18 new flip-flops are the eight pop
copies, the eight `head_fill` registers and the two walker flags. LUT4 fell by 810, although
desc_fifo, merge and reassembly synthesized alone change by +3, -14 and -1 LUT4. The third attempt
saw the same fall, and we did not trace it.

A fourth netlist, r4a with the slot registers of reassembly loaded whenever the slot is free or
freed (`~next_ready | start`), was started on seed 2 from a copy of the tree. It was stopped after
1,184 s of routing with 54,109 wires overused, once r4a had passed, and it is not in the tree.

### Paths

The FIFO head enable now has 3.19, 2.58 and 2.69 ns of slack on seeds 1 to 3. The worst path of
each r4a seed:

| seed | slack | path |
| --- | --- | --- |
| 1 | 0.650 ns | `walk_waiting` through `start` and `release_pop` into the `new_stamp` enables |
| 2 | 0.064 ns | `walk_waiting` through `start`, `walk_req` and `walk_take` into the link-table read enable (CEB) |
| 3 | 0.741 ns | port 1's `horizon` through the writer's `load_start` carry chain into the `horizon` enables |

Seed 2 passes by 0.064 ns. Its path has seven LUTs and 6.36 ns of routing:

    routing  1.34  1.74 Net reassembly.answer_good_LUT4_Z_D[2] (48,60) -> (52,71)
    routing  1.43  5.41 Net allocator.walker_turn_LUT4_C_D[1] (52,69) -> (49,60)
    routing  0.99  8.01 Net allocator.link_read (46,59) -> (49,46)
    1.91 ns logic, 6.36 ns routing

The link-table address inputs on the same seed follow at 0.247 ns and more. No failing or worst
path touches the histogram logic.

### Cycle behaviour and tests

No port of the cell core changes in any cycle, so the top-level cases were not run again. Only the
merge gains a port, `pop_next`, which the pop copies take. Two outputs inside the core change only
in cycles in which nothing reads them. `walk_cell` differs while `walk_req` is low, and the
link-table read address differs while the read enable is low in reset.

| check | tree | result |
| --- | --- | --- |
| `make lint` | r4a | exit 0, no warning |
| `make -j4 cell-test` | r4a | 11 testbenches, every one "N passed, 0 failed" (core 21 of 21) |
| `make -j4 cellbuf-test` | r4a | allocator 2,345,033 passed, 0 failed, with the same 32,446 walks accepted and 3,008 refused once as before, and buffer 146,742, SECDED 282,624 and DP16KD 31,440 passed, 0 failed |
| `make cell-plant` | r4a | 144 of 146 plants caught, F8 and S4 pass as their listed equivalence says, every named check of the 11 testbenches seen failing ("144 passed, 0 failed", exit 0) |
| `make cellbuf-plant` | r4a | 22 of 22 planted faults caught |
| core trace | 0809b0b against r4a | every output of the core and the merge, FIFO, walk, read and free buses compared in each of 315,892 cycles of the core testbench: equal |
| `make equiv EQUIV_REF=0809b0b` | r4a | fails on every changed file, for the reasons below |

The core trace logs, at every rising edge of the core testbench, every output of `cell_core`, the
`pop`, head and next buses of all eight FIFOs, the release queue word while it is valid, the walk
request with `walk_cell` while `walk_req` is high, the walk answer, the buffer read requests, the
frees, the allocation grants and the link-table read with its address while it is read. The r4a log
equals the log of 0809b0b. The same log with the third attempt's release pop in reassembly differs
first at cycle 4,389, in 1,840 of the 315,892 lines, while its testbench still passes 21 of 21.

`make equiv` pairs registers and named wires by name, so it cannot prove these changes alone:

- desc_fifo.v leaves the 108 `head_data` bits unproven, because `head_fill` has no partner.
- merge.v stops at the new port (`Can't match gate port pop_next_gate to a gold port`).
- reassembly.v leaves the 11 `walk_cell` bits unproven.
- cell_core.v leaves 133 bits unproven, all of them outputs of the changed merge or the pop copies.
- cell_allocator.v stops before the proof, because the gold and gate files both define
  `ebr_2048x18` (`Re-definition of module`). The target cannot run on this file at any commit.

We proved each file with the same yosys commands (`equiv_make`, `equiv_simple -seq 5`,
`equiv_status -assert`) on copies in the build folder, after the edits named here, and proved each
new register by temporal induction with `sat -tempinduct -prove-asserts -verify`. These scripts
were later made into `make cell-change-proof`, which adds the lemma behind the `walk_cell` edit and
a proof of the whole core with the pop copies (runs/cell/change-proof.md).

| file | proof | result | planted fault |
| --- | --- | --- | --- |
| desc_fifo.v | `head_fill` equals `next_valid \| read_stage2 \| (count == 0)` after a reset, with the count, full, queued and head invariants, WIDTH 1 and DEPTH_LOG2 9 | induction proven at length 2 | `read_stage1` left out of the load: base case fails at length 6 |
| desc_fifo.v | the file with `head_fill` a wire of that expression, against 0809b0b | 769 of 769 proven | the wire without `read_stage2`: 108 `head_data` bits unproven |
| merge.v | the file with `pop_next` an internal wire, against 0809b0b | 2,612 of 2,612 proven | `pop_next` cleared by `rst` only: 8 `pop` bits unproven |
| reassembly.v | both files with `walk_cell` forced to zero while `walk_req` is low | 1,025 of 1,025 proven | `walk_cell` without the `walk_waiting` choice: 11 bits unproven |
| cell_allocator.v | `reader_above_one` and `reader_above_two` equal `reader_left > 1` and `> 2` while the reader is active, after a reset | induction proven at length 1 | `reader_above_two` loaded with `reader_left > 2`: induction does not close in 12 steps, proof fails |
| cell_allocator.v | both files with the address forced to zero while not read, the flags as wires of those compares, `ebr_2048x18` read once as a black box | 668 of 668 proven | the second flag as `reader_left > 1`: `walker_wants_read` unproven |

The pop copies need no proof of their own. Each is a register with the D input of the merge's `pop`
and no reset or enable, so it equals `pop` in every cycle.

### Not met or not checked

- Seed 2 passes by 0.064 ns on the link-table read enable, seven LUTs from `walk_waiting`, so a
  later change in the core can move it back over. Taking `start` off that path was not tried.
- `make equiv` itself fails on all five files, and on cell_allocator.v it cannot run at all. The
  proofs are in `make cell-change-proof` (runs/cell/change-proof.md).
- The core trace covers the stimulus of the core testbench only.
- The whole design was not placed and routed with these changes, and no top-level case, netlist
  run, coverage run or top-level plant was run. By the proofs and the core trace their results
  should not change.
- The allocator's induction uses the two-valued model. With undefined values modelled it did not
  close in 12 steps. The FIFO's induction closes with them.
- Seed 2 of the head did not route, so the head has no figure on it.
- The fall of 810 LUT4 in the flattened core is not traced.
