# Smoke test of the top-level testbench on the synthesized netlist

## Histograms on the netlist

The netlist run now freezes the histograms and judges them bin for bin, as the RTL runs do. The
model needs the words that the ingress writers take and the `COUNTER_CONTROL` writes with their cell
cycles, which the RTL harness reads from the inputs of `cell_core` (writer probe) and of
`cell_regs` (counter shadow). Synthesis absorbed those nets, so the netlist run had turned both
probes off, judged its final counter copy against the model only and printed `NOT RUN  histograms
bin for bin`.

We keep the probed nets instead. flow/netlist_keep.ys marks `keep` on the writer inputs of
`cell_core` (`clk`, `rst`, `xf_valid`, `xf_pop`, `xf_data`, `xf_in_reset`, `port_down`, `flush`)
and on the event inputs, local bus and `control_busy` of `cell_regs`, with a count asserted for
each group. The shell presents them under `u_cell_core` and `u_cell_core.regs`, and `--netlist`
now binds both probes and reads `HIST_LAYOUT` as the RTL run does. The final snapshot
(`COUNTER_CONTROL` [0]) then freezes the histograms, and the harness reads all 16 in 64 `HIST_READ`
commands of 64 bins over UDP, then `HIST_FLAGS`, `HIST_STATUS` and `HIST_MISSED`. Each bin is
compared with the model, and the counter copy with the shadow at its write cycle. The keep
attributes cost 16 LUT4 (31,707 without them, 31,723 with them), and every other cell count is
unchanged.

### Run

Tree: commit 2abe1d8, whose rtl/ equals that of 03c5014 (run r13). The machine load was 11 to 15.

```
make tb-netlist NETLIST_JOBS=3            # synthesis 3 min, Verilator build 10 min 48 s, run 438 s
make tb-netlist-hist-plant                # same binary, --plant hist_bin, 411 s
make tb-netlist-plant NETLIST_JOBS=3      # lane-swap copy: synthesis, build and run, 993 s of make
```

```
  5976.928 us  histograms (final, bins 0 to 255: 16 of 16 histograms equal, 0 differ, 0 undecided, 3401 events, HIST_FLAGS 00000000)
  5976.928 us  counter (final written in cell cycle 363467, 0 counters stepped in that cycle and 0 in the next; 0 of 96 differ)
  5976.928 us  counter shadow: 537876 cell cycles, 3 cell resets, 0 control writes ignored
  5977.000 us  histograms (1 freezes compared, 1 of them in full, 16 histograms equal, 0 undecided, 0 snapshots not read, 0 freezes not written)
refmodel: 5987 records, 6336 frames (5987 recorded, 294 predicted drops, 55 missing), max latency 23333 ns, 0 mismatches: PASS
6473 passed, 0 failed
```

| | release run (7439d33, release 1.0 RTL) | this run (2abe1d8, r13 RTL) |
| --- | --- | --- |
| histograms | not in the image | 16 of 16 equal, 4,096 bins, 3,401 events |
| final counter copy | against the model only | against the shadow (0 of 96 differ) and the model |
| checks | 6,253 passed, 0 failed | 6,473 passed, 0 failed |
| end of the final reads | 4,102.750 us | 5,977.000 us (the histogram read takes about 1.9 ms) |
| run time | 680 s | 438 s |

The two columns differ in RTL as well as in harness, because this record has no earlier netlist
run of the r13 RTL. On the same tree the RTL run of `short` (the coverage build, runs/tb/coverage.md)
passed 6,476 checks. The two sets differ where the netlist replaces the stand-in accesses with reads
over UDP.

### Plants

- `make tb-netlist-hist-plant` runs the same binary with bin 0 of histogram 0 read one higher
  before the comparison. It passes only if the histogram check fails and no other check does:

      caught:   5976.928 us  FAIL  histograms bin for bin and HIST_FLAGS against the model (final, bins 0 to 255: 15 of 16 histograms equal, 1 differ, 0 undecided, 3401 events, HIST_FLAGS 00000000; histogram 0 (length, port 0: 1 bins differ: bin 0 read 2 predicted 1))
      6472 passed, 1 failed

- The keep script with `xf_data` misspelt in its count of the writer inputs stops at once:
  `ERROR: Assertion failed: selection contains 7 elements instead of the asserted 8`. This was run
  by hand with Yosys on a copy of flow/netlist_keep.ys.
- `make tb-netlist-plant` (lanes' bit times swapped in a copy of lvds_link.v, 31,567 LUT4) still
  fails at the first records, with 466 passed and 43 failed. Its histograms were read and equal,
  16 of 16, because the plant does not reach them.
- The four `--netlist` plants of `make tb-plants` (`cell_reset:after`, `link_reset:after`,
  `lost_clock_last_cell:release` and `lost_clock_last_cell:lost_free`) were run by hand with the
  RTL coverage binary of the same tree, because `--netlist` now also binds the probes. Each was
  caught with exactly one failure, the one it aims at. The rest of `make tb-plants` was not run, since `--netlist` does
  not change the RTL mode.

### Not checked

- The only freeze of the netlist run is the final one, written after the traffic has ended.
  Reading a freeze in full takes about 2 ms of the management port, and `short` needs that port
  for its lost-clock and reset reads, so no freeze is read while capture runs. The freeze with
  clear, the load, saturation and a write during the sweep run on the RTL only.
- The exact-cycle accesses, the lost-clock poll times and the merge probe stay off on the netlist,
  as below.

## Release run

On the tree of commit 7439d33 (release RTL), `make tb-netlist` ran the case `short` with every
event kept (51 lines, none left out): three lost clocks judged at the far end only, two link
resets and two cell resets with their reads over UDP, and the final counters read through a
snapshot over UDP. The counter shadow of the RTL runs needs `cell_regs` signals that the netlist
does not keep, so on the netlist the final copy is judged against the reference model only.
Synthesis, the Verilator build and the 680 s run took about 45 minutes at a load of 9 to 11.

```
  4102.750 us  lost clock far end (ports 4 stopped at 700.003 us; port 3 frame from 691.160 us, 13 words, last word +0.810 us; bound 5.458 us: 5 us, transfer 0.458 us, 0 words ahead)
  4102.750 us  lost clock free count (ports 4 stopped at 700.003 us; read at 713.352 us: 2040, model 2048 less 0 to 17 cells still held)
6253 passed, 0 failed
```

The first run of this tree failed 53 checks: the harness looked for the shadow's signals, found
none, refused the final snapshot, and the drop accounting then saw every counter at zero. The
harness then left the shadow out in `--netlist` mode (commit 7439d33), until the change above. An earlier run of the
release RTL in another clone was lost when the machine's disk filled.

The sections below are the earlier record.


`make tb-netlist` synthesizes the whole design with flow/synth.ys, writes the flattened netlist as
Verilog to build/netlist/, and runs the top-level harness of tb/top on it with the CI case
`short`. The fabric cells (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4) take Yosys's own ECP5
models, copied at build time into build/netlist/fabric_cells.v by tb/netlist/fabric_models.py,
which leaves out every module that sim/ecp5 models (DP16KD in this Yosys) and adds the generic
`$_TBUF_` of the tri-state pins. Every hard block runs on the models of sim/ecp5.

The netlist is renamed `massicot_netlist` and sits inside a shell (tb/netlist/massicot_top.v)
that takes the name `massicot_top`, so tb/top/tb_top.sv and the C++ harness are used unchanged.
The shell presents the register bus (`rb_*`), `u_cell_core.merge.port_off` and
`u_time_base.time_now` under their RTL paths. Synthesis would absorb the bus and `port_off`
into LUTs, so flow/netlist_keep.ys marks those nets `keep` between the read and `synth_ecp5`.
The logic is the same, and on tree 794f866 the LUT count moved by 0.3 % (29,603 LUT4 with the
attribute, 29,698 without).

## Commands

```
make tb-netlist           # synthesis, Verilator build (-j 4 or fewer), case short
make tb-netlist-plant     # the same on a copy of the RTL with one planted bug; must fail
```

## What was left out

The stand-in register-bus master (`regbus_stub`) exists only without `SYNTHESIS`, so the netlist
has no way to make an access in an exact ref_clk cycle, and every register access of the run
goes as a UDP command through the management pins. The harness sends some accesses through the
stand-in unconditionally, so tb/netlist/netlist_case.py writes build/netlist/short.case without
the events that need it, and prints each line it drops. From `short` these are:

| event | left-out checks | reason |
| --- | --- | --- |
| `stop_clock` 4, 0, 7 and their `start_clock` | lost clock detected within 1 us, merge released and cells back within 5 us, `LOST_CLOCK_EVENTS` and `DROP_LOST_CLOCK` after a stop | the detection and cells-back polls read `CELL_STATUS` and `FREE_COUNT` through the stand-in |
| `link_reset` 100 ns and 1 us | link access in the first cycle after reset refused or showing the restart, recovery of the link after its own reset | the first-cycle read goes through the stand-in |
| `cell_reset` 200 ns and 1 us | cell access in the first cycle after reset answered with an error, the cell domain's recovery after its own reset | the first-cycle read goes through the stand-in |

A reset of one domain alone is applied in the RTL testbench by forcing the input of that
domain's reset synchronizer (`dut.u_clock_gen.*_reset_sync.rst_in`). In the flattened netlist
those names are only aliases of the nets that reach the flip-flops (the cell synchronizer's
LSR pins take `u_clock_gen.cell_reset_request`), so a force on them would change nothing, and
the ref and management inputs are the board reset itself, which also resets the capture ports.
The shell therefore takes the forces on registers of its own and stops the run with `$fatal`
if one is ever held.

Every other check of the case still runs on the netlist: records byte-identical to the model
and in order, the 100 us latency bound, the free count after each burst and at the end, drop
accounting of every port (CRC, runt, abort, oversize and jabber errors), the stamp bound, both
credit stalls and their backlogs, both `PORT_RESET` writes with the counter read after each
release, the three link-table injections (two corrected, one uncorrectable with its cut record),
`CELL_STATUS` alarms, and every management reply and counter.

Verilator simulates two-state, so power-up X is not seen here. TRELLIS_FF starts at its set or
reset value, as GSR leaves it on the device.

## Results

The working tree moved three times during this work (the link went to one clock and frame pair,
then to a frame pair a bank), so each run below names the tree its netlist and harness came
from. Each netlist was synthesized by the rule of mk/netlist.mk, and each binary was checked to
have been built from one tree only.

| tree | LUT4 | TRELLIS_FF | Verilator build | checks | run time |
| --- | --- | --- | --- | --- | --- |
| 794f866 | 29,603 | 32,292 | 42 min at the default -Os, `-j 2` beside a second build | 6,372 passed, 0 failed | 12 min 13 s |
| 8c28dd3 | 29,822 | 32,292 | 19 min 48 s at -O1, `-j 3` | 6,372 passed, 0 failed | 9 min 19 s |

Both netlists also have 7,115 CCU2C, 115 DP16KD and 233 TRELLIS_DPR16X4. Without the `keep`
attribute the 794f866 netlist had 29,698 LUT4, so the kept names cost nothing measurable.

The 8c28dd3 run was made with `make build/netlist/obj/tb_top NETLIST_JOBS=3` and then the binary
by hand on build/netlist/short.case, because the RTL changed again before `make tb-netlist` got
to the run. Its summary:

```
  stamp bound (offset 20.05 ns from the first 64 records, their spread 7.87 ns; 6116 stamps -4.06 to +3.97 ns around it, 0 outside; 0 near a time step)
  records 6116 judged good, 0 bad; link words 610414; restarts seen 1; longest back-to-back run 158
  latency max 23.244 us, 122 records not judged (credit stall or unchecked)
  FREE_COUNT 2047, LT_CORRECTED 2, LT_UNCORRECTABLE 1, RECORDS_SENT 6116, RECORDS_FILLED 0, RESTARTS 1
refmodel: 6116 records, 6418 frames (6116 recorded, 300 predicted drops, 2 missing), max latency 23244 ns, 0 mismatches: PASS
6372 passed, 0 failed
```

The stamp offset (20.05 ns) and the stamp spread are those of the RTL run of `short`. The RTL run
has 5,995 records because its clock stops and resets are left in. The netlist run still sees one
link restart, so the `RECORDS_SENT` check across a restart runs too.

## Planted fault

`make tb-netlist-plant` copies rtl/ to build/netlist/plant/, swaps two of the four bit times of
every link lane (word bits `lane` and `16+lane`) in the copy of rtl/link/lvds_link.v, synthesizes the copy with the same script
and runs the same case. It passes only if the run ends with a counted failure.

The plant was run on tree 153ce6f (a frame pair a bank). The copy differed from that commit's
rtl/ in the one planted line only, and the harness, models and reference model were taken from
the same commit with `git archive`, because the working tree had moved on again by the time of
the build. The netlist had 29,636 LUT4. The first records on the link already fail:

```
    31.450 us  FAIL  link stream (framing) word 00000070c35a0200 outside a record
    31.997 us  FAIL  link stream (framing) word 000100adc35a0301 outside a record
```

The closing count of this run was not yet in when this record was written. It was not judged
by `make tb-netlist-plant` itself, whose rule would also rebuild on the newer tree.

## Weaknesses

- The exact-cycle checks, lost clocks and single-domain resets above are not run on the
  netlist. Running them needs a netlist build of the stand-in master, or a harness option that
  leaves out exact accesses while keeping the resets.
- The C++ build of the flattened netlist takes about 20 minutes on three cores, twice the run
  itself, so the target stays outside CI.
- The shell repeats the port list of the RTL top level. A rule compares the two lists before
  every build and stops on any difference (seen failing on a copy with `link_frame` one bit
  wide), but the shell still has to be edited by hand when the ports change.
- No timing is simulated. The netlist carries no delays, so this run checks the logic of the
  mapped design, not its timing, which place and route checks.

## On the final RTL

`make tb-netlist BUILD=build/nl` ran end to end through make on the tree of commit c0cede4, whose
rtl/ equals the final one (the link with a frame pair a bank and its start-up sequence), at a
machine load of 4 to 13:

    refmodel: 6116 records, 6418 frames (6116 recorded, 300 predicted drops, 2 missing), max latency 23247 ns, 0 mismatches: PASS
    6372 passed, 0 failed
    log: build/nl/netlist/short.log, exit 0, 555 s

## Release 1.1

`make tb-netlist NETLIST_JOBS=3` on the tree of 8681e70 (the release 1.1 commit): 6,473 passed,
0 failed, 416 s of simulation, the final freeze's 16 histograms equal bin for bin (3,401 events).
`make tb-netlist-hist-plant` on the same binary: 1 failed, the histogram check (`histogram 0
(length, port 0: 1 bins differ: bin 0 read 2 predicted 1)`).

## Head

`make tb-netlist NETLIST_JOBS=3` on the netlist of e39d26a (the registered RX_DELAY decode, the
held-flag copy and the time base's PPS phase units), beside place and route: 6,473 passed, 0
failed, the final freeze's 16 histograms equal, 22 min in all. The histogram plant was not run
again on this binary.

`make tb-netlist` on the netlists of a84f533 and 8cdb54a (the read select, the output FIFO's ready,
read count and staged write pointer decode), each beside place and route: 6,473 passed, 0 failed
on both, 459 s and 399 s of simulation, 18 and 16 min in all, and on 8cdb54a the final freeze's 16
histograms equal. The histogram plant was not run again on these binaries.

`make tb-netlist` on the netlist of ab7aca2 (the link's late staging ring): 6,473 passed, 0 failed
(runs/link/late-ring.md). On the netlist of 855ffad (the cell core's FIFO head enable, pop copies
and walk decisions from registers), beside place and route, the top-level cases and two formal
runs: 6,473 passed, 0 failed, the final freeze's 16 histograms equal, 1,126 s of simulation and 45
min in all with the netlist build. The histogram plant was not run again on these binaries.
