# Full-length runs

The specification takes 20 ms of traffic as full length, long enough for ports at +100 and -100 ppm
to slip about six 64-byte line slots against each other.

## Release 1.1

`make tb-full` (three cases at a time) ran the four cases on the tree of commit 07bd0b2, the release
1.1 commit, whose rtl/ carries the held flags through `unit_hold`, RX_ER before the SFD and the
skip-count trim. `make tb-all` and `make tb-plants` ran beside it, at a machine load of 3 to 14.

| case | records | checks | freezes, histograms equal | events in the final freeze | max latency | wall time |
| --- | --- | --- | --- | --- | --- | --- |
| `line_rate_64` | 237,744 | 238,859 passed, 0 failed | 4, 64 of 64 | 261,904 | 0.99 us | 510 s |
| `line_rate_65` | 234,944 | 236,059 passed, 0 failed | 4, 64 of 64 | 258,816 | 1.14 us | 521 s |
| `line_rate_mix` | 16,259 | 17,374 passed, 0 failed | 4, 64 of 64 | 10,224 | 46.3 us | 582 s |
| `jumbo_bursts` | 46,332 | 47,892 passed, 0 failed | 4, 64 of 64 | 49,140 | 62.9 us | 465 s |

The figures equal those of the run below record for record. Every record matched the model, no case
had a drop or an undecided histogram, and every `FREE_COUNT` read after a burst gave 2,048.

The same run on 8681e70, the release commit after the register bus select and the link read data
were made shallower, gave the same records, checks, freezes, events and latencies in every case,
in 463 to 561 s a case at a load of 4 to 14.

## With the histograms

`make tb-full TB_FULL_JOBS=2` ran the four cases of tests/cases/full/ two at a time on the tree of
commit 07e8c33 (histogram unit, histogram path and `HIST_READ` merged), in this clone's own build
folder, at a machine load of 9 to 16 with `make tb-plants` beside it. Each case now freezes the
histograms three times under full load and once at the end, and reads every bin of all 16 of them
by `HIST_READ` at each freeze, about 2 ms each. `line_rate_64`, `line_rate_65` and `jumbo_bursts`
clear in the second freeze's write, `line_rate_mix` in the second and third. `jumbo_bursts` reads no
free count while a freeze is read, so its `expect_free` reads follow 42 of its 66 bursts, where they
followed every burst before.

| case | records | checks | freezes, histograms equal | events in the final freeze | max latency | wall time |
| --- | --- | --- | --- | --- | --- | --- |
| `line_rate_64` | 237,744 | 238,859 passed, 0 failed | 4, 64 of 64 | 261,904 | 0.99 us | 1,011 s |
| `line_rate_65` | 234,944 | 236,059 passed, 0 failed | 4, 64 of 64 | 258,816 | 1.14 us | 1,041 s |
| `line_rate_mix` | 16,259 | 17,374 passed, 0 failed | 4, 64 of 64 | 10,224 | 46.3 us | 1,190 s |
| `jumbo_bursts` | 46,332 | 47,892 passed, 0 failed | 4, 64 of 64 | 49,140 | 62.9 us | 897 s |

Every record was byte-identical to the model, in order and carried its writer's start stamp, no
case had a drop, and the free count read 2,048 at the end of each. No histogram was undecided. The
freeze after the first one in `line_rate_64` held 213,576 events over 5 ms with a clear in its own
write, and every port's length bins equalled its counted frames.

Not run: these cases on the writer's later binning logic (commit 65a5b0c, merged after this run),
which the 45 top-level cases ran on instead (runs/tb/hist-cases.md).

## Release 1.0

`make tb-full` ran the four cases of
tests/cases/full/ side by side, four at a time, on the tree of commit 6ed384c (rtl/ equal to the
release tree), in a clone with its own build folder. The Verilator testbench was built for the
run. The machine had a load of 15 at the start and 11 to 15 at the end, with place and route, the
netlist build and the coverage run beside it.

| case | traffic | records | checks | max latency | free count | wall time |
| --- | --- | --- | --- | --- | --- | --- |
| `line_rate_64` | 64-byte frames back to back on all eight ports, even ports +100 ppm, odd ports -100 ppm | 237,744 | 237,886 passed, 0 failed | 0.99 us | 2,048 at the end | 1,061 s |
| `line_rate_65` | 65-byte frames, the same clocks | 234,944 | 235,086 passed, 0 failed | 1.14 us | 2,048 at the end | 1,082 s |
| `line_rate_mix` | 64 to 127, 128 to 1,518 and 9,000-byte frames in 6:3:1, ports spread from -100 to +100 ppm | 16,259 | 16,401 passed, 0 failed | 46.3 us | 2,048 at the end | 1,136 s |
| `jumbo_bursts` | 66 bursts of eight 9,000-byte frames (1,128 cells held at once), each followed by 65-byte frames on ports 1 to 7 queued behind a jumbo on port 0 that started earlier | 46,332 | 47,129 passed, 0 failed | 62.9 us | 2,048 after each of the 66 bursts and at the end | 956 s |

Every record was byte-identical to the reference model and in order, every record was judged
against the 100 us latency bound, and no case had a drop, which each case requires with `expect
no_drops`. Every stamp was within +/-16 ns of the design's 20 ns offset; the stamp middle over all
records was 20.00 ns, and 19.98 to 20.02 ns per port in `line_rate_64`.

`jumbo_bursts` is written by tests/cases/full/gen_bursts.py. A first probe of the same case cut to
700 us (two bursts) passed 1,659 checks before the full case was committed.

The first `make tb-full` did not start: mk/full.mk is read before mk/tb.mk, so its dependency on
the simulator's path was empty and every case failed with "tb_top: not found" (exit 127), which the
target reported as a failure. The target now depends on `tb-build`.

Not run: the full-length cases on the synthesized netlist, and any full-length case with errors,
resets or lost clocks.

## Run on the RTL of r13

`make tb-full TB_FULL_JOBS=4` in a clean clone of 2d7cf89 (rtl/ equal to that of r13, 03c5014),
the four cases side by side at a machine load of 13 to 23:

| case | checks | wall time | records | worst latency | histograms |
| --- | --- | --- | --- | --- | --- |
| `jumbo_bursts` | 47,892 passed, 0 failed | 976 s | 46,332, 0 predicted drops | 62,945 ns | 4 freezes, 64 of 64 equal |
| `line_rate_64` | 238,859 passed, 0 failed | 988 s | 237,744, 0 predicted drops | 990 ns | 4 freezes, 64 of 64 equal |
| `line_rate_65` | 236,059 passed, 0 failed | 1,003 s | 234,944, 0 predicted drops | 1,144 ns | 4 freezes, 64 of 64 equal |
| `line_rate_mix` | 17,374 passed, 0 failed | 1,260 s | 16,259, 0 predicted drops | 46,252 ns | 4 freezes, 64 of 64 equal |

Every record was byte-identical to the model and in order, no frame was dropped, and every freeze
compared all 256 bins of all 16 histograms with none undecided. `jumbo_bursts` read the free count
as 2,048 after the 42 of its 66 bursts that end while no freeze is being read.
