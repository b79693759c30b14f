# Testbench inputs at the clock edge

The flash controller's cycle comparison failed because its testbench drove the bus inputs straight
after `@(posedge ref_clk)` and Verilator let a flip-flop of that same edge take them (*Flash
controller cycle comparison*, Cause). We searched every other unit testbench for the same hazard
and moved each input that changed at a rising edge to 1 ns after it, as the flash fix did.

## Cause

In Verilator 5.046 with `--timing`, a process resumed by `@(posedge clk)` runs before the design's
flip-flops of that edge are evaluated. An input it assigns, with a blocking or a non-blocking
assignment, can therefore be taken on that edge, one cycle early. Whether a flip-flop sees the new
value depends on how Verilator orders the logic between them. An always block on the rising edge
that changes a variable or a queue with a blocking assignment races the same way. Icarus 13 takes a
non-blocking assignment made after the edge on the next edge, but orders a blocking one as it
likes. A small module (not kept) showed these cases in both simulators:

| stimulus | Verilator 5.046 | Icarus 13 |
| --- | --- | --- |
| non-blocking assignment after `@(posedge clk)` in an initial block | taken on that edge | next edge |
| blocking assignment after `@(posedge clk)` in an initial block | taken on that edge | next edge |
| non-blocking assignment in `always @(posedge clk)` | next edge | next edge |
| blocking assignment in `always @(posedge clk)` | taken on that edge | next edge |
| queue popped in `always @(posedge clk)`, head read through a continuous assignment | popped head taken on that edge, first word lost | not run, Icarus does not compile the queue in the assignment |

The traces below show the race in two of the project's testbenches. In `tb_capture_port`
(`capture_fast`), `port_down` rose at the very edge of `cell_clk` that set `port_reset_req`:

    I 207256 2302839.073 pop_enable 1 port_reset_req 1 ...
    O 207256 2302839.073 port_down 1 xf_in_reset 0

and after the mend it rises one edge later:

    I 205929 2288095.627 pop_enable 1 port_reset_req 1 ...
    O 205930 2288105.739 port_down 1 xf_in_reset 0

`pop_enable` reaches the design through `assign xf_pop = xf_valid & pop_enable` and was taken on
the next edge even before the mend, as *Flash controller cycle comparison* found for inputs behind
a continuous assignment. In `tb_link_start` (Icarus) the board reset ended at 100 ns by a plain delay, which is
a rising edge of `ref_clk`. With a trace added, `ref_rst` fell at 108 ns, so the synchronizer's
first flop took the release on that edge, and it falls at 116 ns after the mend.

## Search

Every testbench under tb/unit was read, and tb/edge_check.py (`make tb-edge-check`) was written to
find the same lines by machine. The top-level testbench drives the design from C++, and its
SystemVerilog wrapper only forces reset synchronizer inputs when the harness asks.

| testbench | clocks | how inputs are driven | race |
| --- | --- | --- | --- |
| capture/tb_sync.sv | clk | blocking at the falling edge, reset by delay | no |
| capture/tb_async_fifo.sv | wr_clk, rd_clk (never on one time) | non-blocking 1 ps after the falling edge, resets at the falling edge | no |
| capture/tb_time_base.sv | ref_clk | blocking at the falling edge | no |
| capture/tb_pps.sv | ref_clk | blocking at the falling edge, `pps_in` by delay into a synchronizer | no |
| capture/tb_regbus.sv | ref_clk, cell_clk, link_clk | master at the falling edge, resets and ready levels non-blocking after `@(posedge)` | yes, 12 lines |
| capture/tb_capture_port.sv, rgmii_driver.sv | ref_clk, cell_clk, rx_clk | pins 0.5 ns after rx_clk, resets, `pop_enable` and `port_reset_req` after `@(posedge)` | yes, 16 lines |
| capture/tb_capture_tail.sv | ref_clk, cell_clk, RXC made by the testbench | pins centred on RXC by delays, `ref_rst` and `cell_rst` after `@(posedge)` | yes, 2 lines |
| cell/tb_desc_fifo.sv | clk | blocking at the falling edge | no |
| cell/tb_merge.sv | clk | blocking at the falling edge | no |
| cell/tb_ingress_writer.sv | clk | stimulus at the falling edge, FIFO, allocator, discard and descriptor models change queues in `always @(posedge)`, `holding` blocking there | yes, 5 lines |
| cell/tb_writer_rate.sv | clk | FIFO model pops in `always @(posedge)`, grant mode blocking after `@(posedge)` | yes, 2 lines |
| cell/tb_reassembly.sv | clk | models non-blocking in `always @(posedge)`, release queue popped there | yes, 1 line |
| cell/tb_cell_regs.sv | clk | falling edge, models non-blocking | no |
| cell/tb_counter_store.sv | clk | falling edge | no |
| cell/tb_counters.sv | clk | falling edge | no |
| cell/tb_hist_strobes.sv | clk | falling edge, unit model non-blocking | no |
| cell/tb_hist_bridge.sv | ref_clk, cell_clk | falling edge of ref_clk (never a cell_clk edge), target non-blocking | no |
| cell/tb_cell_core.sv | clk | registers at the falling edge, crossing FIFO model pops in `always @(posedge)` | yes, 1 line |
| cellbuf/tb_dp16kd.v | clk | falling edge | no |
| cellbuf/tb_secded.v | none | delays | no |
| cellbuf/tb_cell_buffer.v | clk | 1 ns after the rising edge | no |
| cellbuf/tb_cell_allocator.v | clk | model non-blocking in `always @(posedge)`, sequence at the falling edge | no |
| flash/tb_flash_ctrl.sv, pin_trace.sv | ref_clk | 1 ns after the rising edge since fb6a4ad | no |
| flashmodel/tb_flashmodel.sv | SCK made by the testbench | data at the falling SCK edge, sampled on the rising one | no |
| flashmodel/tb_boot_image.sv | SCK made by the boot model | none | no |
| hist/tb_hist_unit.sv | clk | driver at the falling edge, main thread 1 ns after it | no |
| hist/tb_writer_hist.sv | clk | falling edge, FIFO, allocator, discard and descriptor models change queues in `always @(posedge)` | yes, 4 lines |
| hist_smoke/tb_hist_smoke.sv | clk | 1 ns after the rising edge | no |
| link/tb_lvds_link.sv | eclk, sclk, cell_clk | `of_wr` 1 ps after cell_clk, bus at the falling sclk edge, resets 100 ps after sclk, credit toggles never on an sclk edge | no |
| mgmt/tb_mgmt_net.sv | ref_clk, rx_clk | pins 0.5 ns after rx_clk, engine 0.1 ns after ref_clk, address settings blocking after `@(posedge)` | yes, 3 lines |
| mgmtcmd/tb_mgmt_command.sv | clk | falling edge, stubs non-blocking, PHY answers on MDC edges that the design makes | no |
| mgmtcmd/tb_mgmt_regbus.sv | clk, cell_clk, link_clk | falling edge, resets blocking after `@(posedge clk)` | yes, `rst` (the other two resets never meet an edge of their own clock) |
| top/tb_primitives.v | ref_clk, PLL outputs, eclk, sclk, rx_clk | delays and falling edges, `gear_run`, `bridge_select` and `eclk_stop` blocking after `@(posedge)` | yes, `gear_run` (the ODDRX2F reset) |
| top/tb_rx_delay.v | ref_clk, rx_clk | 1 ps after the rising edge, bus source switched after `@(posedge)` with both sources idle | yes, no input changes value |
| top/tb_link_start.v | ref_clk, mgmt_rx_clk | delays, board reset ends on a ref_clk rising edge | yes, 1 line (found by reading) |
| top/tb_crossing_buffer.sv | wr_clk, rd_clk | non-blocking in `always @(posedge)`, resets at the falling edge | no |
| top/tb_top.sv | from the C++ harness | forces on reset synchronizer inputs | not searched (C++) |

`tb_capture_tail` had five more lines after an edge of ref_clk or cell_clk, but the inputs they
set belong to RXC, which the same process makes, or to a clock whose edges never meet that one.
`tb_primitives` also switched its clock bridge, which samples nothing, and released `eclk_stop`
at an edge only after a failed check. All of them were moved with the rest, which changes no
result.

## Mend

Every input that changed at a rising edge now changes `DRIVE_DELAY` (1 ns, 1,000 ps in the
Verilog-2005 files) after it, as a register's output would:

- After `@(posedge)` in an initial block or task, a `#(DRIVE_DELAY);` comes before the
  assignment.
- An always block on the rising edge samples the design's outputs at the edge (`xf_pop`,
  `alloc_cell`, `alloc_prev`, `discard_head`, `desc_data`) and changes its queue `DRIVE_DELAY`
  later. `holding` takes a delayed non-blocking assignment.
- In `tb_link_start` the board reset ends at 101 ns, and in `tb_rx_delay` the bus source switches
  1 ps after the edge, as every other input there does.

A comment line that begins with the word Verilator is read by Verilator as a pragma and stops the
build (`BADVLTPRAGMA`), so the new comments avoid it.

## Results

Unit tests on e1670e1 (before) and on the mended testbenches (after), three jobs at a time:

| target | before | after | logs |
| --- | --- | --- | --- |
| `make capture-test` | 13 of 13 runs pass | 13 of 13 pass | 9 identical, the four capture port runs differ (below) |
| `make cell-test` | 11 of 11 pass | 11 of 11 pass | identical |
| `make hist-test` | 5 of 5 runs pass | 5 of 5 pass | identical |
| `make mgmt-test` | 2 of 2 pass (26 checks each) | 2 of 2 pass | identical |
| `make mgmtcmd-test` | 2 of 2 pass (51 and 11 checks) | 2 of 2 pass | identical |
| `make top-models-test` | 22 checks in each simulator, tb_rx_delay 555,110 | same | identical |
| `make top-start-test` | 58 passed | 58 passed | identical |

The cell, writer and reassembly models gave exactly the same logs, cycle counts included, so the
order that Verilator chose for them happened to be the right one in these runs. The capture port
runs changed for one reason. The power-up sequence releases `cell_rst` and then waits for three
rising edges of `rx_clk` before it releases `rx_rst_in`. The 1 ns after the cell reset moves that
wait past one more `rx_clk` edge, so `rx_rst_in` falls at 86.2 ns instead of 77.2 ns and every
later frame starts 8 ns later against `cell_clk` and `ref_clk` (the first start word comes after
one more horizon word, and its stamp reads 8 ns later). Which frames are skipped or cut when the crossing FIFO
fills, and when the watchdog sees the stopped clock, depend on that phase:

| run | before | after |
| --- | --- | --- |
| capture_fast | 1832 frames sent, 1691 delivered, 135 skipped, 2 truncated, 5138 horizons, lost clock seen 463.9 ns after the stop | 1833 sent, 1690 delivered, 136 skipped, 1 truncated, 5079 horizons, seen after 519.1 ns |
| capture_slow | 1833 sent, 1691 delivered, 5103 horizons | 1833 sent, 1691 delivered, 5098 horizons |
| capture_pps | 3005 sent, 2864 delivered, 135 skipped, 2 truncated | 2987 sent, 2844 delivered, 136 skipped, 1 truncated |
| capture_tail | boundary 6 RXC cycles, end words 50.2 to 82.2 ns after the last edge | boundary 6, 49.2 to 81.2 ns |

Every check of these runs passes before and after (25, 25, 26 and 31). The lost-clock window is
350 to 600 ns, and `capture_pps` sends fewer minimum frames because its step scenario starts
later against the fixed PPS edge. In `capture_tail` the pins are driven by the process that
releases the resets, so the whole RXC sequence moved 1 ns against the cell clock, and tails 4 and
5 went down one cell cycle later (452.8 ns, was 442.7 ns) with the same verdict.

## Planted faults

The plants of every unit whose testbench changed were run on the mended testbenches, three jobs
at a time (the management network's one at a time, as its builds take two). They were not run
again before the mend, and each count covers every row of its list, the same as or more than the
last full run in the run records.

| target | result | time |
| --- | --- | --- |
| `make capture-plant` (capture port, FIFO, time base, PPS, register bus) | 61 passed, 0 failed | 572 s |
| `make cell-plant` | 144 caught, F8 and S4 equivalent as their rows say, every check of the 11 testbenches seen failing | 2,907 s |
| `make hist-plant` | 25 passed, 0 failed, 12 of 12 and 8 of 8 checks seen failing | 878 s |
| `plant.py --jobs 1` of `make mgmt-plant` | 21 passed, 0 failed | 1,023 s |
| `make mgmtcmd-plant` | 46 of 46 plants caught, 62 of 62 checks seen failing | 1,288 s |
| `make top-plant` (primitive models, link start-up, receive delays, flow checks) | every planted fault caught, the 9 receive-delay and 5 identity plants included | 129 s |

## The check

`tb/edge_check.py` reads the port directions of the modules under rtl/ and sim/, takes as design
inputs the testbench names connected to an input port and what a continuous assignment builds them
from, and walks every initial, always, task and function body. It flags an assignment to such a
name, or a queue method on it, in a process resumed by `@(posedge clock)` with no delay since, a
blocking one in an always block on a rising edge, and a call at an edge of a task that assigns one
before its first timing control. It takes every loop to run at least once and a `wait` to end the
time step. On e1670e1:

    tb/unit/capture/tb_capture_port.sv:769: nonblocking assignment to port_reset_req in a process resumed by posedge cell_clk
    tb/unit/cell/tb_ingress_writer.sv:164: blocking assignment to holding in an always block on posedge clk
    tb/unit/cell/tb_writer_rate.sv:76: blocking assignment to xf in an always block on posedge clk
    edge check: 42 modules in 41 files, 531 driven names, 59 assignments at a rising edge

On the flash testbench as it was before fb6a4ad it finds the 18 lines that the flash fix moved,
and on the mended tree it finds none:

    edge check: 42 modules in 41 files, 531 driven names, 0 assignments at a rising edge

`make tb-edge-check-plant` puts one line back as it was before the mend, in a copy, and requires
the check to name that copy:

    release_on_edge: caught, build/edges/release_on_edge/tb_regbus.sv:780: nonblocking assignment to link_rst in a process resumed by posedge link_clk
    blocking_in_always: caught, build/edges/blocking_in_always/tb_ingress_writer.sv:176: blocking assignment to holding in an always block on posedge clk
    pop_in_always: caught, build/edges/pop_in_always/tb_writer_rate.sv:82: blocking assignment to xf in an always block on posedge clk

The check and its plants take 2 s, so CI runs them in the lint lane.

## Not run or not checked

- The check does not see a delay that happens to end on an edge, a `wait` whose condition already
  holds at the edge, or a function called inside an expression. The delays of the unit
  testbenches were read by hand, which found the board reset of `tb_link_start`.
- The C++ harness of the top-level testbench was not searched. It sets the pins and `ref_clk`
  before one evaluation, and its stand-in register master drives after the rising evaluation.
- The testbenches whose code did not change (cellbuf, flash, flashmodel, link, hist smoke and
  crossing buffer) were run before only, and their plants were not run. All passed except
  `make cellbuf-test-4state`, which is not in CI and fails one check in Icarus on e1670e1,
  `FAIL grant or refusal answers a request of the cycle before at cycle 1`. At the first edge the
  allocator's `alloc_empty`, a register since c5f9cba, is still unknown (a trace shows
  `alloc_empty xxxxxxxx` with `rst` high), and the check is not held off by the reset. The
  two-state Verilator run passes.
- The cell and writer testbenches run in Verilator only, so the mended models were not run in
  Icarus.
- `make tb-all` and the netlist runs were not repeated, as the RTL and the top-level testbench
  are unchanged.

## Commands and tree

    make -j3 capture-test cell-test hist-test mgmt-test mgmtcmd-test top-models-test top-start-test
    make -j3 cellbuf-test cellbuf-test-4state flash-test flashmodel-test hist-smoke link-test top-xbuf-test
    make capture-plant mgmtcmd-plant top-plant cell-plant hist-plant
    python3 tb/unit/mgmt/plant.py --build build/mgmt/plant --jobs 1 tb/unit/mgmt/plants.txt
    make tb-edge-check tb-edge-check-plant

Before: e1670e1, each target one after the other. After: the testbenches of 286a82a, whose RTL
is that of e1670e1. The machine was shared, with a load of 4 to 14 on 15 cores.
