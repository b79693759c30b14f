# All top-level cases on the release tree

`make TB_JOBS=4 tb-all` ran the 38 cases of tests/cases/ on the tree of commit f5bfefa, whose rtl/
equals the release tree's (the 64-bit counters, the run-time receive delays, the identity registers,
the PPS lock rule and the timing fixes; the flash window's second read port and the registered
bridge request included). It took about 25 min at a machine load of 8 to 19 with place and route
beside it. All 38 passed:

    cell_reset: 286 passed, 0 failed, exit 0
    counters_carry: 4096 passed, 0 failed, exit 0
    counters_snapshot: 24198 passed, 0 failed, exit 0
    credit_stall: 1008 passed, 0 failed, exit 0
    equal_stamps: 278 passed, 0 failed, exit 0
    errors_full_load: 1328 passed, 0 failed, exit 0
    flash_corrupt: 657 passed, 0 failed, exit 0
    flash_cut: 471 passed, 0 failed, exit 0
    flash_shipping: 290 passed, 0 failed, exit 0
    flash_under_load: 1125 passed, 0 failed, exit 0
    flash_update: 579 passed, 0 failed, exit 0
    flush: 270 passed, 0 failed, exit 0
    host_relay: 199 passed, 0 failed, exit 0
    jumbo_eight: 169 passed, 0 failed, exit 0
    jumbo_then_short: 1805 passed, 0 failed, exit 0
    line_rate_64: 59314 passed, 0 failed, exit 0
    line_rate_65: 58618 passed, 0 failed, exit 0
    line_rate_mix: 8020 passed, 0 failed, exit 0
    link_reset: 265 passed, 0 failed, exit 0
    lost_clock_all_ports: 187 passed, 0 failed, exit 0
    lost_clock_last_cell: 181 passed, 0 failed, exit 0
    lost_clock_queued: 387 passed, 0 failed, exit 0
    lt_errors: 160 passed, 0 failed, exit 0
    mgmt_burst_load: 499 passed, 0 failed, exit 0
    mgmt_commands: 373 passed, 0 failed, exit 0
    mgmt_port_down: 273 passed, 0 failed, exit 0
    mgmt_reset: 514 passed, 0 failed, exit 0
    port_reset: 453 passed, 0 failed, exit 0
    ppm_drift: 2591 passed, 0 failed, exit 0
    pps_lock_fast: 1715 passed, 0 failed, exit 0
    pps_lock_slow: 1727 passed, 0 failed, exit 0
    pps_missing: 3142 passed, 0 failed, exit 0
    pps_ref_reset: 3104 passed, 0 failed, exit 0
    pps_step_slew: 1494 passed, 0 failed, exit 0
    ref_reset: 283 passed, 0 failed, exit 0
    rx_delay_sweep: 691 passed, 0 failed, exit 0
    short: 6259 passed, 0 failed, exit 0
    skip_long: 367 passed, 0 failed, exit 0

The new cases are `counters_snapshot`, `counters_carry`, `rx_delay_sweep` and `host_relay` (here
without a host, a short run with light traffic). Every stamp is judged against the design's 20 ns
offset, every lost clock at the far end as well, and every port counter through a snapshot.

## Line coverage on the release tree

`make BUILD=build/cov3 TB_JOBS=4 tb-coverage` with 30 cases (the 26 of the earlier run, plus
`counters_snapshot`, `counters_carry`, `rx_delay_sweep` and `port_reset`) on the same tree:

    rtl line coverage 3146 of 3308, 95.1%

Every case of the coverage build passed.

## Earlier: all top-level cases on the integrated base image

`make TB_JOBS=3 tb-all` ran every case in tests/cases/, three at a time, on the tree of commit
e4939d7: the management port as the register-bus master, the flash controller with the project's
flash and boot models, the PPS discipline, the crossing buffers, the pipelined cell core and link,
DROP_FLUSH, the three-stage cell register read, the reset copies of the cell core and the register
bus stages. The PPS cases run with the PPS period shortened to 1 s / 1,024 through
`TB_PPS_PERIOD_SHIFT`. The run took 13 min 28 s at a machine load of 5 to 12 on 15 cores.

All 34 cases passed:

```
cell_reset: 370 passed, 0 failed, exit 0
credit_stall: 1092 passed, 0 failed, exit 0
equal_stamps: 362 passed, 0 failed, exit 0
errors_full_load: 1412 passed, 0 failed, exit 0
flash_corrupt: 741 passed, 0 failed, exit 0
flash_cut: 555 passed, 0 failed, exit 0
flash_shipping: 374 passed, 0 failed, exit 0
flash_under_load: 1209 passed, 0 failed, exit 0
flash_update: 663 passed, 0 failed, exit 0
flush: 354 passed, 0 failed, exit 0
jumbo_eight: 253 passed, 0 failed, exit 0
jumbo_then_short: 1889 passed, 0 failed, exit 0
line_rate_64: 59398 passed, 0 failed, exit 0
line_rate_65: 58702 passed, 0 failed, exit 0
line_rate_mix: 8104 passed, 0 failed, exit 0
link_reset: 349 passed, 0 failed, exit 0
lost_clock_all_ports: 265 passed, 0 failed, exit 0
lost_clock_last_cell: 260 passed, 0 failed, exit 0
lost_clock_queued: 458 passed, 0 failed, exit 0
lt_errors: 244 passed, 0 failed, exit 0
mgmt_burst_load: 583 passed, 0 failed, exit 0
mgmt_commands: 457 passed, 0 failed, exit 0
mgmt_port_down: 355 passed, 0 failed, exit 0
mgmt_reset: 598 passed, 0 failed, exit 0
port_reset: 537 passed, 0 failed, exit 0
ppm_drift: 2675 passed, 0 failed, exit 0
pps_lock_fast: 1230 passed, 0 failed, exit 0
pps_lock_slow: 1243 passed, 0 failed, exit 0
pps_missing: 1806 passed, 0 failed, exit 0
pps_ref_reset: 1548 passed, 0 failed, exit 0
pps_step_slew: 1578 passed, 0 failed, exit 0
ref_reset: 367 passed, 0 failed, exit 0
short: 6336 passed, 0 failed, exit 0
skip_long: 451 passed, 0 failed, exit 0
```

The stamp of every record was judged against +/-16 ns of its run's offset, every drop counter
exactly where the specification allows it (the exceptions are listed in checks.md), and every
management reply byte for byte. The same 34 cases had passed on the tree of commit c22d36d before
the timing changes.

## Line coverage

`make BUILD=build/cov2 TB_JOBS=2 tb-coverage` with 26 cases (the four management cases, the five
flash cases, cell_reset, link_reset, ref_reset, the three lost-clock cases, pps_step_slew,
pps_missing, pps_ref_reset, flush, skip_long, credit_stall, lt_errors, errors_full_load,
jumbo_eight, equal_stamps and short) on the tree of commit e4939d7:

    rtl line coverage 2941 of 3096, 95.0%

Every case of the coverage build passed as well. On the tree of commit c22d36d, 25 of these cases
gave 2,889 of 3,044 lines (94.9%).
