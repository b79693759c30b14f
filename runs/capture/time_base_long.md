# Time base alone over real seconds

`make time-base-long` runs `time_base` with its default `PERIOD_SHIFT` of 0, so a PPS period is a
real second, in a Verilator model driven from C++ (tb/unit/capture/time_base_long.cpp). `ref_clk`
runs at +50 ppm in one run and at -50 ppm in the other, side by side. The target is outside CI. It
fails today, and the failure is kept as a listed miss.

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
| lock | `PPS_STATUS[0]` set within 20 s of the first edge (the specification expects about 11 s) |
| lock held | set at every edge after lock |
| error at the edges | time against true time within +/-16 ns at every PPS edge after lock |
| error between the edges | the same at every cycle after lock |
| `PPS_ERROR` | within +/-16 ns at every edge after lock |
| time goes forward | every cycle |
| run length | 625 M cycles or more, and 5 s after lock |

We take +/-16 ns from the stamp error bound of the specification. That bound is stated for a stamp
against the time base, so a time base that strays from true time by the same amount doubles the
error of a stamp against true time. The capture port's time copy is not in this run.

## Results

On the tree of commit 6d37509, Verilator 5.046. time_base.v and sync_bits.v are the same there as
at 8e2f5f3 and at the final merge 0b01458.

```
make time-base-long    # each run 4 passed, 3 failed, exit 1
```

| figure | +50 ppm | -50 ppm |
| --- | --- | --- |
| simulated, `ref_clk` cycles | 16.601 s, 2,075,228,757 | 16.601 s, 2,075,021,244 |
| lock, after the first edge | edge 12, 11.0 s | edge 12, 11.0 s |
| error at the lock edge | +63 ns | -179 ns |
| error at the next five edges | +15, -18, -36, -32, -36 ns | -128, -93, -72, -59, -53 ns |
| largest error at an edge after lock | 36 ns | 128 ns |
| largest error between edges after lock | 63.5 ns | 179.1 ns |
| cycles outside +/-16 ns after lock | 505,703,923 of 625,156,186 | 625,093,674 of 625,093,674 |
| trim when the run ends (ideal) | -6,710 (-6,710.55) | +6,713 (+6,711.2) |
| wall time, both runs side by side | 542.9 s | 542.2 s |

```
FAIL time against true time at every PPS edge after lock, +/-16 ns: 4 of 5 missed, first: error -17.999598 ns at edge 14
FAIL time against true time every cycle after lock, +/-16 ns: 505703923 of 625156186 missed, first: error 63.028801 ns at 11.600001 s
FAIL PPS_ERROR after lock within +/-16 ns: 4 of 5 missed, first: PPS_ERROR -19 at edge 13
```

Lock itself comes as the specification says, 11 s after the step, and the time never goes back.
The miss is that lock allows an error of up to 1,000 ns, while the stamp bound is 16 ns, and the
loop takes far longer than the 5 s judged here to close that gap. At +50 ppm the error sits near
-30 ns for several seconds while the trim alternates between -6,710 and -6,711 units. The trim is
applied in whole units of 7.45 ns a second, the proportional term gives 2 units for 32 ns, and the
integral term adds only about a quarter of a unit an edge at that error, so the last 30 ns decay
slowly. This contradicts the specification's statement that while locked the error stays within
the sampling window plus the source's jitter.

To see whether the loop settles at all, we ran the same harness by hand with `+hold_s=30`
(41.6 s simulated, 5.2 G cycles, 1,306 and 1,310 s of wall time side by side).

| figure | +50 ppm | -50 ppm |
| --- | --- | --- |
| last cycle outside +/-16 ns | 25.147 s, 13.5 s after lock | 20.538 s, 8.9 s after lock |
| error at the last ten edges | -7 to 0 ns | -3 to +10 ns |
| `PPS_ERROR` at the last ten edges | -4 to +3 | -6 to +7 |

So the time base does hold the bound, but only from about 14 s after lock, 25 s after the first
edge. No RTL change is made here. The lock rule (1,000 ns), the integral gain and the
specification's claim about the locked error are the items to revisit, and the fix is listed for
the time base's owners.

## Planted fault

`make time-base-long-plant` copies time_base.v with the trim applied with the wrong sign
(`NOMINAL_INCREMENT - trim_wide`) and runs both rates. At +50 ppm the loop runs away to the trim
limit of 65,536 units by the sixth edge, and the time then runs ahead by 538 us a second. At
-50 ppm the time falls behind past the step threshold and is stepped at every other edge. Both
runs fail, and the target passes only because they do.

```
edge 20 at 19.600 s: error +8543530.000 ns, PPS_ERROR    -8543534, status 0, increment 08010000 (+65536)
FAIL lock within the limit after the first edge: 1 of 1 missed, first: no lock 20.000000 s after the first edge
1 passed, 6 failed
```

| run | +50 ppm | -50 ppm | wall time |
| --- | --- | --- | --- |
| time_base.v | 4 passed, 3 failed (lock at 11.0 s, bound missed) | 4 passed, 3 failed (lock at 11.0 s, bound missed) | 543 s |
| trim sign flipped | 1 passed, 6 failed (no lock in 20 s) | 1 passed, 6 failed (no lock in 20 s) | 641 and 649 s |

## On the way

The first version of the harness built a text for every cycle outside the bound. Its +50 ppm run
took 1,706 s of wall time for 16.6 s, against 543 s now that only the first miss is written out.
The first version also stopped just before the edge at the end of the hold, so it judged four
edges after lock instead of five. Its figures agreed with those above to within one sampling
phase (8 ns), because it placed the PPS edge with `long double` arithmetic instead of `double`.

## Not checked

- Only +50 and -50 ppm exactly. At these rates a second is a whole number of `ref_clk` cycles
  (125,006,250 and 124,993,750), so the PPS edge meets the clock at the same phase every second and
  the sampling error is the same at every edge. Other rates, PPS jitter and a drifting reference
  were not run.
- Missing and early pulses, a forward step after lock, a time ahead, a reference reset and register
  writes are not applied in this run. The shortened-second testbenches cover them.
- The capture port's time copy and the stamps are not in this run.
