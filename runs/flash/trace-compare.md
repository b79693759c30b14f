# Flash controller cycle comparison

`make flash-trace-compare FLASH_TRACE_REF=2375360` runs the slow unit test once on the flash
controller of this tree and once on that of 2375360, the last one before its decodes moved into the
write stage (*Reference-clock logic out of context*, Flash controller paths), and compares the two
runs cycle by cycle. It failed on the tree of 9328e57.

## Cause

The unit testbench drove `lb_req`, `lb_we`, `lb_addr`, `lb_wdata` and `ref_rst` with non-blocking
assignments straight after `@(posedge ref_clk)`. In Verilator 5.046 with `--timing`, the process
woken by the edge updates those variables before the controller's flip-flops of the same edge have
sampled them. A flip-flop that reads `lb_req` directly then takes the access on that edge, one
cycle early, while one behind a continuous assignment still sees the old value and takes it on the
next edge.
The controller of 2375360 reads `lb_req && lb_we` directly in its write stage. Since d126fd2 the
write stage reads the wire `lb_write`, so in simulation every write acted one cycle later than on
the older controller, while reads were taken at the same edge on both. A debug log of the first
command (read ID, `FLASH_COMMAND` write with `lb_req` in cycle 44) shows it, sampled at each edge:

    cycle   ref write_valid   this write_valid   this lb_write
    45      1                 0                  1
    46      0                 1                  0

and in the trace `flash_cs_n` falls in cycle 50 on the older controller and in cycle 51 on this one.
From then on every command reached the pins one cycle later, the status polls found busy one poll
later here and there, and the two runs parted (in cycle 199 the older one's testbench reads
`FLASH_ID` while this one's polls `FLASH_STATUS` once more). So the comparison was unfair and no
difference of the controllers was involved. A small module driven the same way (not kept) shows the
early sample in Verilator, while Icarus 13 takes `req` on the edge after the one that sets it.

## Fix

- The testbench now changes the bus inputs and the release of `ref_rst` 1 ns after the rising edge
  (`DRIVE_DELAY`), as a register would, and the raw reboot write uses `lb_write` (commit fb6a4ad).
  The assertion of `ref_rst` after a boot follows the boot model and is not tied to the clock, and
  no run logged it at an edge.
- `tb/unit/flash/pin_trace.sv` logs every change of the bus answer and pins (`lb_rdata`,
  `flash_clk`, `flash_cs_n`, `flash_dq_out`, `flash_dq_drive`, `programn`) and of the inputs with
  its cycle, and logs each input change that falls at the time of a rising edge. A first watch,
  `always @(stimulus)` on the concatenated inputs and then `always @(...)` on the ports, recorded
  only the time and found no change at an edge on the old testbench, while the same block with a
  `$fwrite` in it found them. Verilator appears to order such a block as combinational logic, so the
  watch is now an `initial forever` process waiting on the ports, which found 785,988 and 786,020.
- `tb/unit/flash/trace_compare.py` replaces the hash compare. It fails when either run does not end
  with `N passed, 0 failed`, when a log is missing, short or has a line it cannot read, when an
  input changes at a rising edge, when the inputs of the two runs part no later than their answers
  do, or when the answers and pins differ in any cycle. On a difference it prints the first changed
  event of each side with its cycle and fields (commit 4d3b594).

The comparison keeps the stimulus cycle-locked and compares everything, which is stricter than the
specification. *Flash layout and update* (Fixed and free timing) now lists the cycles that the
specification fixes and those it leaves free.

## Results

Slow run (clock path 12 ns, outputs and inputs 4 ns, tCLQV 9 ns), Verilator 5.046, load 10 to 15 on
15 cores.

| run | tree | inputs at an edge (ref, this) | inputs | answers and pins | result |
| --- | --- | --- | --- | --- | --- |
| hash compare, as committed | 9328e57 | not checked | not checked | hashes differ, 763,321 and 763,325 changes | fail |
| new compare, old testbench | 9328e57 with the new trace and checker | 785,988 and 786,020 | part in cycle 199, after the answers | differ from change 10: `flash_cs_n` falls in cycle 50 and 51 | fail, 3 of 8 checks |
| new compare, fixed testbench | this tree | 0 and 0 | 785,992 changes equal | 763,322 changes equal | pass, 8 of 8 |

The figure of 604,202 changes in the earlier record could not be reproduced, since the hash
compare of 9328e57 counts 763,321 and 763,325. It came from an earlier tree.

    pass inputs away from the clock edge: this: 0 input changes at a rising edge
    pass same stimulus on both sides: 785992 input changes equal
    pass bus answer and pins equal cycle by cycle: 763322 changes equal
    8 passed, 0 failed

`make flash-test` on the fixed testbench passes its three runs (20, 20 and 2 checks, none failed).

## Planted faults

`tb/unit/flash/plants.txt` has six rows whose run is the comparison. Each copies the tree,
plants one fault and runs `make flash-trace-compare` against the committed controller (against
2375360 for the stimulus row), and passes only if the named check fails. 6 of 6 were caught in
16 min at one plant at a time.

| plant | fault | failing check and line |
| --- | --- | --- |
| trace-drive-on-edge | testbench inputs on the edge (`DRIVE_DELAY` 0 ns), both sides | inputs away from the clock edge: `ref: 785988 input changes at a rising edge`; answers and pins equal |
| trace-programn-one-cycle-late | `PROGRAMN` falls a cycle late | bus answer and pins: `change 763321: ref in cycle 2084761 (programn 0x0); this in cycle 2084762`; the unit test's reboot check fails too |
| trace-deselect-one-slot-longer | every deselect one slot longer | bus answer and pins: `change 77: ref in cycle 195 (flash_dq_out 0xc); this in cycle 199`; the unit tests pass |
| trace-stimulus-from-the-controller | testbench writes `FLASH_EXPECTED` plus the width of the controller's `write_addr` (12 bits in 2375360, 6 here) | same stimulus: `inputs part before any answer does, change 7: ... lb_wdata 0xdeadbefb; this in cycle 13 (... lb_wdata 0xdeadbef5)` |
| trace-line-format | a word appended to every answer line | ref trace read: `763322 unparsed, first line 1: 'O 0 00000000000 in'` |
| trace-log-missing | the log written under another name | ref trace read: `no .../trace/ref/trace.log` |

The deselect plant is a change of pin timing that the unit tests miss and the comparison catches.
The 26 unit plants were run again on the fixed testbench and all 26 were caught, each by its named
check (17 min, two plants at a time).

## Not run or not checked

- Release 1.0's controller (7439d33) was not compared. Its difference to 2375360 in `rtl/flash`
  is the read stage alone (read in full), which moves `lb_rdata` by one cycle and nothing else.
- Only the slow run is compared. The fast and time-out runs were run as unit tests only.
- The testbench reads no window word while a read command is busy, so the one cycle that the
  controller rules let differ is not exercised by the comparison.
- Icarus cannot run this testbench (it ends through the DPI `exit`), so the race was shown in
  Verilator and in the small module only.
- Other unit testbenches were not searched for inputs driven on the clock edge. `tb_regbus`, which
  measures cycles, drives 1 ns after the edge.
- `make tb-top` with the flash cases and `make flash-lint` were not run. The RTL is unchanged.

## Commands and tree

    make flash-trace-compare FLASH_TRACE_REF=2375360 FLASH_BUILD_JOBS=2
    make -j2 flash-test FLASH_BUILD_JOBS=1
    FLASH_BUILD_JOBS=1 python3 tb/unit/flash/plant.py --build build/flash/plant --jobs 2 \
        tb/unit/flash/plants.txt --only <the 26 unit plants>
    FLASH_BUILD_JOBS=1 python3 tb/unit/flash/plant.py --build build/flash/plant --jobs 1 \
        tb/unit/flash/plants.txt --only <the 6 trace plants>

Tree: 4d3b594 for the comparison, the unit tests and the plants (the unit tests and the 26 unit
plants ran on the same files before the commit). Its `rtl/` is that of 9328e57, whose
`rtl/flash` differs from 90f10c7 in one comment. The before rows ran on 9328e57, the second with
`pin_trace.sv`, `trace_compare.py` and `mk/flash.mk` of this change copied in.
