# Histograms at the top level

The top-level testbench now judges the fifth far-end check, the per-port histograms bin for bin, in
every case. The reference model predicts every bin and flag from the start and end words that the
ingress writers take, which a probe on the inputs of `cell_core` hands it with their cell cycles.
Every record must carry the start stamp that its writer took, and the stimulus-side check of every
stamp within +/-16 ns of the design's 20 ns offset stays as it was. Every case ends with a freeze
whose 16 histograms are read in full by `HIST_READ` on the management pins. The model takes each
freeze's boundary from the counter events of the write cycle (refmodel/README.md, Histograms).

## Runs

We ran `make TB_JOBS=3 tb-all` three times:

| tree | RTL | cases | result |
| --- | --- | --- | --- |
| 4e9b808 | release 1.0, no histogram unit | 38 | 38 passed, each printing `NOT RUN  histograms bin for bin` |
| 02a6f1e | histogram unit, path and `HIST_READ` merged | 45 | 42 passed, 3 failed (below) |
| 07e8c33 | the same, with the unit's last changes (9727d34) and the fixes below | 45 | 45 passed, 0 failed |
| 55b50ac and the next commit | the writer's rewritten binning (65a5b0c) | 45 | 45 passed, 0 failed |

The last run took 40 min at a machine load of 10 to 20. The writer's binning logic was then
rewritten (commit 65a5b0c, one adder for the length and a two-step search for the interval's top
bit), so the seven histogram cases, `short` and `flush` ran again on the tree of 55b50ac, and the other
36 cases on the next commit, whose only change is the harness fix for `hist_count` below. All 45
passed again, each with the same count of checks as on 07e8c33. The results of 07e8c33, with the
freezes that each case compared:

| case | checks | freezes compared (in full) | histograms equal |
| --- | --- | --- | --- |
| `hist_line_rate` | 36,692 passed, 0 failed | 10 (1) | 160 of 160 |
| `hist_jumbo_short` | 2,866 passed, 0 failed | 3 (3) | 48 of 48 |
| `hist_drops_flush` | 2,588 passed, 0 failed | 3 (3) | 48 of 48 |
| `hist_saturate` | 636 passed, 0 failed | 3 (1) | 48 of 48 |
| `hist_lost_clock` | 3,069 passed, 0 failed | 3 (3) | 48 of 48 |
| `hist_cell_reset` | 2,765 passed, 0 failed | 4 (4) | 64 of 64 |
| `hist_second` | 13,504 passed, 0 failed | 2 (2) | 32 of 32 |
| the 38 earlier cases | 377 to 59,531 passed each, 0 failed | 1 (1) each | 16 of 16 each |

No histogram was undecided in any case, and no freeze event was left out. `counters_snapshot`
(36) and `counters_carry` (3) also freeze with their counter snapshots, which are not read.

What the new cases show:

- `hist_line_rate`: eight ports at line rate with 64-byte frames, port 0 at +100 ppm and port 7 at
  -100 ppm. Nine freeze-and-clear writes 300 us apart, each reading bins 0 to 15 of every
  histogram (about 116 us), then a full final freeze. Each interval held 7,136 to 7,152 events, and
  every port's length bins added up to its counted frames between two snapshots (H3, H4).
- `hist_jumbo_short`: a jumbo holding seven ports of 65-byte frames, then a jumbo mix at 70% load.
  Each second write landed 181 cell cycles after the accepted one, after the counter copy's 102,
  and was ignored by both units. The freezes that followed show it.
- `hist_drops_flush`: port 2 lost 31 frames to `DROP_NO_DESCRIPTOR` in a 420 us credit stall, the
  first case to reach that counter. Ports 1, 4, 5 and 6 then lost 10 frames to `DROP_NO_CELL`, and
  a flush came while the buffer was full. All of these were binned as the model predicted (H2).
- `hist_saturate`: a load of 2^35 - 21, then 40 frames in one bin. `HIST_FLAGS` over UDP read
  00030000 before the freeze, 00030003 after it and 00000003 after a freeze and clear.
- `hist_lost_clock`: port 2's clock stopped at byte 701 of a 1,500-byte frame. The cut frame was not
  counted, the first counted frame after the port came back had no interval, and a frame of port 4
  held by the stop reached the far end 0.80 us after it.
- `hist_cell_reset`: `HIST_LAYOUT` refused in the first `ref_clk` cycle after the cell reset ended,
  and the freeze written as soon as the free list was initialized was accepted, with 2 events.
- `hist_second`: the time base started 300 us before a whole second, and a PPS pulse stepped it
  forward about 10 us at 1,266 us (`PPS_STATUS` [3] set). Intervals across both were binned as the
  model computes them (H5).

## Failures and fixes

The first run on the histogram RTL failed three cases:

- `rx_delay_sweep`, 22 failed. A snapshot's [8] now also covers the histogram sweep, so the receive
  delay events waited past their 4 polls and opened their windows after port 0's traffic had
  started. The delay events now poll up to 40 times, as the freezes do, and the case starts port 0's
  traffic 15 us later in each window.
- `hist_drops_flush`, 8 failed. Ports 1, 4, 5 and 6 read `DROP_NO_CELL` 1 to 4 where the model
  allowed 0, and `DROP_FLUSH` as many below its range. The model let a frame without a record
  hold its cells only until 2 us after its end, so a buffer that a flush later emptied never looked
  full. Such a frame now holds its cells until the flush, so a frame refused a cell before the flush
  may be in `DROP_NO_CELL`, as the deferral in the specification allows.
- `hist_lost_clock`, 1 failed. The far end could not be judged for the stop, because the freeze
  read held the management port and other ports kept frames in progress over the stop. The freezes
  now come after the stop, and port 4 is kept free for a short frame behind it.

| case | before | after |
| --- | --- | --- |
| `rx_delay_sweep` | 993 passed, 22 failed | 1,043 passed, 0 failed |
| `hist_drops_flush` | 2,584 passed, 8 failed | 2,588 passed, 0 failed |
| `hist_lost_clock` | 3,053 passed, 1 failed | 3,069 passed, 0 failed |

Before that run, a first run of `hist_saturate` alone on the merged RTL failed 10 checks, because its
freeze read of about 2 ms ran into the final reads. The final reads now wait for a freeze being
read, and the cases space their full freezes about 2 ms apart.

## Planted faults

`make tb-plants` on the tree of 07e8c33 caught 55 of 56: every plant and bad case of release 1.0,
and the new ones below, except `hist_count`.

| plant | case | first failure |
| --- | --- | --- |
| `hist_bin`, bin 0 of histogram 0 read one higher | `hist_saturate` | histograms bin for bin: 15 of 16 equal, 1 differs at freeze 1 |
| `writer_stamp`, one start stamp given to the model 1 ns late | `equal_stamps` | record seq 50 port 6: stamp ...fcb8, start word at the writer ...fcb9 |
| `HIST_FLAGS` expected 00010000 instead of 00030000 | `hist_saturate` (edited copy) | `HIST_FLAGS` over UDP read 00030000 |
| `hist_count`, port 0's counted frames one higher at every control write | `hist_saturate` | missed, then caught after the fix below |

`hist_count` was missed. The model found that the counter events contradicted its counted frames
at each freeze and added a mismatch, but the harness counted the mismatch as accounted without
failing a check, and port 0's bins were equal because both of its histograms had saturated. The
histogram check now fails on any mismatch that the model adds while judging a freeze, and names
the counts. With that fix (commit of this record's tree) the plant fails 3 checks, one a freeze:

    348.640 us  FAIL  histograms bin for bin and HIST_FLAGS against the model (freeze 1, bins 0 to
    15: 16 of 16 histograms equal, ... port 0: counter events show 41 counted frames at the freeze
    and 1 at the latest clear, the model counts 40 to 40)

The model's own plants (`make refmodel-planted`, 23 in all, 6 of them new: a length bin edge one
byte late, the interval as one 64-bit subtraction of the stamps, the interval kept over a port
going down, a good end word just before a flush taken as counted, the record's stamp not compared
with its start word, and a bin at the top wrapping) were all caught by the model's unit tests, 38
of them with 7 new.

## Not checked

- The netlist run has no writer probe, so it reports the histograms as not run.
- A freeze reads one copy at a time, and a full read takes about 2 ms, so the line-rate case reads
  bins 0 to 15 at its intermediate freezes. The bins above 15 were checked only at its final freeze.
- The snapshots of `counters_snapshot` and `counters_carry` freeze the histograms without reading
  them.
- The live flags are judged only at a freeze's read. No case reads them while a frame that could
  change them is counted.

## Run on the merged tree

`make tb-all` in a clean clone of 13e5982, whose rtl/ equals that of r13 (03c5014: the histogram
RTL with the register-bus read path, the flash controller's and the command engine's registered
decisions), at a machine load of 8 to 17: 45 of 45 cases passed, 258,442 checks, 0 failed, in
40 min 57 s. `make host-rtl` on the same RTL passed 13 of 13 steps, the testbench's own checks
1,644 passed, 0 failed.

`make tb-plants` in the same clone ran the 56 plants of the harness one after another beside other
runs. When this record was written, 52 had run, each caught (its case failed on the planted fault),
and none had been missed; the last four had not finished and are not counted.

## Release 1.1

On the tree of commit 07bd0b2 (the release 1.1 commit), with `make tb-full` and `make tb-plants`
beside it at a machine load of 3 to 14:

| run | result | wall time |
| --- | --- | --- |
| `make tb-all`, three cases at a time | 46 of 46 cases passed (the 45 above and `rx_er_preamble`), 259,048 checks, 0 failed | 20 min |
| `make tb-plants`, four at a time | 56 of 56 plants and bad cases caught, none missed | 8 min 30 s |

On 8681e70 (the register bus select and the link read data one LUT level shallower) both runs
gave the same: 46 of 46 cases with 259,048 checks in 20 min, and 56 of 56 plants caught.

Every plant of the list now ran to its end, including the four that had not finished before. The
plants run side by side through `tb/top/run_plant.sh`, and the count of results is compared with the
list, so a plant that leaves no result line fails the target.


`make tb-plants TB_PLANT_JOBS=3` on the head with the four PPS cases merged (the harness's plant list
now has their five wrong expectations, 61 rows, on the RTL with the held-flag copy): 61 passed, 0
failed, every plant caught, 19 min at a load of 6 to 9.

`make tb-all TB_JOBS=3` on e39d26a's RTL (the registered RX_DELAY decode, the held-flag copy and the
time base's PPS phase units), 50 cases with the four PPS cases: 50 passed, 266,570 checks, 0
failed, in 24 min beside place and route (load 10 to 14). `pps_second_edge` passed 734 checks.

## The head with the read select and the output FIFO changes

`make tb-all TB_JOBS=4` runs 51 cases, `lost_clock_sfd` added (runs/capture/lost-clock-tail.md).

| tree | `make tb-all` | `make tb-plants` |
| --- | --- | --- |
| a84f533 (read select, `in_ready`, read count) | 51 of 51 passed, 24 min beside place and route | 61 of 61 caught, 16 min |
| 8cdb54a (and the staged write pointer decode) | 51 of 51 passed, 266,984 checks, 23 min beside place and route and the netlist run (load 5 to 9) | 61 of 61 caught, 16 min beside line coverage and a CI run |
| ab7aca2 (the link's late staging ring) | 51 of 51 passed, 266,984 checks, 25 min with the build | 61 of 61 caught |
| 855ffad (the cell core's FIFO head enable and walk decisions) | 51 of 51 passed, 266,984 checks, 50 min with the build beside place and route and the netlist run (load 10 to 19) | 61 of 61 caught, 27 min beside line coverage and a CI run |

The check counts of the a84f533 run were not kept, because the next run wrote over its list.
