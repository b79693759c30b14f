# Reference model

The reference model is a C++17 library (`refmodel.h`, `refmodel.cpp`) with no dependency beyond the
standard library. The top-level testbench links it, gives it every frame it drives and every word it
decodes at the far end of the link, and asks it at the end whether the design did what Unit
interfaces and data formats says. The model predicts record bytes, order, cell use and drop
accounting exactly. It takes each stamp from the record and checks it against the frame's SFD time
within a bound that the caller gives.

## Calls

| call | when |
| --- | --- |
| `Checker(config)` | once the design time is known; `stamp_offset_ns` is design time minus testbench time and `stamp_bound_ns` the allowed stamp error |
| `add_frame(frame)` | for every frame driven, in SFD order for its port, no later than its last byte |
| `link_word(word, time)` | for every decoded 64-bit link word, in order, idle words included |
| `link_restart(time)` | while the restart pattern is seen |
| `clock_stop(port, time)`, `clock_start(port, time, recovery)` | when the testbench stops and restarts a receive clock |
| `uncertain(port, from, to)` | around a `PORT_RESET` or any event whose frames may vanish uncounted |
| `cell_reset(from, to, released)` | when the cell reset is asserted, with the time by which the free list is initialized and the time the reset input is released |
| `credit_stall(from, to)`, `latency_unchecked(from, to)` | far-end credit withheld, or a span not judged for latency |
| `expect_cut_records(n)`, `allow_link_fill(true)` | after `LT_INJECT` with two bits, and around resets that can leave a record filled |
| `buffer_flush(time)` | after a flush, with the time the cell domain took it (`buffer_flush()` when it is not known) |
| `reconcile(port, counters)`, `check_free_count(n)`, `check_uncorrectable(n)` | after the output has drained |
| `writer_start(port, stamp, cycle)`, `writer_end(port, payload, cycle)` | for every start and end word that an ingress writer takes, with its cell cycle (`writer_probe` set in the configuration) |
| `writer_off(port, off, cycle)`, `writer_flush(cycle)`, `writer_reset(cycle)` | when a port goes down or comes back (its crossing FIFO in reset counts as down), in the cycle the cell registers raise the flush, and in the first cycle of a cell reset |
| `histogram_control(bits, load, counted, cycle)` | for every accepted `COUNTER_CONTROL` write, with each port's counted frames from the counter events; returns the freeze to judge |
| `check_histograms(freeze, copy, from, to)` | with the frozen copy and `HIST_FLAGS` as read after that freeze |
| `finish()`, then `summary()` | at the end; `passed()` stays false until `finish()` |

The free functions cover the formats on their own: `crc32`, `fcs_good`, `append_fcs`, `build_frame`,
`predict`, `header_word0`, `decode_header` and `record_words` (with the filler form).

## Static fate

`predict` applies the drop priority of the crossing FIFO end word: aborted, oversize, runt, CRC
error. A frame longer than 9,018 bytes is oversize with end-word length 9,018, so the longest record
carries 9,018 bytes (1,130 link words, 141 cells). RX_ER after the SFD counts only on a byte the
capture port takes, which is a byte below `min(length, 9018)`. RX_ER on a preamble byte or the SFD
(`rx_error_preamble`) always aborts the frame. A frame takes `ceil(length/64)` cells and leaves as
`2 + ceil(length/8)` words. A frame still arriving when its port's clock stops is predicted as
`DROP_LOST_CLOCK`.

## Checks

| mismatch kind | rule |
| --- | --- |
| `framing` | outside a record only idle words and headers; no record left open at the end |
| `header` | reserved bits zero, record words match the frame length, length 64 to 9,018, previous-record-error bit set only after a padded record |
| `sequence` | +1 a record, 0 for the first record after a cell reset |
| `bytes` | payload equal to the frame, or the filler form when allowed |
| `stamp` | nanoseconds below 10^9, stamp minus offset within the bound of the SFD time, and with the writer probe the record's stamp equal to its start word's and a port's start stamps never going back |
| `order` | (stamp, port) never decreases; no frame of a port leaves after a later one of that port; no frame whose SFD is more than twice the stamp bound before an already released stamp leaves later |
| `drop` | no frame with a static drop leaves as a record |
| `latency` | arrival minus reference, less credit stalls, at most 100 us |
| `accounting` | counters against the frames, below |
| `cells` | free count and `LT_UNCORRECTABLE` against the padded records |
| `writer` | every start word at a writer matches a frame of its port within the stamp bound, every end word follows a start word, and an end word agrees with its frame, good or bad and its length |
| `histogram` | every bin and flag of a freeze, and the counted frames against the counter events |
| `stimulus`, `usage` | testbench errors such as frames out of SFD order |

The arrival of a record is the time of its header word. Its reference is the latest of its own last
byte and the last bytes of every frame that started before it. A frame that left as a record started
before this one when its record came first, since the stamps decide the order. A frame that
never left counts by SFD time. Within twice the stamp bound, or when it is uncertain, it counts only
if it ended before the record arrived. An oversize frame counts up to its 9,019th byte (interpolated from its SFD and last-byte
times), and a frame cut by a stopped clock up to the stop.

## Accounting

A frame that left no record gets the set of counters that may hold it, and `reconcile` requires
each drop counter of a port to lie between the frames that can only be in it and the frames that
can be in it at all. A cause enters the set only where the frames and records show it could have
applied, each estimate erring towards allowing it:

- its static cause, or `DROP_LOST_CLOCK` for a frame cut by a stopped clock;
- `DROP_NO_CELL` when the cells held at some time of the frame exceed the buffer, counting each
  frame's cells from its SFD to its record's arrival (to 2 us after its end if it left none);
- `DROP_NO_DESCRIPTOR` when 512 frames of the port lie between their end and their arrival;
- `DROP_FLUSH` for the frame in progress at a flush and any good frame that reached the writer
  before it;
- `DROP_OVERFLOW` while the writers wait out a flush once the port has written 480 words, with
  `DROP_ABORT` for the first such frame, and `DROP_OVERFLOW` alone for a frame that starts at least
  1 us inside a cell reset;
- `DROP_LOST_CLOCK` for a frame that ended less than 1 us before its port's clock stopped;
- any counter, or none, for an uncertain frame.

Counters are 64 bits wide, as the design keeps them, and every counter is compared in full. The
model keeps no register view of them, so the snapshot and load of the cell registers are the
testbench's to follow.

A frame with no possible cause fails the run. `FRAMES_QUEUED` equals the records seen, plus at most
the frames lost in the output FIFO at a link restart and the queued frames a flush dropped, and at
least all but one a flush of the frames in `DROP_FLUSH`. `BYTES_QUEUED` agrees, and the sum of
every counter, less the frames counted twice by a flush, equals the frames sent, less at most the
uncertain frames that went missing.

After a link restart the sequence gap gives the number of records lost in the output FIFO. Only
frames that started up to twice the stamp bound after the first record's stamp following the
restart are candidates, and `finish` checks the gap against the sum over ports. Counters are
compared only with frames since the latest cell reset. Frames started from 1 us before the reset to
1 us after the free list is ready are uncertain.

A record cut by a link-table double-bit error keeps its declared length, and every byte from the
first unreachable cell on, pad bytes included, is 8'hE7. The model accepts it only after
`expect_cut_records`, then expects the previous-record-error bit in the next record and counts the
cells from the cut to the end of the chain as lost until a flush or a cell reset.

## Histograms

The model predicts all 16 histograms from the start and end words that the ingress writers take.
Each start word is matched to a frame of its port within the stamp bound, so a frame that never
leaves as a record, dropped for want of a cell or a descriptor or cut by a flush, still has its
exact stamp. The length of a counted frame comes from the frame driven, and its interval from the
two start stamps, as seconds times 10^9 plus the nanosecond difference in 64-bit arithmetic. The
model finds a bin by searching a table of lower bin edges built from the layout's ranges, not by
the specification's formulas.

A frame is counted when its good end word reached the writer and nothing cut it:

- the port was not down (or its crossing FIFO in reset) at any cycle from its start word to its end
  word, and no flush came in that span;
- a frame whose start word the writer took while the port was down is not counted.

The interval of a counted frame is absent after a cell reset and when the port was down between
the previous counted frame and this one's start word. A flush keeps it.

The push that follows a good end word waits for the frame's last buffer word, so a flush or the
port going down within 32 cell cycles after the end word may or may not cut the frame. Such a frame
is undecided. At a freeze the model takes each port's counted frames from the counter events
(`FRAMES_QUEUED + DROP_NO_CELL + DROP_NO_DESCRIPTOR` from the cell reset to the write cycle, loads
added back), tries every choice of the undecided frames that those counts allow, and fixes them when
one choice fits. A choice must also keep every frame whose end word came at least 40 cycles before
the write inside, and every frame whose end word came after it outside. When no choice fits, the
mismatch names the counts. When choices that fit give different bins, the histogram is reported as
undecided, which the testbench counts as a miss.

The frozen bins hold the live start value (zero, or the 35-bit load value in each bin of the
layout) plus the events from the latest clear or load to the freeze, and stop at 2^35 - 1. A frozen
flag is set when a bin would have passed the top. The live flags are judged from the frames counted
by the time `HIST_FLAGS` was read, and only where the frames near the read cannot change them.
`check_histograms` can judge the first bins of each histogram alone, for reads of part of a copy.

## Tests

`make refmodel-test` builds the library and its unit tests into `build/refmodel/` and runs them. The
known-answer vectors (CRC-32 check values, the records of 64-, 65- and 9,018-byte frames, the fate of
a 9,019-byte frame) are typed in from the formats, not computed by the model. Every checker test
feeds a bad stream or bad counters and names the mismatch it expects.

`make refmodel-planted` copies the model into `build/refmodel/planted/`, plants each fault of a fixed
list in its own copy, and fails unless the unit tests catch every one.

## Limits

- The frame during which a crossing FIFO fills may be in `DROP_ABORT` or in `DROP_OVERFLOW`, so
  those two are exact only in their sum there.
- A frame is searched for among the next 4,096 frames of its port.
- A padded record whose frame has whole 8'hE7 words at a cell boundary is taken as cut at the latest
  such boundary, which can shift the lost-cell count.
- Latency is judged at `finish`, so a long run reports it only at the end.
- The histograms need the writer probe. Without it (the netlist run) they are not predicted.
- An end word that disagrees with its frame is not judged for an uncertain frame, a frame cut by
  a stopped clock or a frame near a flush, where the crossing FIFO may have closed it early. The end
  word's own length is binned for an uncertain frame.
- At most 12 undecided frames of a port are tried at a freeze; more leave the rest counted as
  not taken.
