# Time base alone over real seconds

`make time-base-long` runs `time_base` with its default `PERIOD_SHIFT` of 0, so a PPS period is a
real second, in a Verilator model driven from C++ (tb/unit/capture/time_base_long.cpp). `ref_clk`
runs at +50 ppm in one run and at -50 ppm in the other, side by side. The target is outside CI. It
failed on the first lock rule and passes since the lock rule was changed.

## Set-up

- Cycle n of `ref_clk` ends at true time n x 8 ns / (1 + ppm x 10^-6). Each time is worked out
  from the cycle count, so no rounding builds up over 5 G cycles.
- The PPS pin rises 0.6 s after true time zero and then at every true second, and stays high for
  100 ms. The specification gives no pulse width, because the loop uses only the rising edge after
  its two-flop synchronizer, so we chose a common receiver output.
- The time base starts at zero, so the first edge finds it 0.4 s behind and steps it.
- 64 cycles after each edge the harness reads `PPS_STATUS`, `PPS_ERROR` and `TIME_INCREMENT` over
  the local bus.
- True time at a cycle is the time since the last PPS edge, and the error is the time base's
  nanoseconds less that, wrapped to +/-0.5 s. The time base's value after a `ref_clk` edge stands
  for the time at that edge, which is what the 12 ns latency in the loop aims at.

The checks are listed below. Every cycle from the edge at which `PPS_STATUS[0]` is first read as
set is judged, until 5 s after that edge.

| check | rule |
| --- | --- |
| lock | `PPS_STATUS[0]` set within 40 s of the first edge, the specification's lock time |
| lock held | set at every edge after lock |
| error at the edges | time against true time within +/-16 ns at every PPS edge after lock |
| error between the edges | the same at every cycle after lock |
| `PPS_ERROR` | within +/-16 ns at every edge after lock |
| time goes forward | every cycle |
| run length | 625 M cycles or more, and 5 s after lock |

We take +/-16 ns from the stamp error bound of the specification. That bound is stated for a stamp
against the time base, so a time base that strays from true time by the same amount doubles the
error of a stamp against true time. The capture port's time copy is not in this run.

## Cause and fix

The first lock rule set `PPS_STATUS[0]` after 4 edges below 1,000 ns, which is also the point at
which the loop stops using the frequency estimate and starts to integrate. At that point the time
was still 63 ns (+50 ppm) and 179 ns (-50 ppm) from true time, and the integrator's slower pole
(0.84 a second) took 9 to 14 s more to bring it inside +/-16 ns. A run by hand with `+hold_s=30`
on the old tree put the last cycle outside the bound 13.5 s (+50 ppm) and 8.9 s (-50 ppm) after
lock. The shortened second of the top-level cases hid this, because it scales the error by 1,024
before the gains.

We kept the switch to the integrator as it was and gave `PPS_STATUS[0]` its own rule. It is set
after 4 edges in a row with `PPS_ERROR` within +/-12 ns while the integrator is in use, and cleared
at the first edge outside that window or on any loss of tracking. The specification derives the
12 ns from the 16 ns stamp bound and the 4 ns between the measured error and the error at the pin,
and states the lock time as within 40 s of the first edge. The harness's lock limit moved from
20 s to those 40 s.

## Results

Before, on the tree of commit 6d37509 (time_base.v and sync_bits.v as at 0b01458). After, on the
tree of commit 77777a0 (RTL of 016b084). Verilator 5.046, both rates side by side at a machine load
of about 13 on 15 cores.

```
make time-base-long    # before: each run 4 passed, 3 failed, exit 1
make time-base-long    # after: each run 7 passed, 0 failed, exit 0
```

| figure | before, +50 ppm | before, -50 ppm | after, +50 ppm | after, -50 ppm |
| --- | --- | --- | --- | --- |
| lock, after the first edge | edge 12, 11.0 s | edge 12, 11.0 s | edge 29, 28.0 s | edge 32, 31.0 s |
| error at the lock edge | +63 ns | -179 ns | -1 ns | +4 ns |
| largest error at an edge after lock | 36 ns | 128 ns | 5 ns | 10 ns |
| largest error between edges after lock | 63.5 ns | 179.1 ns | 5.2 ns | 10.7 ns |
| largest `PPS_ERROR` after lock | -36 ns | +132 ns | -4 ns | -6 ns |
| cycles outside +/-16 ns after lock | 505,703,923 of 625,156,186 | 625,093,674 of 625,093,674 | 0 of 625,156,186 | 0 of 625,093,674 |
| simulated, `ref_clk` cycles | 16.601 s, 2,075,228,757 | 16.601 s, 2,075,021,244 | 33.601 s, 4,200,335,007 | 36.601 s, 4,574,896,244 |
| wall time | 542.9 s | 542.2 s | 1,029.0 s | 1,107.1 s |

```
edge 29 at 28.600 s: error       -1.000 ns, PPS_ERROR          -3, status 1, increment 07FFE5C9 (-6711)
locked at edge 29, 28.000 s after the first edge
largest error after lock: 5.000 ns at edges, 5.175 ns between (at 29.599997 s), PPS_ERROR -4 ns
locked at edge 32, 31.000 s after the first edge
largest error after lock: 10.000 ns at edges, 10.676 ns between (at 32.599986 s), PPS_ERROR -6 ns
```

After lock the error moved by at most 6 ns from one edge to the next, inside the 15 ns drift that
the specification allows for. The line `last cycle outside +/-16 ns` gives a negative time when no
cycle after lock was outside, because it starts from zero. It is a print only, and no check uses it.

At -50 ppm the tracking loop held `PPS_ERROR` between +10 and +16 ns for edges 21 to 28 before it
came inside the window. The proportional term is the error shifted right by 4, which rounds toward
minus infinity, so a positive error of up to 15 ns gets no proportional correction and is left to
the integrator alone. Rounding that term would shorten the time to lock at real seconds (the
shortened second scales the error by 512 or 1,024, so it would not change there). We did not make
that change, and lock at -50 ppm takes 31 s of the 40 s allowed.

## Planted fault

`make time-base-long-plant` copies time_base.v with the trim applied with the wrong sign
(`NOMINAL_INCREMENT - trim_wide`) and runs both rates. The loop runs away to the trim limit of
65,536 units and never locks, so both runs now go on to the 40 s limit and fail, and the target
passes only because they do.

```
edge 38 at 37.600 s: error +18233032.000 ns, PPS_ERROR   -18233036, status 0, increment 08010000 (+65536)
FAIL lock within the limit after the first edge: 1 of 1 missed, first: no lock 40.000000 s after the first edge
1 passed, 6 failed
```

| run | +50 ppm | -50 ppm | wall time |
| --- | --- | --- | --- |
| time_base.v, before | 4 passed, 3 failed (lock at 11.0 s, bound missed) | 4 passed, 3 failed (lock at 11.0 s, bound missed) | 543 s |
| time_base.v, after | 7 passed, 0 failed (lock at 28.0 s) | 7 passed, 0 failed (lock at 31.0 s) | 1,029 and 1,107 s |
| trim sign flipped, before | 1 passed, 6 failed (no lock in 20 s) | 1 passed, 6 failed (no lock in 20 s) | 641 and 649 s |
| trim sign flipped, after (77777a0) | 1 passed, 6 failed (no lock in 40 s) | 1 passed, 6 failed (no lock in 40 s) | 1,174 and 1,183 s |

## Unit tests and top-level cases

`make capture-test` passed 12 of 12 testbenches on 016b084. The PPS testbench's lock rule model
(`tb_pps.sv`, check "lock after 4 tracking edges within 12 ns") now keeps tracking and lock apart,
and it failed on two planted faults added to the capture plant table (`pps-lock-untracked`, lock
set without tracking, 4 errors in 80 checks, and `pps-lock-window-24`, 3 errors in 77 checks).
The time base testbench checks no lock and is unchanged. In the shortened second, lock now comes 8
periods after the step and 10 periods after a reference reset, against 4 and 3 before.

The top-level cases moved their checks to the later lock. Each change is listed below.

| case | check | before | after |
| --- | --- | --- | --- |
| `pps_lock_fast`, `pps_lock_slow` | duration, `time_watch` end | 7 ms, 6.8 ms | 11 ms, 10.8 ms |
| | not locked yet | 3.8 ms | 7.6 ms |
| | locked | 4.0 and 6.2 ms | 9.2 and 10.4 ms |
| | `pps_error_below` | 1,000 ns at 6.2 ms | 12 ns at 10.4 ms |
| `pps_missing` | duration, `time_watch` end | 11 ms, 10.8 ms | 21 ms, 20.8 ms |
| | PPS stops, starts again | 4.4 ms, 7.3 ms | 9.4 ms, 12.2 ms |
| | locked, missing, locked again | 4.3, 6.8, 10.9 ms | 9.3, 11.6, 20.9 ms |
| `pps_ref_reset` | duration, `time_watch` end | 9 ms, 8.8 ms | 20.4 ms, 20.2 ms |
| | locked, reference reset, locked again | 4.2, 4.5, 8.9 ms | 9.2, 9.5, 20.3 ms |
| `pps_step_slew` | none | | |

With the new lock rule the loop locked at 8.79 ms (+50 ppm) and 7.81 ms (-50 ppm) in probe runs
that read `PPS_STATUS` every 0.2 to 0.5 ms, that is 5 and 4 edges after it began to track at
3.91 ms.

| case | result, RTL of 016b084 with the case files above (`make tb-top`) |
| --- | --- |
| `pps_lock_fast` | 1,775 passed, 40 failed, every PPS check passed |
| `pps_lock_slow` | 1,787 passed, 40 failed, every PPS check passed |
| `pps_missing` | 3,202 passed, 40 failed, every PPS check passed |
| `pps_ref_reset`, check at 18.7 ms | 2,934 passed, 41 failed, no lock again at 18.7 ms |
| `pps_ref_reset`, check at 20.3 ms | 3,164 passed, 40 failed, every PPS check passed |
| `pps_step_slew` | 1,554 passed, 40 failed, every PPS check passed |

The 40 failures common to every case are the final register reads of the port counters and the
drop accounting that rests on them. They are not from this change. The case `equal_stamps`, which
has no PPS, fails the same 40 checks (338 passed, 40 failed) on the tree of commit e87ae11, the tree
before this change.

We first placed the check after the reference reset at 18.7 ms, and it failed. A probe run that
read `PPS_STATUS` and `PPS_ERROR` 0.2 ms after every edge showed why. The loop tracked again from
the edge at 12.70 ms, but the edge at 15.63 ms read 14 ns and restarted the count, so lock came at
19.53 ms, 10 edges after the first edge after the reset. That is the count the PPS unit testbench
gives for a reference reset, so the check moved to 20.3 ms. At 0 ppm the shortened period is not a
whole number of `ref_clk` cycles, so the sampling phase walks from edge to edge and the measured
error spreads over about 8 ns (-8 to +14 ns in this run). Near the 12 ns window this spread delays
lock by whole groups of edges. The real-second run does not show it, because at exactly +/-50 ppm
the phase is the same at every edge.

## On the way

The first version of the harness built a text for every cycle outside the bound. Its +50 ppm run
took 1,706 s of wall time for 16.6 s, against 543 s now that only the first miss is written out.
The first version also stopped just before the edge at the end of the hold, so it judged four
edges after lock instead of five. Its figures agreed with those above to within one sampling
phase (8 ns), because it placed the PPS edge with `long double` arithmetic instead of `double`.

## Not checked

- The lock rule was not tried over real seconds with the sampling phase moving between edges. The
  top-level case `pps_ref_reset` shows the effect in the shortened second.
- Only +50 and -50 ppm exactly. At these rates a second is a whole number of `ref_clk` cycles
  (125,006,250 and 124,993,750), so the PPS edge meets the clock at the same phase every second and
  the sampling error is the same at every edge. Other rates, PPS jitter and a drifting reference
  were not run.
- Missing and early pulses, a forward step after lock, a time ahead, a reference reset and register
  writes are not applied in this run. The shortened-second testbenches cover them.
- The capture port's time copy and the stamps are not in this run.
