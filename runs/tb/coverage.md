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
