# CI checks seen failing

Every check that CI runs was run once on a bad input and failed. The unit areas keep their own
records; this page covers the checks added at the top of the tree.

| check | bad input | what it printed | exit |
| --- | --- | --- | --- |
| `make lpf-check` (flow/check_lpf.py) | copy of the pin file with the first `IO_TYPE=LVDS` turned into `LVCMOS25` | `lpf-check: link_data[0]: LVCMOS25 in bank 6, wanted LVDS in banks [6, 7]`, `102 passed, 1 failed` | 1 |
| `make lpf-check` | the same copy with the `FREQUENCY PORT "ref_clk"` line removed as well | `lpf-check: ref_clk: FREQUENCY None MHz, wanted 125.0`, `101 passed, 2 failed` | 1 |
| `flow/crossings.py` | the first full place and route, which had a stand-in for the register bus and so no bridge | `crossings: no register bridge crossing ref -> cell in the report` (and the three other bridge directions), `4 passed, 4 failed` | 1 |
| `make mutation-run` (tests/mutation/run.py) | a table with one row whose line is not in the file | `mutation: only 1 active faults, at least 3 are required`, `fault 1: line no longer present in rtl/common/sync_bits.v; the row must leave the table`, `0 passed, 2 failed` | 1 |
| `tests/ci.py` | (each step's own exit code is its verdict; a step that cannot run exits non-zero and is counted as failed) | | |

## Planted faults

The table in tests/mutation/table.tsv was committed before its first run. The first four rows were
drawn with `make mutation-draw N=4 SEED=1`, one of them in the pin file as the draw requires.

| row | file | operator | caught by |
| --- | --- | --- | --- |
| 1 | constraints/massicot.lpf | lpf-drop-line (the IOBUF line of `cap_rxd[18]`) | `make lpf-check` |
| 2 | rtl/cell/cell_regs.v | sized-const-flip (`20'd0` in the `FREE_LOW` read) | `make cell-test` |
| 3 | rtl/common/reset_sync.v | const-plus-one (the width of the synchronizer stages) | `make capture-test` |
| 4 | rtl/common/sync_bits.v | const-plus-one (the width of the output) | `make capture-test` |

`python3 tests/mutation/run.py` printed `4 passed, 0 failed` in 4 min 14 s.

For release 1.0, `make mutation-draw N=3 SEED=7` added rows 8 to 10 in a scratch clone of commit
7439d33, and `make mutation-run` there caught every active row (`9 passed, 0 failed`, about 12 min
beside place and route) before the same rows were committed:

| row | file | operator | caught by |
| --- | --- | --- | --- |
| 8 | rtl/common/sync_bits.v | const-plus-one (the width of the input) | `make lint capture-test` |
| 9 | rtl/time/time_base.v | const-plus-one (the width of `pps_error`) | `make lint capture-test` |
| 10 | rtl/mgmt/mgmt_rx.v | const-plus-one (the width of `write_word`) | `make lint mgmt-test mgmtcmd-test` |

## Clean-clone runs of .ci/run

Both runs cloned the repository into /tmp and ran `env -i PATH=... HOME=<empty folder> CI=true bash
.ci/run`, on a machine shared with place-and-route jobs.

| commit | steps | time of the steps | closing line |
| --- | --- | --- | --- |
| 0c39eda | 11 | 1,544 s (unit tests built one at a time) | `11 passed, 0 failed` |
| bea028b | 11 | 765 s (unit tests with `make -j6`) | `11 passed, 0 failed` |

The slowest steps of the second run were the planted faults (202 s), synthesis with packing (198 s)
and the short top-level case (140 s, of which about 90 s is the Verilator build).

## Clean-clone run with every unit built

`git clone` of commit e90bacc into /tmp, then `env -i PATH=... HOME=<empty folder> CI=true bash
.ci/run`, on a machine running three place-and-route jobs beside it (load 3 to 8). The closing line
was `15 passed, 0 failed`, in 21 min 17 s including the apt installs and 1,273 s of steps.

| step | time |
| --- | --- |
| lint | 39 s |
| reference model unit tests | 27 s |
| capture unit tests | 92 s |
| cell buffer unit tests | 22 s |
| cell core unit tests | 66 s |
| link unit tests | 16 s |
| primitive model and crossing buffer tests | 31 s |
| management network unit tests | 104 s |
| management command unit tests | 45 s |
| flash controller unit tests | 68 s |
| flash and boot model tests | 53 s |
| pin file check | 0 s |
| top-level testbench, short case | 157 s |
| synthesis and pack | 284 s |
| planted faults (rows 1 to 7) | 269 s |

The planted-fault runner missed row 5 (the time base's `time_now` one bit wider) while it ran only
the capture tests for rtl/time; it now runs lint first for every RTL fault, and lint catches it.

## Clean-clone run after the timing changes

`git clone` of commit 794f866 into /tmp, then `env -i PATH=... HOME=<empty folder> CI=true bash
.ci/run`, beside four place-and-route jobs and three testbench builds (load 5 to 12). The closing
line was `15 passed, 0 failed`, in 23 min 30 s including the apt installs and 1,404 s of steps
(synthesis and pack 317 s, planted faults 266 s, short case 192 s). Row 2 of the planted-fault
table is retired, because its line left `cell_regs.v` with the staged read select, so rows 1 and 3
to 7 ran, and all six were caught (`6 passed, 0 failed`).

## Clean-clone runs with the final link plan

The same procedure on commit fe79554 (16 steps, with the four-state run of the top level) and on
commit 2bbcb98 (the link start-up test added to the primitive-model step), one after the other
with their apt installs apart, beside a netlist simulation (load 4 to 10):

| commit | closing line | wall time with installs | time of the steps |
| --- | --- | --- | --- |
| fe79554 | `16 passed, 0 failed` | 24 min 20 s | |
| 2bbcb98 | `16 passed, 0 failed` | 24 min 58 s | 1,494 s (synthesis and pack 299 s, planted faults 233 s, short case 193 s, four-state run 50 s) |

The planted-fault step ran rows 1 and 3 to 7 and caught all six.

## Steps side by side

`tests/ci.py` now runs the steps in lanes side by side, each step's output in build/ci/ and printed
when it ends (in full when it fails), and `tests/mutation/run.py` plants `MUTATION_JOBS` faults at a
time, each in a copy of its own. Steps that share a build folder or the reference model's objects
stay in one lane. The closing line still counts every step.

| run | commit | steps | closing line | time of the steps | machine load |
| --- | --- | --- | --- | --- | --- |
| first with four lanes | 03c5014 | 21 | `20 passed, 1 failed` | 1,485 s | 11 to 17, beside four place-and-route seeds |
| five lanes | 13e5982 | 21 | `19 passed, 2 failed` | 989 s | 8 to 17, beside place and route and `tb-all` |

The first run's miss was the short case, whose harness read `COUNTER_CONTROL` [8] only four times
after a snapshot, which the histogram sweep now outlasts; the bench polls up to 40 times since. In
the first run one lane held all the unit tests and took 1,485 s, so they were split over two lanes.
The second run's misses were the identity test and row 14 of the planted-fault table:

- `top-identity-test` compared `COMMIT` with HEAD, which a merge or a commit of documents can
  follow. It now compares with the last commit of the build inputs, and passed 22 of 22.
- Row 14 (`rx_delay_ctrl.v`, the reset loop of `port_word` starting at port 1) was not caught by
  lint and the short case. It is equivalent: `port_word[0]` loses only its reset value, which the
  first cycle after the reset replaces, and `lb_rdata` has a reset of its own. The row stays listed
  as equivalent, and row 15 was drawn in its place.

Neither time was measured on an idle machine.

## Planted faults of the upgrade

`make mutation-draw N=2 SEED=11 UNDER=rtl/hist` and `make mutation-draw N=2 SEED=11` added rows 11
to 14, and `make mutation-draw N=1 SEED=12` row 15, each committed before its first run.
`make mutation-run MUTATION_JOBS=3` on the committed table printed `13 passed, 0 failed`:

| row | file | operator | caught by |
| --- | --- | --- | --- |
| 11 | rtl/hist/hist_sequencer.v | const-plus-one (the width of `reads_left`) | `make lint hist-test` |
| 12 | rtl/hist/hist_count.v | const-plus-one (the width of the adder's operand) | `make lint hist-test` |
| 13 | rtl/cellbuf/round_robin8.v | const-plus-one (the width of `lowest_preferred`) | `make lint cellbuf-test` |
| 14 | rtl/top/rx_delay_ctrl.v | const-plus-one (the reset loop of `port_word` from port 1) | equivalent, not run |
| 15 | rtl/hist/hist_sequencer.v | eq-to-ne (the marker taken at the wrong tail) | `make lint hist-test` |

## Crossing check with the histogram bridge

`flow/crossings.py` lists each register bridge on its own row and requires both directions of the
cell, histogram and link bridges. Run on release 1.0's r11 seed 1 report, which has no histogram
bridge, it printed `crossings: no register bridge, hist crossing ref -> cell in the report` and the
same for `cell -> ref`, `18 passed, 4 failed` (the other two failures are that run's missing SDF).

The same procedure on 3e5be45, with both fixes, beside the full-length runs, the top-level harness
plants and a four-state plant run (load 6 to 20): `21 passed, 0 failed`, 945 s of steps. The
slowest lanes were the unit tests (capture, cell core, link, models, flash models and pins) and
synthesis with the flow checks. The four-state run grew by about 10 s since, with its histogram
freeze and reads.

On 4a6cae1, with the four-state run's histogram freeze and reads, beside the full-length runs and
the top-level harness plants (load 13 to 23): `21 passed, 0 failed`, 856 s of steps.

## Release 1.1 and the identity test

CI on the stop after the release 1.1 commit printed `21 passed, 1 failed` in 369 s: the identity
step failed `an uncommitted change in RELEASE sets the dirty bit`, because the test wrote `1.1` into
`RELEASE`, which the release had already set, so the tree stayed clean and the commit that followed
had nothing to commit. This was the check failing on a bad input of its own. The test now reads the
tree's release and writes the next minor release (1.2 here), and checks that this value reaches the
`RELEASE` parameter: 22 of 22 on the working tree, and `make top-identity-plant` caught its five
plants as before.

`.ci/run` on a clean clone of 19f54bc (that fix) with `HOME` set to an empty folder and no other
environment than `PATH`, beside release 1.0's synthesis and then the place and route of its seed 1
(one nextpnr), and no other work: `22 passed, 0 failed`, 407 s of steps, 410 s in all with the apt
step, the load average at 6.2 over its last five minutes. This is the nearest to an idle machine
that was measured; a machine with no other work was not used.

`.ci/run` on a clean clone of 8e90ac0 with an empty HOME, with the testbench edge check and the
held-flag copy proof among its steps, beside the place and route of r18's seed 1 and the netlist
build: `23 passed, 0 failed`, 472 s of steps. The clone before it, of e39d26a, failed the new edge
check on one line of the PPS unit testbench written beside the search (`tb_pps_second.sv:160:
blocking assignment to pps_in in a process resumed by posedge ref_clk`), `22 passed, 1 failed`;
the line now drives 1 ns after the edge.

`.ci/run` on a clean clone of 57b579e with an empty HOME and no other work on the machine: `23
passed, 0 failed`, 412 s of steps and 414 s in all. This is CI's time on an idle machine.

`.ci/run` on a clean clone of c048b31 (the head after r21, 8cdb54a's RTL) with an empty HOME, beside
line coverage and `make tb-plants`: `23 passed, 0 failed`, 552 s of steps and 9 min 16 s in all.
The capture unit tests now include `fifo_staged`.

`.ci/run` on a clean clone of 780e422 (the same RTL, records only since) with an empty HOME and no
other run on the machine: `23 passed, 0 failed`, 443 s of steps and 7 min 26 s in all.

`.ci/run` on a clean clone of 0809b0b (ab7aca2's RTL, the late staging ring) with an empty HOME, on
a freshly started machine, beside a cell core place and route of three seeds and two formal runs:
`23 passed, 0 failed`, 871 s of steps and 14 min 36 s in all with the apt step, the load average at
13.5 over its last five minutes.

## Place-and-route time limit

A hung nextpnr used to hold `make pnr` and `make release` for ever. The seed rule now runs nextpnr
under `timeout $(NEXTPNR_TIMEOUT)` (4 h, about four times the slowest seed so far), and a stopped
seed writes `nextpnr exit 124`, so it fails like any other nextpnr error. `make pnr-timeout-plant`
routes seed 99 of the real floorplanned netlist with a 30 s limit and passes only if the result reads
`nextpnr exit 124` and the seed's pass rule fails. On the tree of 4d5df14 it printed
`nextpnr exit 124` and passed in 32 s (the netlist already built). Run with the limit disabled
(`PNR_PLANT_TIMEOUT=0`, the rule as it was before) under an outer 120 s stop, the plant reached no
result and failed with exit 124 from the outer stop, and its nextpnr went on running until it was
killed by hand. The plant is in CI beside the histogram area probe.

`.ci/run` on a clean clone of f1615df (855ffad's RTL, with the three proof steps: the late staging
ring, the FIFO count and the cell core change, each with its plants) with an empty HOME, beside
line coverage and `make tb-plants`: `25 passed, 0 failed`, 987 s of steps and 16 min 32 s in all,
at a load of 15 to 19.
