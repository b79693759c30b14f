# Place and route of the release tree

Every run here uses the flow of the release: floorplan with the PLL sites fixed, the histogram
keep-out (`flow/keepout.py`), `ref_clk` constrained at 127 MHz so that the PLL clocks keep their
period jitter as margin (`cell_clk` timed at 91.44 MHz, `link_sclk` at 152.44 MHz), static placer,
router1, four seeds side by side on the 15-core machine. A seed passes when nextpnr, the clock
report, the crossing check and the keep-out check all pass.

## r8: counters, receive delays, identity and the timing fixes

Tree of commit 08ddc97: the 64-bit counter store, the DELAYF receive delays with their controller,
`RELEASE` and `COMMIT`, and the fixes of the earlier misses (registered engine decision, slot RAM
output register, flash write decode stage, link header flags, per-unit flush copies). Machine load
10 to 20 from test runs beside it.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127 MHz | 126.10, FAIL | 118.81, FAIL | 122.22, FAIL | 121.64, FAIL |
| `cell_clk` | 91.44 MHz | 106.62 | 108.90 | 108.30 | 103.75 |
| `link_sclk` | 152.44 MHz | 186.25 | 201.61 | 197.20 | 172.83 |
| `mgmt_rx_clk` | 125 MHz | 139.08 | 149.34 | 154.70 | 164.42 |
| receive clocks | 125 MHz | 157.43 or more | 164.07 or more | 166.36 or more | 167.48 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings | | 23 of 23 | 23 of 23 | 23 of 23 | 23 of 23 |
| keep-out | | pass | pass | pass | pass |
| router1 | | 1,237 s | 2,127 s | 1,854 s | 1,675 s |

Utilization: 45,961 TRELLIS_COMB (55.0%), 32,326 TRELLIS_FF, 119 DP16KD (the counter store adds
four), against 47,522 and 115 in r7.

`make slack CLOCK=ref_clk` named two causes, each on every seed where it failed:

```
seed 1:  3 of 14709 endpoints have negative slack
flash_ctrl.v:552    regbus.v:141     3   -0.056
seed 2: 24 of 14709 endpoints have negative slack
reg_bridge.v:89     mgmt_command.v:279   1   -0.543
reg_bridge.v:72     mgmt_command.v:279  20   -0.325
reg_bridge.v:66     mgmt_command.v:279   1   -0.232
flash_ctrl.v:552    regbus.v:141         2   -0.143
seed 3: flash_ctrl.v:552 3 endpoints -0.308
seed 4: flash_ctrl.v:552 3 endpoints -0.347, reg_bridge.v:89 1 endpoint -0.089
```

- The flash page window was read through the controller's one read port, whose index was chosen by
  `lb_req`, so the request from the register bus's flash stage went through the index mux and the
  LUT RAM read into `lb_rdata`. The bus now has a read port of its own addressed by `lb_addr`
  alone, and `lb_req` reaches only the register enable (commit 88d2d83).
- A bridge started in the first cycle of `rb_req` from a decode of the engine's address, and the
  start fanned out to the bridge's address, data and timer enables. Each bridge now takes a
  registered request a cycle later (commit 6ed384c), so a bridged access answers a cycle later.

At 125 MHz (0.126 ns more) seed 1 would pass, and seeds 2 to 4 would still miss by 0.18 to
0.42 ns, so the jitter margin is not the only cause.

## r10: flash window read port and registered bridge request

Tree of commit 6ed384c, the release RTL: r8 plus the flash window's own bus read port, the
registered bridge request, the PPS lock rule and the settings sector. Seeds 2 to 4 finished; seed 1
was still routing after 1,423 s (15,645 overused wires) when it was stopped to free the machine.
The first `make release` ran seed 1 of the same RTL from a clean clone (commit bf3913b, which
differs only in `COMMIT`) and is given in its place. Machine load 10 to 19.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127 MHz (125 and jitter) | not run | 126.10, FAIL | 125.50, FAIL | 123.55, FAIL |
| `cell_clk` | 91.44 MHz (90 and jitter) | not run | 100.47 | 107.11 | 106.08 |
| `link_sclk` | 152.44 MHz (150 and jitter) | not run | 182.12 | 196.39 | 167.84 |
| `mgmt_rx_clk` | 125 MHz | not run | 123.73, FAIL | 112.74, FAIL | 130.06 |
| receive clocks 0 to 7 | 125 MHz | not run | 160.67 or more | 169.18 or more | 154.01 or more |
| hold violations | | - | 0 | 0 | 0 |
| result lines | | not finished | nextpnr 1, report 1, crossings 0, floorplan 0 | nextpnr 1, report 1, crossings 0, floorplan 0 | nextpnr 1, report 1, crossings 0, floorplan 0 |
| router1 | | - s | 1201.02 s | 1200.56 s | 1289.03 s |

Release run, seed 1: `ref_clk` 126.15 MHz (FAIL), `cell_clk` 105.32, `link_sclk` 190.44,
`mgmt_rx_clk` 119.99 MHz (FAIL), no hold violation, crossings and keep-out pass; `make release`
stopped with "release: seed 1 misses".

The r8 paths are gone: no seed fails on the flash window or a bridge enable. What is left:

```
ref_clk   seed 2: mgmt_command.v:279 <- mgmt_command.v:273   1 endpoint  -0.056
          seed 3: mgmt_regs.v:98     <- regbus.v:157         3 endpoints -0.094
          seed 4: mgmt_regs.v:98     <- regbus.v:157         3 endpoints -0.220
mgmt_rx_clk seed 3: mgmt_rx.v:115 <- mgmt_rx.v:115 -0.870, mgmt_rx.v:125 <- held_to_rx -0.599
```

Every remaining path is in the management port, which sat squeezed beside the right-edge keep-out
(runs/top/floorplan.md). The keep-out moved to the left edge for r11.

A first r11 and a second release run died in synthesis when the machine's disk filled with old
build folders; they were started again after the folders were removed.

## r11: the keep-out on the left edge

Tree of commit fb6167e: the release RTL with the histogram keep-out moved to X 2 to 23, Y 51 to 92
(runs/top/floorplan.md). Four seeds side by side at a load of 9 to 12, beside the netlist run and
CI. Every seed passes all four checks:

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

Every crossing is inside its bound (23 of 23 on every seed), all twelve clocks are on globals, and
no cell of the base image is in the keep-out on any seed (78,892 placed cells). The management port
and the time base, which r10 had squeezed beside the right-edge area, now pass `ref_clk` at 127 MHz
with 1.4 to 3.5% and `mgmt_rx_clk` with 12 to 56%. `link_sclk`, whose fabric logic left the new area,
keeps 11 to 15% over its jitter-charged 152.44 MHz.

| clock | r10 worst of three seeds | r11 worst of four seeds |
| --- | --- | --- |
| `ref_clk` (127 MHz) | 123.55, FAIL | 128.82 |
| `mgmt_rx_clk` (125 MHz) | 112.74, FAIL | 140.21 |
| `cell_clk` (91.44 MHz) | 100.47 | 101.39 |
| `link_sclk` (152.44 MHz) | 167.84 | 169.81 |

The release run (`make release` on a clean clone of commit 7439d33, the same RTL and floorplan)
placed and routed seed 1 to the same figures as r11's seed 1: `ref_clk` 129.62, `cell_clk` 102.34,
`link_sclk` 174.89, `mgmt_rx_clk` 194.89 MHz (runs/release/1.0.md).
