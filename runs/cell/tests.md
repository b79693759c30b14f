# Cell unit tests and planted faults

`make cell-test` builds six self-checking Verilator testbenches from `tb/unit/cell/`. Each check
has a name, a check that never ran counts as failed, and the last line is `N passed, N failed`.
The core testbench feeds crossing-FIFO words straight into `cell_core` with the real cell buffer
and allocator, drains the output FIFO at 83% of the cell clock (the link's 75 M words a second)
and compares every record with a small model of the frames sent.

## Figures

| testbench | checks | key figures |
| --- | --- | --- |
| descriptor FIFO | 10 | order, bypass into an empty FIFO, 512 descriptors exactly, flags against a queue model |
| merge and eight FIFOs | 13 | release period 5 cycles from one port and from ports in turn, over 23,000 releases in order |
| ingress writer | 16 | a 9,000-byte frame's 1,127 words taken in 1,268 cycles, every drop cause and cell returned |
| reassembly | 17 | 563 reads of a jumbo in 563 cycles with refused walk cycles, 64-byte records every 5 cycles |
| cell registers | 12 | 88 port counters against a model, FREE_LOW, flush and LT_INJECT handshakes |
| cell core | 18 | see below |

Cell core, one run (about 150 s):

    ready after 2053 cycles
    line rate: 3921 frames sent, 3913 records out by the end of the window
    line rate: 3921 records of 65 bytes, deepest crossing FIFO 11 words
    one port back to back: 40 releases, longest gap 5 cycles
    full buffer: lowest free count 0
    full buffer: 256 frames dropped
    double-bit error: filler from cell 71 of 141
    18 passed, 0 failed

In the core the release period from one port is 5 cycles because reassembly takes 5 cycles for a
64-byte record (a header and four reads). The merge alone also gives 5, after the key copy stage
added for timing.

## Planted faults

`make cell-plant` copies the RTL and the cell testbenches into `build/cell/plant/<id>/`, applies
the text replacement of each plant in `tb/unit/cell/plants.txt`, runs the one testbench it names
and collects the checks that failed. A plant whose text is not found exactly once is an error. The
run fails if a plant is not caught or if a named check never fails under any plant.

Final run on the committed files (three jobs, 45 minutes):

| testbench | plants | caught | not caught | checks seen failing |
| --- | --- | --- | --- | --- |
| descriptor FIFO | 9 | 8 | F8, equivalent | 10 of 10 |
| merge | 10 | 10 | | 13 of 13 |
| ingress writer | 16 | 15 | W10, missed | 16 of 16 |
| reassembly | 17 | 17 | | 17 of 17 |
| cell registers | 12 | 12 | | 12 of 12 |
| cell core | 15 | 15 | | 18 of 18 |

    equiv.   F8    desc_fifo  next register not refilled when it moves into the head
             10 passed, 0 failed; exit 0
    MISSED   W10   writer     low half also waits for the write stage
             16 passed, 0 failed; exit 0
    caught   C2    core       no head bypass and no loading placeholder
             14 passed, 4 failed; exit 2
             fails: records in (stamp, port) order
    77 passed, 1 failed

F8 is equivalent. A block-RAM read lands only while the next register is empty, so a pop, a valid
next register and a landing read never meet, and the branch it removes cannot be reached. It
stays listed and F9 was added in its place. W10 makes the low half of a buffer word wait for the
write stage. Since the pair stage was added this changes the writer only when write grants are
slow, and no check measures writer throughput under grant contention, so it stays a miss. W16,
which makes the high half wait as well, is caught by the rate check.

Three plants of the earlier run were not caught and led to stronger checks:

- M8 (flush leaves the release queue) passed because the queue was empty at the flush. The
  flush scenario now blocks the consumer first.
- G4 (FREE_LOW restarts at 2,048 after a read) passed because every round went below the count
  at the read. A directed step now raises the count right after a read.
- M4 (a descriptor read from block RAM is not a placeholder) passed because random traffic
  rarely empties a head while a read is in flight. A directed scenario now frees the full
  release queue at five offsets around a push.

## Weaknesses

- The crossing-FIFO words reach the writers faster than line rate in most scenarios, so the
  writers' behaviour at exactly line rate is shown only by the 65-byte scenario.
- The output FIFO is a model with a fixed drain rate and a three-cycle lag on freed words, not
  the dual-clock FIFO, and the link and its credit are not modelled.
- Flush is tested at the unit level and once in the core after a double-bit error. A flush in
  the middle of a jumbo record is tested only in reassembly.
- The output FIFO reset (`of_reset`) is tested only in reassembly.
- The core test covers one seed. Different seeds change frame lengths and timing, not scenarios.

## Histogram path

The histogram path added checks to the writer and core testbenches and two testbenches of its
own. The core testbench now runs with `hist_unit` from rtl/hist/, or with the stand-in
tb/unit/cell/hist_unit_stub.v when that folder is missing. Every testbench of `make cell-test`
passed on commit 65a5b0c and later, with `make lint` clean.

| testbench | new checks | key figures |
| --- | --- | --- |
| ingress writer | 6 | 892 histogram events, 888 with an interval, each bin against the specification's tables |
| histogram strobes (`tb_hist_strobes`) | 7 | 56 control writes of every bit pattern, [8] checked in every cycle for 54,545 cycles |
| target 5 (`tb_hist_bridge`) | 6 | 11 mapped and 7 unmapped offsets, the read sampled in the fourth cell cycle |
| cell core | 2 | length bins against the counters at 7 snapshots, 24 freeze-and-clear rounds at line rate |

The writer testbench writes its stamps as seconds and nanoseconds from just below a second
boundary, places starts at chosen distances from the previous counted start (every bin edge, 2^30,
seconds 2 and 3 apart, and the 672 ns step across a boundary), and checks that a refused frame is
counted at its end word by its status, or as cut. The first version of the distance list had
constants above 2^31 written as plain integers, which wrapped and sent stamps backwards without a
failing check. They are now 64-bit constants, and a stamp that goes backwards stops the run.

Planted faults, run with `plant.py --only` on the new and changed plants (commit 65a5b0c and the
testbench fixes after it):

| testbench | plants | caught | checks seen failing |
| --- | --- | --- | --- |
| ingress writer | W7, W8, W18 to W26 | 11 of 11 | the 6 new checks, each at least once |
| histogram strobes | H1 to H6 | 6 of 6 | 7 of 7 |
| target 5 | B1 to B6 | 6 of 6 | 6 of 6 |
| counters | P5 | 1 of 1 | |
| cell core | C16, C19 to C21 | 4 of 4 | both new checks |

W19 first failed to apply after the interval adder was rewritten and was brought up to the new
line. W20 (seconds 3 apart not sent to the overflow bin) was missed at first, because it changes
the bin only when the nanoseconds fall back by more than 926 ms, and the cases with seconds 2 and 3
apart were added for it. C21 moves the events one stage ahead of the strobes and is caught only by
the freeze-and-clear rounds at line rate, where an event in the cycle after a write lands in the
wrong interval:

    line rate: port 0 bin 1 holds 35, counters grew by 36 (bins 0 and 2: 0 0)
    line rate: port 3 bin 1 holds 36, counters grew by 35 (bins 0 and 2: 0 0)

The full `make cell-plant` was not run again, so the older plants stand on their earlier run.
