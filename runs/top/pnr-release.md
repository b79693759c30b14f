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
