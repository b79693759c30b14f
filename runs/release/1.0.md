# Release 1.0

Release 1.0 is the base image that boards ship with. Its pin file (constraints/massicot.lpf, 92
ports on 112 pins, doc/pin_list.rst) and its register map (doc/units.rst, doc/interface.rst) are
frozen with it, and the field upgrade with the per-port histograms must close on them and on the
floorplan's reserved area (doc/floorplan.rst). The RTL of the release is that of commit 6ed384c.
Later commits move the keep-out area, adjust the netlist mode of the testbench, and add documents
and run records.

## Clean-checkout run

A clean clone of commit 7439d33 (rtl/ equal to 6ed384c, the keep-out on the left edge) in its own
folder, with an empty build folder:

```
git clone <repository> rel && cd rel
make release
```

It ran synthesis (with `COMMIT` from git), the floorplan, place and route of the committed seed 1
with its four checks, `make budgets`, `make bitstream`, `make flash-image` and `make pin-list` in
2,953 s, at a machine load of 9 to 12 at the start and 1.3 at the end (four other place and route
runs and the netlist run beside it for most of the time). Seed 1 met every clock (`ref_clk` 129.62,
`cell_clk` 102.34, `link_sclk` 174.89, `mgmt_rx_clk` 194.89 MHz, receive clocks 164.85 MHz or more),
no hold violation, 23 of 23 crossings, keep-out clear, and the budgets passed with the routed
DELAYF settings equal to `RX_DELAY_TAPS`. The results and their SHA-256:

| file | bytes | SHA-256 |
| --- | --- | --- |
| top/massicot.json (netlist) | | 48f92a455e2241c924bbdb4e2c8a8415c86663830973f4df3c6dd53f3abc78d4 |
| top/pnr/seed1/routed.json | | 03ec9946eab20f908dd197f8ae3a05ef59f86f9036d138bb76f09e4f93491e85 |
| top/pnr/seed1/massicot.config | | 5b9668482475d095e5880c01bca13159087fa12b4aacb092827b3dc077a544ad |
| top/massicot.bit | 1,301,018 | 574daffcc8bd24f02a73ab9b6086be8804076778a01732089ff3329e45ed14c2 |
| flash/image/primary_slot.bin | | 4dc51814183811bb21b5275c68419ca144dd6db055053cb35ef5f97f5341028b |
| flash/image/massicot_flash.bin | 16,777,018 | 12e3c3f2bf193f5fa3be574ec0ba56a38e61265e69771db967450a0a79a082e4 |
| top/pin_list.rst | | eb1fca31c2fe73e57df0ac91a232edf612297dc6b53b8c55b340382dfd6cc1ef |

The flash image holds the primary at 0, the shipping image from ecpmulti at 24'h800000 (2,203,823
bytes), the jump page at 24'hFFFF00 aimed at 24'h800000, and an erased settings sector at
24'hFE0000. None of these files is committed.

The summary file's commit line came out empty, because the recipe ran `git rev-parse` after
entering the build folder, which lies outside the repository. The recipe now takes the commit
first; the commit above is the clone's HEAD, read by hand. The first `make release` of the same RTL
with the keep-out on the right edge stopped on seed 1 (`ref_clk` 126.15 MHz, `mgmt_rx_clk` 119.99
MHz; runs/top/pnr-release.md, r10).

## Run of the release head after the release

`make release` on a clean clone of the release head 5b3dff3 (rtl/ equal to the release's, an empty
build folder, an idle machine) stopped on seed 1:

```
FAIL ref_clk reaches 125.30 MHz of 127.00
```

Every other clock met, hold was clean, 23 of 23 crossings were inside their bounds and the keep-out
was clear. Only the `COMMIT` constant differs from the recorded 7439d33 run. The critical path,
7.98 ns with 6.33 ns of routing, is register-bus read data: `u_regbus.flash_lb_addr[2]` at (72,76)
into the flash unit's local-bus read select at (53,89), six more LUT levels through the PHY reset
and MDC register decode, and back to a `u_regbus.to_unit` register at (75,86). r11's worst
`ref_clk` seed kept only 1.4% over 127 MHz, so a change of constants alone can flip the committed
seed. The run above therefore does not stand for the release head. The fix (every reference
register unit registers its read data, the bus registers its target select, and `COMMIT` names the
last commit that changed a build input) goes into release 1.1, whose record shows it on four seeds.
Release 1.0's bitstream remains the one from the 7439d33 run above, which met every clock.

## Every clock on each seed

Run r11 on commit fb6167e (the release RTL and floorplan), four seeds side by side, static placer,
router1, `ref_clk` constrained at 127 MHz so that the PLL clocks keep their period jitter
(runs/top/pnr-release.md):

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127 MHz (125 and jitter) | 129.62 | 128.82 | 131.49 | 128.87 |
| `cell_clk` | 91.44 MHz (90 and jitter) | 102.34 | 101.39 | 103.42 | 105.32 |
| `link_sclk` | 152.44 MHz (150 and jitter) | 174.89 | 169.92 | 170.21 | 169.81 |
| `mgmt_rx_clk` | 125 MHz | 194.89 | 140.21 | 172.38 | 166.25 |
| receive clocks 0 to 7 | 125 MHz | 164.85 or more | 157.60 or more | 153.54 or more | 159.72 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| result lines | | nextpnr 0, report 0, crossings 0, floorplan 0 | nextpnr 0, report 0, crossings 0, floorplan 0 | nextpnr 0, report 0, crossings 0, floorplan 0 | nextpnr 0, report 0, crossings 0, floorplan 0 |
| router1 | | 1130.46 s | 1097.83 s | 1103.85 s | 1229.53 s |

Every seed meets every clock, hold included, with all twelve clocks on globals, every crossing
inside its bound and the histogram area free.

## Utilization by unit

`make utilization` on the tree of commit 6ed384c (a synthesis that keeps the hierarchy), beside the
requirements' estimates:

| unit | LUT | estimate | FF | EBR | estimate |
| --- | --- | --- | --- | --- | --- |
| capture port (x8) | 16,824 | 14,400 | 13,080 | 16 | 16 |
| cell buffer | 3,169 | 6,500 | 1,731 | 64 | 64 |
| cell allocator | 721 | 2,500 | 261 | 4 | 6 |
| descriptor queues and merge | 7,781 | 4,000 | 7,381 | 24 | 16 |
| reassembly | 614 | 4,500 | 303 | 0 | 8 |
| LVDS link | 1,269 | 3,000 | 1,653 | 4 | 4 |
| management port and register bus | 5,473 | 4,500 | 3,975 | 3 | 4 |
| time base and per-port counters | 5,702 | 3,000 | 4,126 | 4 | 2 |
| flash update | 1,544 | 1,200 | 500 | 0 | 1 |
| other (receive delay control, top) | 565 | | 242 | 0 | |
| total | 43,662 | 43,600 | 33,252 | 119 | 121 |

The counter store took the time base group from 8,939 to 5,702 LUT-equivalents. The descriptor
queues and merge stay at about twice their estimate, the capture ports 17% over, and the eight
writers, the merge and the counters together leave the cell-clock side heavier than planned. The
allocator and reassembly take far less than estimated.

## The five far-end checks

The testbench decodes the link at its far end (tb/top/link_sink) and checks what the requirements
name:

| check | how it is judged | cases |
| --- | --- | --- |
| records byte-identical to the model and in order | every decoded word against the reference model: framing, header, sequence, bytes, stamp within +/-16 ns of the 20 ns design offset, (stamp, port) order | all 38 cases, the four full-length cases, the netlist run |
| free count back to 2,048 after every burst | `FREE_COUNT` read over UDP once the output has drained after each burst and at the end, against the model | `jumbo_eight`, `jumbo_then_short`, `jumbo_bursts` (66 bursts), every case at its end |
| latency bound | every record's arrival against the later of its own last byte and that of every frame that started before it, less credit stalls, at most 100 us | every case; at most 62.9 us in `jumbo_bursts` |
| recovery from a lost receive clock | the first record held back only by the stopped port reaches the far end within 5 us plus the derived transfer time, and a `FREE_COUNT` read over UDP shows the cut frame's cells back; the merge probe's 1 us release and the stand-in's 5 us cell return as well | `lost_clock_all_ports`, `lost_clock_last_cell`, `lost_clock_queued`, `mgmt_port_down`, `short`, and the netlist run of `short` (far end only) |
| histograms bin for bin | not built | none |

## Other release checks

| check | result | tree | record |
| --- | --- | --- | --- |
| top-level cases | 38 of 38 | f5bfefa | runs/tb/all-cases.md |
| line coverage of rtl/ | 95.1% (3,146 of 3,308 lines), 30 cases | f5bfefa | runs/tb/all-cases.md |
| full-length runs, 20 ms | 4 of 4, no drop, every record exact | 6ed384c | runs/tb/full-length.md |
| netlist smoke test | case `short` with every event, 6,253 passed, 0 failed | 7439d33 | runs/tb/netlist.md |
| four-state run with traffic | 43 of 43, 13 plants caught | 0b01458 | runs/tb/fourstate.md |
| time base over real seconds | lock at 28 s and 31 s, within +/-16 ns after lock, at +50 and -50 ppm | 77777a0 (rtl/time as released) | runs/capture/time_base_long.md |
| flash image and boot | `make BUILD=build/release flash-image-boot` on the release's own image: good primary boots in quad mode at 19.4 MHz, an update cut mid-image or in the erases boots the shipping image, a flipped configuration bit boots the shipping image, the fallback needs the jump page; 9 of 9 in 321 s | 7439d33 | runs/flash/image.md |
| host tool | 32 tests, 14 plants; update through the RTL 10 of 10 | b7c6911 and later | runs/host/tool.md |
| CI | `.ci/run` on a clean clone, 17 passed, 0 failed, 2,608 s with installs at a load of 9 to 19 | 7439d33 | runs/ci/checks.md |

## Not done

- The histogram upgrade is not built, so the fifth far-end check and the upgraded image's closure
  on the same pins, clocks and floorplan are not shown.
- Nothing here is measured on a board; every external figure marked assumed in doc/budgets.rst,
  doc/clocks.rst and doc/flash.rst stays assumed.
- CI took 43 min on a loaded machine, against about 25 min earlier; its time on an idle machine
  was not measured for this tree.
