# Histogram unit and writer events: unit testbenches

We wrote two testbenches from the specification (*Specification*, Histograms, *Unit interfaces and
data formats*, Histogram registers and Unit ports, and *Interface*, Where requests meet) while the
RTL was being written, and ran them on each version of the RTL as it appeared. `make hist-test`
builds both under Verilator (`--binary --timing`) and runs the unit bench with seeds 1 to 3 and the
writer bench with seeds 1 and 2. `make hist-plant` runs them on copies of the RTL with planted
faults.

`tb_hist_unit` drives `hist_unit` alone and keeps a model of every live and frozen bin and flag at
the boundary rule of the specification: a strobe acts before the events of its own cycle, a strobe
while `busy` or before `ready` is ignored, a count stops at 2^35 - 1 and sets the live flag. After
every freeze it reads all 256 bins of all 16 histograms through the window (both words of each)
and both flag fields, with traffic still running. Local-bus accesses are 9 cycles apart, the
closest the bridge can issue them (*Specification*, Sequencer and event queue), and every read is
sampled in the fourth cycle after `lb_req`. The stimulus covers:

- single events on every port, and one bin a port at the full rate of one event every 10 cycles;
- events in the cycle before a strobe, in its cycle and in the cycle after, for freeze, freeze and
  clear, and freeze and load;
- events on the top bins of the layout and on the low bins straight after a freeze, so both ahead
  of and behind the sweep, with clear and loads (one above 2^32);
- load alone, clear alone, freeze and clear, freeze and load, each followed by a freeze;
- a second strobe 1, 3, 9, 27, 81, 243 and 729 cycles into a sweep;
- saturation from loads of 2^35 - 2 and 2^35 - 1 on ports 0 and 7, the live flag, a freeze alone
  keeping it and a clear removing it;
- `HIST_SELECT`, `HIST_LAYOUT`, `HIST_STATUS` and `HIST_MISSED` reads during the sweep and while
  idle, alternating so that a late or early answer shows;
- six passes at the full rate on all eight ports, in step and out of step, with reads throughout;
- sixteen random rounds of traffic and strobes of every kind, some during the sweep;
- the reset at power-up and twice in mid-traffic (once during a sweep), with events during the
  clear, and an access in the first cycle that `ready` is high.

`tb_writer_hist` drives `ingress_writer` with models of the allocator, buffer, discard path and
descriptor FIFO, as `tb_ingress_writer` does, and stamps in seconds and nanoseconds. It expects one
counter event a frame in order and checks `hist_*` in every cycle against the event of the same
cycle. The expected interval is worked out from whole nanoseconds against a table of bin starts, not
by the bit formula. It sends every length from 64 to 9,018 with random intervals over every range,
intervals across second boundaries (among them (5 s, 999,999,700 ns) to (6 s, 372 ns), 672 ns, bin
3), of 511, 512, 2^30 - 1 and 2^30 ns, seconds 2, 3 and 5 apart and 2^32 ns, the first frame after
reset, port down and the crossing FIFO's reset, frames refused a cell with good and bad status,
refused frames cut by a start word, by port down, by the receive reset and by a flush, full
descriptor FIFOs, and 3,000 random frames with slow grants and horizon words behind end words.

## Results

The unit bench ran on commit f4e4b77, which holds `rtl/hist` of the unit at 1daee5c (one sequencer
a port). The writer bench ran there on `ingress_writer` of 1ad5ff8 and again on commit 2ff63ab with
the writer of 65a5b0c (bit-test length bin, two-step interval search), with the same counts. The
machine was shared (load average about 17), and `make hist-test` took about 20 minutes.

| testbench, seed | checks passed | figures |
| --- | --- | --- |
| unit, 1 | 12 of 12 | 1,125,397 events, 68 strobes taken, 7 ignored, 57 full compares (233,472 bins) |
| unit, 2 | 12 of 12 | 1,186,928 events, 68 taken, 12 ignored, 56 full compares (229,376 bins) |
| unit, 3 | 12 of 12 | 1,320,383 events, 68 taken, 10 ignored, 60 full compares (245,760 bins) |
| writer, 1 | 8 of 8 | 15,536 counter events, 14,936 histogram events |
| writer, 2 | 8 of 8 | 15,588 counter events, 14,961 histogram events |

On every seed `ready` rose 512 cycles after the reset fell, and the longest `busy` was 2,145
cycles from the strobe at the unit's ports (the specification derives at most 2,180, and the bound
is 4,096 from W). The unit's queue assertion never fired.

    seed 1
    power-up: ready 512 cycles after the reset
    reset in traffic: ready 512 cycles after the reset
    reset during a sweep: ready 512 cycles after the reset
    1125397 events, 68 strobes taken and 7 ignored, 57 full compares of 233472 bins, 467805 reads
    longest busy 2145 cycles
    12 passed, 0 failed

The earlier versions passed too: the unit at 9da6d03 (one sequencer a histogram) after the model
was corrected for bins outside the layout (below), the unit at 4a553d4, and the writer at cc64ba4,
which is unchanged in 1ad5ff8.

## Planted faults

`tb/unit/hist/plants.txt` lists 25 faults, 16 in the unit and 9 in the writer, and
`tb/unit/hist/plant.py` applies each to a copy of the RTL, runs its testbench with seed 1 and fails
unless every plant fails its run and every named check fails under at least one plant. We read the
RTL only to place these lines, after the testbenches had been written and run. Where a fault would
trip one of the unit's own simulation assertions (U5, U7), the plant disables that assertion too, so
the catch is the testbench's.

On the final tree every plant was caught, and every named check (12 of the unit bench, 8 of the
writer bench) failed under at least one plant. The rows were run in three invocations of the script
with `--only` (U1 and U2, U3 to U16, W1 to W9 on commit 2ff63ab), two or three plants side by side,
because the RTL changed while a full run was under way. A single `make hist-plant` over all 25 rows has not been run on the
final tree. The first versions of the RTL (unit 9da6d03, writer cc64ba4) caught all 25 as well,
with the find lines of their time.

| plant | fault | result | checks that failed |
| --- | --- | --- | --- |
| U1 | no phase check for the sweep, so it copies and rewrites bins that events have handled | caught | every frozen bin equals the model after every freeze; a strobe while busy changes nothing |
| U2 | freeze marker placed behind the events of its own cycle | caught | every frozen bin equals the model after every freeze |
| U3 | a saturated count wraps to zero | caught | every frozen bin equals the model after every freeze |
| U4 | live flag not copied at a freeze | caught | frozen saturation flags equal the model |
| U5 | next operation reads before the last one has written, so back-to-back events read stale | caught | every frozen bin equals the model after every freeze; frozen saturation flags equal the model; live saturation flags equal the model; a strobe while busy changes nothing |
| U6 | read data one cycle late | caught | every frozen bin equals the model after every freeze; frozen saturation flags equal the model; live saturation flags equal the model; a strobe while busy changes nothing; HIST_STATUS shows the sweep; HIST_SELECT and HIST_LAYOUT; read data exactly four cycles after lb_req; HIST_MISSED counts the events of the clear; registers and window read zero after reset |
| U7 | a strobe while busy is taken | caught | every frozen bin equals the model after every freeze; a strobe while busy changes nothing |
| U8 | busy low in the cycle after the strobe | caught | every frozen bin equals the model after every freeze; busy from the cycle after a strobe until the sweep ends; a strobe while busy changes nothing |
| U9 | the end of the sweep is seen only while a marker waits, so busy stays high | caught | every frozen bin equals the model after every freeze; busy ends within 4,096 cycles of the strobe; a strobe while busy changes nothing; HIST_STATUS shows the sweep |
| U10 | saturation does not set the live flag | caught | frozen saturation flags equal the model; live saturation flags equal the model |
| U11 | a clear or load keeps the live flag | caught | frozen saturation flags equal the model; live saturation flags equal the model |
| U12 | HIST_STATUS reads zero during the sweep | caught | HIST_STATUS shows the sweep |
| U13 | HIST_SELECT reads back three bits | caught | HIST_SELECT and HIST_LAYOUT; read data exactly four cycles after lb_req |
| U14 | ready after the live half alone, with the frozen half not cleared | caught | ready low until the bins are cleared after reset; registers and window read zero after reset |
| U15 | events during the clear are not counted in HIST_MISSED | caught | read data exactly four cycles after lb_req; HIST_MISSED counts the events of the clear |
| U16 | HIST_SELECT kept through the reset | caught | registers and window read zero after reset |
| W1 | interval as one 64-bit subtraction of the stamps | caught | interval bin from seconds and nanoseconds; intervals across a second boundary and of 3 s or more |
| W2 | seconds difference of 3 or more not sent to the overflow bin | caught | interval bin from seconds and nanoseconds; intervals across a second boundary and of 3 s or more |
| W3 | 1,519 bytes binned with the 1,024 to 1,518 range | caught | length bin of every length 64 to 9,018 |
| W4 | the previous stamp survives the port going down | caught | no interval after reset or port down, one otherwise |
| W5 | histogram event a cycle after the counter event | caught | histogram event exactly with the counted frame's counter event; length bin of every length 64 to 9,018 |
| W6 | a refused good frame counted at the refusal, as release 1.0 did | caught | one counter event a frame with the expected cause; length bin of every length 64 to 9,018; interval bin from seconds and nanoseconds; a refused frame is counted at its end word |
| W7 | frames with a bad status also move the previous stamp | caught | interval bin from seconds and nanoseconds |
| W8 | a flush does not report a refused frame that it cuts | caught | a flush cuts a refused frame as any other |
| W9 | mantissa taken one bit too low where the highest bit leads its group of four | caught | interval bin from seconds and nanoseconds; intervals across a second boundary and of 3 s or more |

## What the specification left open

- A load writes "the 35-bit load value" into the live bins, while the window's register table says
  the bins outside the layout read zero. The first unit never touches those bins, so after a load
  they read zero, and our first model expected the load value there. We kept the register table's
  reading, corrected the model and added the rule to *Specification*, Freeze, clear and load.
  The unit's port table now says it too.
- The unit's port table did not say that a strobe while `busy` is ignored at the unit itself (the
  rule was stated for `COUNTER_CONTROL` writes). It now does, and the testbench relies on it.
- The closest spacing of local-bus accesses at target 5 was not given. The first runs used 5 cycles
  (the decoder's four idle cycles). The specification now derives 9 cell cycles from the bridge,
  and the queue argument depends on it, so the testbench uses 9. Both unit versions before the last
  also passed with 5.
- Whether the first frame after the crossing FIFO's reset has an interval was not stated. The
  specification now says it has none, and the writer bench checks that.
- `HIST_MISSED` counts each port's event once, whether or not it carries an interval. We read it so
  and the unit does the same.

No disagreement between the final RTL and the specification is left open.

## Not checked here

- The histogram strobes from `cell_regs`, the continuity of `COUNTER_CONTROL` [8], the register
  stages of `cell_core`, the target 5 bridge and `HIST_READ` have their own benches in
  tb/unit/cell and tb/unit/capture. The busy bound is checked here from the strobe at the unit's
  ports, not from W.
- Bin reads and `HIST_FLAGS` [15:0] while `busy` is high return undefined values and are not
  compared. That `lb_rdata` holds after the fourth cycle is not checked.
- Events on bins outside the layout are never sent, because the writers cannot produce them and the
  unit stops the simulation on one.
- The writer bench keeps the time base still between frames. A slewed or stepped time and drifting
  ports are left to the top-level cases.
