# One stamp offset, lost clocks judged at the far end, netlist run with a lost clock

The runs below used the tree of commit 6fe746c, whose harness equals that of ed3508d and whose rtl/
is unchanged from c479b56. Each case ran with `make tb-top CASE=<name>` on a binary built from that
tree, one case at a time, beside the netlist build. The machine also ran other jobs.

## Stamp offset

Until now each run took its stamp offset from the middle of its first 64 stamp errors and judged
every stamp within +/-16 ns of that. A build whose stamps all moved by some tens of nanoseconds would
have passed, and a user had no figure to subtract. The offset is now a constant of the design, 20 ns
after the time base at the SFD's first edge at the pins, derived in the *Specification* (Stamp
offset) from the IDDRX1F, the input stage and the copy rule, with d, the routed delay of
`time_toggle`, at zero as in our models. Every case is judged against it (`stamp_offset` in a case
file can shift it), and the harness still prints the measured middle and spread, for the run and
for each port.

| case | records | middle of the first 64 | middle of all, spread | port middles | around 20 ns |
| --- | --- | --- | --- | --- | --- |
| short | 5,987 | 20.05 ns | 20.00 ns, 8.03 ns | 19.97 to 20.02 ns | -4.02 to +4.02 ns |
| ppm_drift | 2,449 | 20.01 ns | 20.00 ns, 8.01 ns | 19.97 to 20.03 ns | -4.01 to +4.01 ns |
| pps_lock_fast | 853 | 20.02 ns | 20.23 ns, 8.43 ns | 19.98 to 20.29 ns | -3.98 to +4.45 ns |
| cell_reset | 115 | 19.82 ns | 19.93 ns, 7.87 ns | 19.59 to 20.16 ns | -4.01 to +3.86 ns |
| lost_clock_queued | 238 | 20.75 ns | 20.75 ns, 2.50 ns | 20.75 (port 3), 22.00 ns | -0.50 to +2.00 ns |
| lost_clock_last_cell, lost_clock_all_ports, link_reset | 34, 19, 130 | 22.00 ns | 22.00 ns, 0 | 22.00 ns | +2.00 ns |

The cases whose ports run at the rate of `ref_clk` and start in phase with it see one value, 22.00 ns,
because their receive edges fall 2 ns after a `ref_clk` edge. Every port of short and ppm_drift, side
ports (0, 1, 4, 6, 7) and top ports alike, has its middle within 0.03 ns of 20 ns. The DELAYG model
delays only the data, so the different taps cannot show here. On the device the side ports' later
clock insertion would move their stamps up to 0.62 ns later, by the assumed figures of the budgets.

A copy of ppm_drift with `stamp_offset 37ns` fails (`make tb-plants`):

    FAIL  stamps within 16 ns of the design's offset (offset 37.00 ns; 2449 stamps -21.01 to +0.00 ns around it, 1538 outside; 0 near a time step)

## Lost clock at the far end

The lost-clock checks looked at the merge's `port_off` and at `CELL_STATUS` and `FREE_COUNT` polled
through the stand-in master, neither of which the far end or the netlist has. Every stop is now also
judged from the link and the management port. The first record that only the stopped ports held
back, a complete frame that started after their cut frames and that no running port held, must
reach the far end with its last word within 5 us of the stop plus 0.3 us + 11.1 ns x ceil(n/2) +
6.67 ns x (n - 1) for its n words, plus the link time of records ahead of it (*Specification*, Lost
clock at the far end). A `FREE_COUNT` read over UDP 12 us after the stop must lie between 2,048 less
the cells lost to link-table errors and that figure less the cells other frames may hold.

Four cases lacked such a record. In lost_clock_queued every record after port 3's stop waits for
port 0's jumbo until 102 us, in lost_clock_all_ports no other port had a frame, in short ports 4
and 0 stopped inside frames of 182 and 214 bytes and port 7 between frames, and in mgmt_port_down
port 3 stopped in the gap after a 1,226-byte frame, so nothing complete waited for them alone.
lost_clock_queued now stops port 5 at 210 us inside a 1,518-byte frame, port 7 of
lost_clock_all_ports sends a 64-byte frame before its own long frame (cut at the same 101.984 us,
1,126 cells in all), each stopped port of short is cut inside a 4,000-byte frame, and port 3 of
mgmt_port_down inside a 6,000-byte frame. The first `make tb-all` found mgmt_port_down, which
failed `far end judged for a clock stop of the case`, and it passed after the change.

| case, stop | held record | last word after the stop | bound | merge release to last word | `FREE_COUNT` over UDP, allowed |
| --- | --- | --- | --- | --- | --- |
| lost_clock_last_cell, port 3 at 101.984 us | port 1, 10 words | 0.776 us | 5.416 us | 0.340 us | 2,048, exactly 2,048 |
| lost_clock_all_ports, all at 101.984 us | port 7, 10 words | 0.776 us | 5.416 us | 0.340 us | 2,048, exactly 2,048 |
| lost_clock_queued, port 3 at 60.002 us | none, all held by port 0 | not judged | | | 1,822, 1,822 to 2,048 |
| lost_clock_queued, port 5 at 210.008 us | port 3, 11 words | 0.799 us | 5.433 us | 0.357 us | 2,046, 2,045 to 2,048 |
| short, port 4 at 700.003 us | port 3, 13 words | 0.810 us | 5.458 us | 0.383 us | 2,040, 2,031 to 2,048 |
| short, port 0 at 2,200.004 us | port 6, 34 words | 1.136 us | 5.709 us | 0.630 us | 2,007, 2,006 to 2,048 |
| short, port 7 at 3,500.001 us | port 0, 33 words | 1.152 us | 5.702 us | 0.623 us | 2,022, 1,996 to 2,043 |
| mgmt_port_down, port 3 at 100.008 us | port 5, 56 words | 1.399 us | 5.978 us | 0.897 us | 1,985, 1,982 to 2,048 |

No record was ahead of a held one on the link. The measured release-to-last-word times put the fixed
part of the transfer at about 0.22 us against the 0.3 us taken, and the release itself at 0.43 to
0.53 us after the stop. The probe checks (detected, merge released, cells back) still run in the RTL
cases and all passed.

Plants, each seen failing:

| plant | case | first failure |
| --- | --- | --- |
| `--plant release`, the held record taken 5 us late | lost_clock_last_cell | `FAIL lost clock: first record held back by the stopped ports reaches the far end in time (.. last word +5.776 us; bound 5.416 us ..)` |
| `--plant lost_free`, the UDP read plus one | lost_clock_last_cell | `FAIL FREE_COUNT over UDP after a lost clock is 2,048 less the cells still held (.. 2049, model 2048 less 0 to 0 cells still held)` |
| `make tb-release-plant`, an RTL copy whose merge takes `port_off` from `xf_in_reset` alone | lost_clock_last_cell, with and without `--netlist` | `FAIL lost clock: first record .. last word +7.883 us; bound 5.416 us ..` |
| `--plant after --netlist`, release taken 40 us early | cell_reset | `FAIL cell access over UDP after a cell reset refused while initializing (40.960 us after the release, error)` |
| `--plant after --netlist`, release taken 40 us late | link_reset | `FAIL link access over UDP after a link reset refused or past the restart (-39.040 us after the release, answered, LINK_STATUS 0)` |

`make tb-plants` ended `41 passed, 0 failed` (603 s), the 34 earlier plants and bad cases included.

## Netlist run

The netlist shell forced nothing useful for a domain reset, because the synchronizer input is an
alias in the flattened netlist, and its hold registers would have stayed high after a release. It now
forces `u_clock_gen.cell_reset_request` and `u_clock_gen.link_reset_request`, the nets that reach the
synchronizers' LSR pins, from hold nets. With `--netlist` the harness binds no merge probe and makes
no stand-in access: lost clocks are judged at the far end and over UDP, and the read after a cell or
link reset goes over UDP and is judged by its bus cycle (refused within 22 us of a cell release,
initialized after 30 us, past the restart from 427 ns after a link release, no longer restarting
after 2 us). tb/netlist/netlist_case.py now drops only the reference and management resets, so
build/netlist/short.case keeps its three clock stops, two link resets and two cell resets.

The netlist-mode harness ran short on the RTL first, 6,343 passed and 0 failed.

`make tb-netlist NETLIST_JOBS=3` then synthesized the RTL of c479b56 (29,407 LUT4, 32,301
TRELLIS_FF, 7,115 CCU2C, 115 DP16KD, 233 TRELLIS_DPR16X4), built the netlist model in 30 min 41 s
and ran the case in 925 s, 2,770 s for the whole target. No event was left out. The three stops
were judged at the far end with the same figures as the RTL run of short in the table above, the
reads after both cell resets and both link resets passed their checks (a passing check prints no
line, so their bus cycles were not kept), and the far end saw three link restarts, power-up
included.

    lost clock far end (ports 4 stopped at 700.003 us; port 3 frame from 691.160 us, 13 words, last word +0.810 us; bound 5.458 us: 5 us, transfer 0.458 us, 0 words ahead)
    lost clock far end (ports 0 stopped at 2200.004 us; port 6 frame from 2182.965 us, 34 words, last word +1.136 us; bound 5.709 us: 5 us, transfer 0.709 us, 0 words ahead)
    lost clock far end (ports 7 stopped at 3500.001 us; port 0 frame from 3481.416 us, 33 words, last word +1.152 us; bound 5.702 us: 5 us, transfer 0.702 us, 0 words ahead)
    records 5987 judged good, 0 bad; link words 610824; restarts seen 3; longest back-to-back run 154
    refmodel: 5987 records, 6336 frames (5987 recorded, 294 predicted drops, 55 missing), max latency 23333 ns, 0 mismatches: PASS
    6343 passed, 0 failed
    log: build/netlist/short.log, exit 0, 925 s

The release plant was then synthesized into a netlist of its own (29,384 LUT4) through the netlist
plant rule, with the merge's `port_off` taken from `xf_in_reset` alone, and run on the same case. It
failed the three far-end checks and nothing else, each last word about 7.5 us late:

    make tb-netlist-plant NETLIST_JOBS=3 NETLIST_PLANT_FILE=rtl/cell/cell_core.v \
      'NETLIST_PLANT_EDIT=s/\.port_off(port_down | xf_in_reset)/.port_off(xf_in_reset)/'

    FAIL  lost clock: first record held back by the stopped ports reaches the far end in time (ports 4 stopped at 700.003 us; .. last word +7.917 us; bound 5.458 us ..)
    FAIL  .. (ports 0 stopped at 2200.004 us; .. last word +8.249 us; bound 5.709 us ..)
    FAIL  .. (ports 7 stopped at 3500.001 us; .. last word +8.265 us; bound 5.702 us ..)
    6340 passed, 3 failed
    log: build/netlist/plant/short.log, exit 1, 474 s

The committed netlist plant (a lane swap in the link) was not run again.

## Commands

    make tb-top CASE=lost_clock_last_cell       # and lost_clock_queued, lost_clock_all_ports,
                                                # cell_reset, link_reset, ppm_drift, pps_lock_fast, short
    make tb-plants
    make tb-release-plant
    make tb-netlist NETLIST_JOBS=3
    make tb-netlist-plant NETLIST_JOBS=3 NETLIST_PLANT_FILE=.. NETLIST_PLANT_EDIT=..   # as above

| case | before: all-cases record on e4939d7, and the three lost-clock cases again on c479b56 | after, on 6fe746c |
| --- | --- | --- |
| lost_clock_last_cell | 260 passed | 265 passed, 0 failed |
| lost_clock_queued | 458 passed | 471 passed, 0 failed |
| lost_clock_all_ports | 265 passed | 271 passed, 0 failed |
| cell_reset | 370 passed | 370 passed, 0 failed |
| link_reset | 349 passed | 349 passed, 0 failed |
| ppm_drift | 2,675 passed | 2,675 passed, 0 failed |
| pps_lock_fast | 1,230 passed | 1,230 passed, 0 failed |
| short | 6,336 passed | 6,343 passed, 0 failed |
| mgmt_port_down | 355 passed | 359 passed, 1 failed; 357 passed, 0 failed with the cut frame |

`make tb-all` on 216163b ran all 34 cases three at a time in 971 s. 33 passed with 0 failed, and
mgmt_port_down failed as above. After the change `make tb-all` on c08fa3a passed all 34 cases with
0 failed in 830 s, with the same counts as the table for the cases in it.

## Not checked, weaknesses

- The routed delay d of `time_toggle` has not been measured, so the constant is confirmed only for
  d = 0 of our models. On the device the stamps sit d lower, and the bound around 20 ns holds only
  for d under 10.81 ns. Nothing yet reads d from a routed design.
- The side ports' 0.62 ns later stamps on the device rest on the assumed clock wire rate of the
  budgets and cannot be seen in simulation.
- Port 3's stop in lost_clock_queued is not judged at the far end, because the jumbo holds every
  later record. That case's far-end check rests on its second stop.
- Under traffic the UDP free count is checked within a range of up to 47 cells, so a loss of fewer
  cells than the range would pass. With no other traffic (lost_clock_last_cell, lost_clock_all_ports)
  it is exact.
- The fixed part of the transfer, 0.3 us, sits about 80 ns above the measured 0.22 us. It is a bound
  from cycle counts, and a change to the merge, reassembly or link pipeline must revisit it.
- The netlist-mode cell check accepts either answer between 22 and 30 us after the release.
- The README still says that the offset is measured per run and that the netlist run leaves out its
  lost clock and resets.
- `make tb-coverage` and the committed lane-swap netlist plant were not run again.
