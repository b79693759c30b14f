# Line coverage of rtl/ with the histogram unit

`make tb-coverage` builds the top-level testbench with Verilator's line coverage, runs the named
cases two at a time and merges their data. tb/top/coverage_units.py then prints one line per unit
folder of rtl/ (rtl/hist among them) and the total, each against the 90% target of the sign-off. The
target fails when the total is under 90%, when any case fails, when a line of the merged file cannot
be parsed or when no rtl/ line is found. The data folder is cleared first, so no earlier case is
merged in. The lines not hit are written to build/tb/cov/missed.txt. Before this change the target
printed the total only, passed whatever the cases did and merged every .dat file left in the folder.

## Run

We ran the 30 cases of the last coverage run (runs/tb/all-cases.md, Line coverage on the release
tree) and the seven `hist_*` cases, on the tree of commit a68ef61, whose rtl/ equals that of 03c5014
(run r13). The command is one make line, and it will be repeated on the release commit:

```
make tb-coverage TB_JOBS=2 TB_COVER_CASES="mgmt_burst_load mgmt_commands mgmt_port_down mgmt_reset \
  flash_corrupt flash_cut flash_shipping flash_under_load flash_update cell_reset link_reset ref_reset \
  lost_clock_all_ports lost_clock_last_cell lost_clock_queued pps_step_slew pps_missing pps_ref_reset \
  flush skip_long credit_stall lt_errors errors_full_load jumbo_eight equal_stamps short \
  counters_snapshot counters_carry rx_delay_sweep port_reset hist_cell_reset hist_drops_flush \
  hist_jumbo_short hist_line_rate hist_lost_clock hist_saturate hist_second"
```

The cases took 1,694 s (28 min) of wall time on two jobs, at a machine load of 9 to 15. The coverage
build was already up to date. Built beforehand at `TB_JOBS=1` it took 3 min 31 s, and a later
rebuild at `TB_JOBS=2` took under 2 min, so a run from a clean build folder takes about 31 min at
this load. All 37 cases passed (`hist_line_rate` 36,692 checks, `counters_snapshot` 24,924,
`hist_second` 13,504, `short` 6,476, the others 377 to 4,369).

The table is tb/top/coverage_units.py of commit c8967fa applied to the data of this run. The run
itself printed the same counts with the shares rounded (total 96.0%). The script now cuts them to
one decimal instead.

```
unit          hit  lines   cover
rtl/capture    231    252   91.6%
rtl/cell      760    777   97.8%
rtl/cellbuf    267    269   99.2%
rtl/common    133    133  100.0%
rtl/flash     397    413   96.1%
rtl/hist      194    194  100.0%
rtl/link      201    206   97.5%
rtl/mgmt      955   1013   94.2%
rtl/regbus    191    197   96.9%
rtl/time      220    248   88.7%  under 90%
rtl/top        90     90  100.0%
total        3639   3792   95.9%
rtl line coverage 3639 of 3792, 95.9%, target 90%: met
```

| run | tree | cases | lines hit | total | rtl/hist |
| --- | --- | --- | --- | --- | --- |
| release 1.0 | f5bfefa | 30 | 3,146 of 3,308 | 95.1% | not in the image |
| this run | a68ef61 (rtl/ of r13) | 37 | 3,639 of 3,792 | 95.9% | 194 of 194 |

The total meets the 90% target. One unit is under it.

## Under target: rtl/time (220 of 248 lines, 88.7%)

The 28 lines not hit in rtl/time/time_base.v belong to PPS events that no top-level case makes:

| lines | what is not reached | reason |
| --- | --- | --- |
| 308 | an early PPS pulse flagged | no case sends a pulse inside the early window |
| 320 to 324, 477 to 480 | a `TIME_INCREMENT` write and the loop's restart from it | no case writes `TIME_INCREMENT` |
| 467 to 473 | a `PPS_CONTROL` write, and the loop cleared when it disables PPS | no case writes `PPS_CONTROL` |
| 366 to 372 | an edge worked while PPS is disabled | follows from the row above |
| 393 to 395 | tracking dropped after an edge outside the track window that needs no step | the PPS cases step or stay near, and none moves a tracked edge out of the window |
| 334 | an edge whose sampled time falls in the first 12 ns of a second | no case places the sampled edge there |

To check that these lines are not simply missing from the case set, the three PPS cases that it
leaves out (`ppm_drift`, `pps_lock_fast`, `pps_lock_slow`) were run with the same coverage build,
and their data was merged with that of the 37 cases. They hit no further line, and the total stayed
3,639 of 3,792. The unit testbench tb/unit/capture/tb_pps.sv has checks for the early pulse, the
`TIME_INCREMENT` write, disabling and re-acquiring. Its line coverage was not measured, so these
lines are counted as not hit here. A top-level case that writes both registers and sends an early
pulse would cover them.

rtl/capture is at 91.6%, just above the target. Its 21 lines not hit are a frame whose preamble or
SFD follows the end of the previous frame with no gap (`S_END` to `S_PREAMBLE` and `S_LATE_START`),
a skip count two words behind, and a lost clock or port reset while the read side waits to release.

## Plants

Each of the report's failure paths was seen to fail once:

| bad input | result |
| --- | --- |
| the data of `flash_shipping` alone | `rtl line coverage 3102 of 3792, 81.8%, target 90%: NOT met`, exit 1 |
| one `DA` line of rtl/hist made `DA:52,x15153533` | `coverage: unparsed line bad.info:5248: DA:52,x15153533`, exit 1 |
| the merged file without its rtl/ records | `coverage: no rtl lines in the coverage data`, exit 1 |
| `make tb-coverage TB_COVER_CASES="pps_lock_fast pps_lock_slow ppm_drift no_such_case"` | the unit table (total 83.2%, NOT met), then `no_such_case: 0 passed, 1 failed, exit 2` and `tb-coverage: the cases above failed`, make exit 2 |

The first three ran the script on files made from this run's data (build/covplant/). The fourth ran
on commit 7c4ef3a.

## Not checked

- Only line coverage is measured. Branch, toggle and expression coverage are not.
- The unit testbenches are not in the figure. It counts the top-level cases only.
- rtl/top includes regbus_stub.v, which exists only in simulation.

## Release 1.1

The same command with `TB_JOBS=4` and the case `rx_er_preamble` added (38 cases), on the tree of
8681e70, the release 1.1 commit, beside place and route and the netlist run: every case passed,
1,054 s of cases.

| unit | hit | lines | cover |
| --- | --- | --- | --- |
| rtl/capture | 235 | 257 | 91.4% |
| rtl/cell | 760 | 777 | 97.8% |
| rtl/cellbuf | 267 | 269 | 99.2% |
| rtl/common | 143 | 143 | 100.0% |
| rtl/flash | 397 | 413 | 96.1% |
| rtl/hist | 194 | 194 | 100.0% |
| rtl/link | 200 | 205 | 97.5% |
| rtl/mgmt | 961 | 1,015 | 94.6% |
| rtl/regbus | 198 | 202 | 98.0% |
| rtl/time | 220 | 248 | 88.7%, under 90% |
| rtl/top | 90 | 90 | 100.0% |
| total | 3,665 | 3,813 | 96.1%, target 90% met |

rtl/time stays under 90% for the reasons above; no case was added for it.

## PPS cases for rtl/time

Four cases now make the PPS events of the table above through the management port, with their
expectations taken from *Specification*, PPS discipline, and the reference registers in *Unit
interfaces and data formats*, Register bus. The harness gained three events for them:
`pps_error_range` and `mgmt_expect_range` judge a read against a range, and `pps_error_pin` judges
`PPS_ERROR` against the error at the pin of the last pulse, from the time base sampled at that rise.
The ranges follow from the gains scaled to the period (64 units a ns proportional, 8 units a ns
integral), the 119.2 ns that 16,384 units move the time in a period, a locked error within 16 ns at
the pin and the 4 ns of sampling.

| case | what it makes | checks |
| --- | --- | --- |
| `pps_early_ahead` | an early pulse while locked, then pulses 3 us late | early flag set and cleared by its read, lock and error kept; at the late edge lock lost with no step, error -2,998 ns, `TIME_INCREMENT` 07FF0000 (trim at its low limit) at that edge and the next |
| `pps_increment_write` | `TIME_INCREMENT` written 61 ppm fast while locked | read back at once, lock kept until the next edge, then lost with an error of -45 ns and a trim of 4,952 (8,192 + 72 x -45) |
| `pps_disable` | `PPS_CONTROL` cleared while locked, a slow increment written, two edges and an early pulse while disabled, then set again | lock cleared by the write, error 43 and 164 ns with no trim and no step beyond the 128 ns threshold, early flag, then a step of 285 ns at the first enabled edge |
| `pps_second_edge` | a first edge 5 ns before second 1 at the pin, so that its sampled time falls in the first 12 ns of the second | no step; error within 4 ns of the pin, trim of the proportional term alone, and no step at the next edge. Fails, see below |

Each case was run with `make tb-top`, two at a time at a machine load of about 10:
`pps_early_ahead` 2,559 checks in 202 s, `pps_increment_write` 2,047 in 149 s, `pps_disable` 2,182
in 169 s, all passed, and `pps_second_edge` 731 passed and 3 failed in 52 s.

The coverage command of release 1.1 with the four cases added (42 cases) ran at `TB_JOBS=3` on the
tree of 510cb9c, whose rtl/ equals that of 8681e70, in 1,440 s of cases at a machine load of 6 to
11. Every other case passed, and the target exited with status 2 because of `pps_second_edge`.

| unit | hit | lines | cover |
| --- | --- | --- | --- |
| rtl/capture | 235 | 257 | 91.4% |
| rtl/cell | 760 | 777 | 97.8% |
| rtl/cellbuf | 267 | 269 | 99.2% |
| rtl/common | 143 | 143 | 100.0% |
| rtl/flash | 397 | 413 | 96.1% |
| rtl/hist | 194 | 194 | 100.0% |
| rtl/link | 200 | 205 | 97.5% |
| rtl/mgmt | 961 | 1,015 | 94.6% |
| rtl/regbus | 198 | 202 | 98.0% |
| rtl/time | 248 | 248 | 100.0% |
| rtl/top | 90 | 90 | 100.0% |
| total | 3,693 | 3,813 | 96.8%, target 90% met |

| run | cases | rtl/time | total |
| --- | --- | --- | --- |
| release 1.1 | 38 | 220 of 248, 88.7% | 3,665 of 3,813, 96.1% |
| with the PPS cases | 42 | 248 of 248, 100.0% | 3,693 of 3,813, 96.8% |
| the same without `pps_second_edge` | 41 | 247 of 248, 99.5% | 3,692 of 3,813, 96.8% |

The last row merges the 41 data files of the passing cases by hand with `verilator_coverage` and
the unit script. Its one line not hit is the edge sampled in the first 12 ns of a second.

### The edge at a whole second

`pps_second_edge` starts the time base at 0.999 s. Its first pulse rises at 999.995 us of testbench
time, between `ref_clk` rising edges 124,999 and 125,000, when the time base reads 0.999 999 995 s.
The nearest period boundary is second 1, so the error at the pin is +5.0 ns.

```
  1103.784 us  FAIL  PPS_ERROR within its bound of the error at the pin (-508 ns measured, 5.0 ns at the pin at 999.995 us, time base 999999995.0 ns, at most 4 ns apart)
  1151.888 us  FAIL  register value over UDP within its range (0018 read 07FF8100, expected 08000040 to 08000240)
  2201.888 us  FAIL  PPS_STATUS (read 00000008, mask 00000008 expected 00000000)
```

The trim read is 64 x -508 units, so the loop worked the edge as 508 ns ahead, and the next edge
then found the time 241 ns behind (240.0 ns at the pin) and stepped it. The error is taken against
a boundary 512 ns before the whole second, the length that a period of 976,562 ns falls short of
1 s / 1,024 over a second. The same shortfall shows on every edge of a locked loop: a run that
judged the error against the pin at four edges of second 0 (not kept as a case) found it 2 ns off
at 2.93 and 8.79 ms, 6 ns at 14.65 ms and 12 ns at 19.53 ms, 0.5 ns more each period, while lock
held. The case stays failing. The RTL was not changed.

### Bad inputs

A copy of each case with every expectation made wrong failed every one of them (13 of 13, 6 of 6,
14 of 14, and the two passing checks of `pps_second_edge`). Five of these edits are now rows of the
harness plant list, and all five were caught through `tb/top/run_plant.sh`. Three faults planted
in copies of rtl/ (one edit each in time_base.v, built with the testbench's Verilator flags) were
caught as well:

| plant | case | first failure |
| --- | --- | --- |
| every pulse used, none early | `pps_early_ahead` | `PPS_STATUS (read 00000000, mask 0000000F expected 00000005)` |
| a `TIME_INCREMENT` write leaves the frequency term alone | `pps_increment_write` | `register value over UDP within its range (0018 read 07FFF174, expected 08000AE6 to 0800186A)` |
| a disabled loop works edges as an enabled one | `pps_disable` | `register value over UDP (0018 read 07FFCAC0, expected 07FFC000)` |

### Not checked

- Whether tracking is lost cannot be read at the registers. At the 3 us edge only lock, the error,
  the step flag and the trim are judged.
- The trim after the step that follows `PPS_CONTROL` being set again is not judged. *Specification*,
  PPS discipline, sets the trim to the frequency term at a step but does not say whether the edges
  worked while disabled give that term a new estimate.
- `pps_error_pin` is used in `pps_second_edge` only, since later in a second the shortfall above
  moves the error by more than 4 ns.
- `make tb-all` was not run. The harness changes add events and a record of PPS rises, and the 46
  earlier cases passed on the changed harness, 38 of them in the coverage run and the other eight
  one by one.

## Head

The same command with the four PPS cases (42 cases) at `TB_JOBS=4` on e39d26a's RTL (the time base
with its phase in units of 2^-`PERIOD_SHIFT` ns, the held-flag copy, the registered RX_DELAY
decode), beside nothing else: every case passed, 1,262 s of cases.

| unit | hit | lines | cover |
| --- | --- | --- | --- |
| rtl/capture | 235 | 257 | 91.4% |
| rtl/cell | 760 | 777 | 97.8% |
| rtl/cellbuf | 267 | 269 | 99.2% |
| rtl/common | 147 | 147 | 100.0% |
| rtl/flash | 397 | 413 | 96.1% |
| rtl/hist | 194 | 194 | 100.0% |
| rtl/link | 200 | 205 | 97.5% |
| rtl/mgmt | 961 | 1,015 | 94.6% |
| rtl/regbus | 198 | 202 | 98.0% |
| rtl/time | 255 | 255 | 100.0% |
| rtl/top | 94 | 94 | 100.0% |
| total | 3,708 | 3,828 | 96.8%, target 90% met |

Every unit is at 90% or more. The unit testbenches are still not in the figure.

## Head with the output FIFO changes

The same command with `lost_clock_sfd` added (43 cases) at `TB_JOBS=4` on 8cdb54a's RTL (the read
select of `mgmt_regs`, the link's `in_ready`, the FIFO's read count and staged write pointer
decode), beside `make tb-plants` and a CI run: every case passed, 1,347 s of cases.

| unit | hit | lines | cover |
| --- | --- | --- | --- |
| rtl/capture | 235 | 257 | 91.4% |
| rtl/cell | 760 | 777 | 97.8% |
| rtl/cellbuf | 267 | 269 | 99.2% |
| rtl/common | 155 | 155 | 100.0% |
| rtl/flash | 397 | 413 | 96.1% |
| rtl/hist | 194 | 194 | 100.0% |
| rtl/link | 200 | 205 | 97.5% |
| rtl/mgmt | 964 | 1,017 | 94.7% |
| rtl/regbus | 198 | 202 | 98.0% |
| rtl/time | 255 | 255 | 100.0% |
| rtl/top | 94 | 94 | 100.0% |
| total | 3,719 | 3,838 | 96.8%, target 90% met |

rtl/common holds both forms of the FIFO's write pointer decode, the staged one from the link and the
one-cycle one from the management receiver, and every line of it is hit.

## Head with the late staging ring

The same 43-case command at `TB_JOBS=3` on ab7aca2's RTL (the link's staging ring and word mux a
cycle behind the staging flags, runs/link/late-ring.md), beside three place-and-route seeds and
`make tb-plants`: every case passed, 1,603 s of cases.

| unit | hit | lines | cover |
| --- | --- | --- | --- |
| rtl/capture | 235 | 257 | 91.4% |
| rtl/cell | 760 | 777 | 97.8% |
| rtl/cellbuf | 267 | 269 | 99.2% |
| rtl/common | 155 | 155 | 100.0% |
| rtl/flash | 397 | 413 | 96.1% |
| rtl/hist | 194 | 194 | 100.0% |
| rtl/link | 219 | 224 | 97.7% |
| rtl/mgmt | 964 | 1,017 | 94.7% |
| rtl/regbus | 198 | 202 | 98.0% |
| rtl/time | 255 | 255 | 100.0% |
| rtl/top | 94 | 94 | 100.0% |
| total | 3,738 | 3,857 | 96.9%, target 90% met |

rtl/link gained 19 lines, all hit. It still has five lines not hit, as before: the `CREDIT_GRANT`
write and its operand in the credit sum (`lvds_link.v` lines 351 and 374 to 378 on ab7aca2), which
no top-level case writes; the link unit test writes it.

## Head with the cell core change

The same 43-case command at `TB_JOBS=3` on 855ffad's RTL (the cell core's FIFO head enable, pop
copies and walk decisions from registers), beside `make tb-plants` and a CI run at a load of 15 to
19: every case passed, 2,582 s of cases and 45 min in all with the coverage build.

| unit | hit | lines | cover |
| --- | --- | --- | --- |
| rtl/capture | 235 | 257 | 91.4% |
| rtl/cell | 765 | 782 | 97.8% |
| rtl/cellbuf | 271 | 273 | 99.2% |
| rtl/common | 155 | 155 | 100.0% |
| rtl/flash | 397 | 413 | 96.1% |
| rtl/hist | 194 | 194 | 100.0% |
| rtl/link | 219 | 224 | 97.7% |
| rtl/mgmt | 964 | 1,017 | 94.7% |
| rtl/regbus | 198 | 202 | 98.0% |
| rtl/time | 255 | 255 | 100.0% |
| rtl/top | 94 | 94 | 100.0% |
| total | 3,747 | 3,866 | 96.9%, target 90% met |

rtl/cell gained 5 lines and rtl/cellbuf 4, all hit.
