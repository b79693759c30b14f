# PPS error at a whole second in the scaled build

The top-level case `pps_second_edge` failed 3 checks: an edge with the time base 5 ns behind at the
pin, just before a whole second, read a `PPS_ERROR` of -508 ns, the loop trimmed the wrong way and
the time was stepped at the next edge. A locked loop's error also moved 0.5 ns a period away from
the error at the pin. Both had one cause, and it lay in the scaled build alone. The device's
logic is unchanged.

## Cause

The top-level testbench builds the time base with `PERIOD_SHIFT` at 10, a period of 1 s / 1,024 =
976,562.5 ns. The time base took its period as `NS_PER_SECOND >> PERIOD_SHIFT`, which is 976,562 ns,
and found the phase of an edge by subtracting that period from the time within the second until
less than a period was left. Its boundaries were therefore k x 976,562 ns into each second, 0.5 ns a
period behind the pulses at k x 976,562.5 ns, and the last of them fell 512 ns before the whole
second. With a shift of 9 (the unit PPS testbench) or 0 (the device) the period divides a second
exactly and no boundary moves.

The first edge of `pps_second_edge`, worked through the loop states:

| state | before (976,562 ns period) | after (phase in 2^-10 ns units) |
| --- | --- | --- |
| edge taken | `edge_ns` 8, 13 ns after the pin, in second 1 | the same |
| `L_WRAP` | 8 < 12, so the phase is 8 + 10^9 - 12 = 999,999,996 ns | 999,999,996 x 1,024 units |
| `L_REDUCE` | 1,024 subtractions of 976,562 leave 508 ns | 1,023 subtractions of 10^9 leave 999,995,904 units |
| `L_ERROR` | 508 is below half a period, so the error is -508 ns | 10^9 - 999,995,904 = 4,096 units, 4 ns |
| trim | -508 x 1,024 / 16 = -32,512 units, `TIME_INCREMENT` 07FF8100 | 4 x 1,024 / 16 = 256 units, 08000100 |
| next edge | 241 ns behind, above the 128 ns step threshold, stepped | `PPS_ERROR` 5, no step |

The same shortfall gave the 0.5 ns a period. A locked loop steers `PPS_ERROR` to zero against its
own boundaries, so the time base falls behind the pulses by 0.5 ns a period until the whole second,
where the boundary jumps by 512 ns. It is not a separate fault. At 0 ppm from a whole second the
error at the pin rose from 0 to 18 ns over the 31 locked edges from edge 9 to edge 39, while
`PPS_ERROR` stayed within -8 to +4.

## Fix

The time base now keeps the phase in units of 2^-`PERIOD_SHIFT` ns. In these units every period is
exactly 10^9 long, so the reduction subtracts 10^9 and the boundaries are the true ones.
`PPS_ERROR` is the error rounded down to whole ns, and the step, tracking and lock windows are set
as the phases whose rounded error lies inside them, so the status bits agree with the register.
At a boundary on a half ns (an odd number of periods from a whole second at 1/1,024 s) the rounding
can take 0.5 ns off, and *Specification*, PPS discipline, now states that bound for the scaled
build.

With `PERIOD_SHIFT` at 0 the phase is in whole ns. yosys proved the new `time_base` equal to the
old one at the default parameters, register for register (`equiv_simple -seq 5` as `make equiv`
runs it, with `phase_ns` renamed to `edge_phase` in the old copy):

```
Found 1212 $equiv cells in equiv:
  Of those cells 1212 are proven and 0 are unproven.
  Equivalence successfully proven!
```

The same run with the lock window moved by one ns in the new copy left `error_bounded` unproven.

## Unit testbench

`tb/unit/capture/tb_pps_second.sv` runs `time_base` at nominal `ref_clk` and sets the time 1,000 ns
before a boundary after each reference reset, so every edge is used at once and trims by the
proportional term alone. It places edges at 12 errors from -20 to +20 ns about a whole second,
with quarter and half ns among them so the pin falls at several points of a cycle. At a scaled
period it also places 6 of those errors at boundaries 1, 512, 513 and 1,023 of a second, and runs
40 edges at 0 ppm from a whole second and 24 from 8 periods before one. Each edge is judged against
the time base at the pin. `make capture-test` runs it as `pps_second` (the device's period) and
`pps_second_scaled` (1/1,024 s).

| run | before (bca41d3) | after (c8fc02f) |
| --- | --- | --- |
| `pps_second`, device period | 4 passed, 0 failed | 4 passed, 0 failed |
| `pps_second_scaled`, 1/1,024 s | 2 passed, 3 failed | 5 passed, 0 failed |
| the same testbench at 1/512 s (by hand) | 5 passed, 0 failed | 5 passed, 0 failed |
| whole second, +5 ns at the pin, device period | `PPS_ERROR` 4, 08000000 | the same |
| whole second, +5 ns at the pin, 1/1,024 s | `PPS_ERROR` -508, 07FF8100 | `PPS_ERROR` 4, 08000100 |
| `PPS_ERROR` against the pin, 1/1,024 s | 71 of 100 edges outside, up to 514 ns | at most 4.0 ns |
| locked runs, 1/1,024 s | a step at edge 1 of one and edge 9 of the other | no step, locked from edge 7, both runs alike |

Before, the scaled run failed with lines such as these (the check was later named "within its
bound", since it allows 4.5 ns below the pin at a half-ns boundary):

```
ERROR at 17840.0 ns: PPS_ERROR within 4 ns of the error at the pin: boundary 1024: PPS_ERROR -508, error at the pin 5.000
edge  8 at boundary 1024: PPS_ERROR 0, error at the pin 512.000, status 0000
edge  9 at boundary 1025: PPS_ERROR 517, error at the pin 515.000, status 1000
```

## Results after the fix

On the tree of c8fc02f, Verilator 5.046, at a machine load of about 5 from other work:

| command | result |
| --- | --- |
| `make -j3 capture-test` | 15 of 15 testbenches pass, 143 s |
| `plant.py --only` the 16 plants in `time_base.v` | 16 of 16 caught, 259 s |
| `make tb-build`, then the 11 cases below three at a time | every case 0 failed, 654 s |
| `make time-base-long`, harness mended | 7 passed, 0 failed at +50 and -50 ppm, locked 28.0 and 31.0 s after the first edge, 411 and 444 s |
| `make lint` | fails on `PINCONNECTEMPTY` in files that this change does not touch (below) |

| case | before | after |
| --- | --- | --- |
| `pps_second_edge` | 731 passed, 3 failed (runs/tb/coverage.md) | 734 passed, 0 failed |
| `pps_early_ahead` | 2,559 passed | 2,559 passed, 0 failed |
| `pps_increment_write` | 2,047 passed | 2,047 passed, 0 failed |
| `pps_disable` | 2,182 passed | 2,182 passed, 0 failed |
| `pps_ref_reset` | 3,321 passed | 3,321 passed, 0 failed |
| `pps_lock_fast` | passed, count not kept | 1,932 passed, 0 failed |
| `pps_lock_slow` | passed, count not kept | 1,944 passed, 0 failed |
| `pps_missing` | passed, count not kept | 3,359 passed, 0 failed |
| `pps_step_slew` | passed, count not kept | 1,711 passed, 0 failed |
| `ppm_drift` | passed, count not kept | 2,808 passed, 0 failed |
| `short` | passed, count not kept | 6,476 passed, 0 failed |

A copy of `pps_second_edge` with register reads added (not kept as a case) read `PPS_ERROR` 4 and
`TIME_INCREMENT` 08000100 after the first edge, and `PPS_ERROR` 5, `TIME_INCREMENT` 080002C9 and
`PPS_STATUS` 0 after the second.

Two plants were added: `pps-second-unwrapped` (the wrap into the previous second never taken,
caught by `pps_second` with `PPS_ERROR` -294967292) and `pps-period-cut` (the period cut to whole
ns again, caught by `pps_second_scaled`). `pps-step-when-ahead` now plants on the new line.

## Failed or not checked

- `make lint` exits 2 on this tree and on its parent. Verilator 5.046 warns `PINCONNECTEMPTY` on the
  unconnected `hold_copy` pins of `async_fifo` and `crossing_buffer`, which came with the held-flag
  copy (bfd8719), in the capture, link, management and top-level lint steps. `time_base` lints clean
  at the default parameters. At `PERIOD_SHIFT` 10 it gives width warnings, which no target lints.
  The pins are now left open inside a `lint_off PINCONNECTEMPTY` pair (79b7583), and `make lint`
  passes on the merged tree.
- `make time-base-long` first failed the same way on the old and the new `time_base` (4 passed, 3
  failed at each rate), every line of both logs equal over 7.6 and 8.6 s. Its harness read
  `lb_rdata` one cycle after `lb_req`, while the time base answers two cycles after it since its bus
  stage (196d050), so each read returned the one before it. The harness now waits the extra cycle,
  and the run passes with the lock times of runs/capture/time_base_long.md.
- Line coverage was not measured again. The `rtl/time` figure in the README is of the RTL before
  this change.
- Only `pps_second_edge` compares `PPS_ERROR` with the pin. The other PPS cases could now do so at
  any point of a second, and none was changed to.
- `make tb-all`, `make tb-plants` and the other capture plants were not run.
