# massicot-cap

Production image of an eight-port gigabit packet-capture appliance on an LFE5U-85F, speed grade 8,
CABGA554. Eight RGMII capture ports are stamped at start of frame from one time base, cut into
64-byte cells in a shared 2,048-cell buffer, and merged into one start-stamp-ordered record stream
on a 16-lane LVDS link with credit flow control. A ninth RGMII port carries a UDP/IP command
protocol for registers, counters and flash updates.

The design is described in doc/: the specification (budgets, resets, crossings, stamps, PPS
discipline), the unit interfaces, data formats and command protocol, the interface seen at the pins
and registers, the management port note, the flash layout and update note, the clock and reset
plan, the pin and bank plan, the board pin list, the timing budget of every external interface, the
floorplan, the protocol models, the host tool's user guide and the design review table.

## Test command

    make ci

`make ci` lints all RTL, runs the unit tests of every unit (capture and time base, cell buffer,
cell core, link, management network layer and command engine, flash controller, flash and boot
models, crossing buffer, link start-up sequence and primitive models), the reference model's
tests, the host tool's tests, the pin-file check, the short top-level testbench through the real
management port, a four-state run of the top level in Icarus, synthesis of the whole design with
nextpnr packing, and the planted-fault table. It ends with `N passed, N failed`, one count a step.
`bash .ci/run` installs what the tests use (apt packages included) and then runs `make ci`, as CI
does on a clean checkout.

## Other targets

| target | what it does |
| --- | --- |
| `make tb-top CASE=name` | one top-level case from tests/cases/ |
| `make tb-all` | every top-level case |
| `make tb-coverage TB_COVER_CASES="..."` | line coverage of rtl/ over the named cases |
| `make tb-plants` | every planted fault of the top-level harness must fail its case |
| `make tb-netlist`, `make tb-netlist-plant` | the case `short`, less its stand-in events, on the synthesized netlist (about 35 min) |
| `make tb-fourstate`, `make tb-fourstate-plants` | four-state Icarus run of the top level after reset, idle and then with traffic, and its planted faults |
| `make time-base-long`, `make time-base-long-plant` | the time base alone in Verilator for 5 s after PPS lock at +50 and -50 ppm, about 9 min (outside CI), and the same with the trim sign flipped |
| `make model`, `make model-planted` | both Murphi models, and each with its planted bug (outside CI) |
| `make synth`, `make pnr SEEDS="1 2 3 4" -j4` | full synthesis, floorplan, and place and route a seed |
| `make budgets`, `make budgets-plant` | RGMII budgets from the routed seed, checked against `RX_DELAY_TAPS` and the routed DELAYF settings, with the management transmit clock to pad and a check of both PLLs' reference route, and the planted faults of these checks |
| `make pin-list` | the board designer's pin list in build/, checked to cover every port of the pin file |
| `make utilization` | LUT, FF and EBR by unit beside the requirements' estimates |
| `make bitstream` | packs the committed seed's routed configuration with ecppack |
| `make flash-image`, `make flash-image-boot` | the flash image that manufacture writes, built with ecppack and ecpmulti, and the boot test on it (outside CI) |
| `make flash-image-plant` | planted faults of the image flow (MCLK too fast, one-line SPI mode, wrong jump address) |
| `make ooc UNIT=module FREQ=MHz` | one unit placed and routed out of context |
| `make top-plant`, `make top-xbuf-plant` | planted faults of the flow checks, the primitive models and the crossing buffer |
| `make top-identity-plant` | synthesis identity refused without git or with a malformed `RELEASE` file |
| `make mutation-draw N=k SEED=s` | appends k planted-fault rows to tests/mutation/table.tsv |
| `make host-test`, `make host-plants` | the host tool's tests against the protocol model server, and its planted faults |
| `make host-rtl`, `make host-rtl-plant` | the host tool through the top-level testbench's relay to the management pins (about 1 min) |

`build/` is where every target writes. The full-size runs (`make pnr`, `make model`, `make
tb-all`) are outside CI.

## Status

Figures below come from the run records under runs/, each of which names its commands, its tree
and the machine load. The place-and-route figures come from r7, the tree of commit aafe998, whose
rtl/ is the final one. The 34 top-level cases passed on the tree of commit 7d43baf and again, with
the link start-up sequence, on 675d32e (runs/top/link-left.md); the line coverage run used the tree
of commit e4939d7. Other figures name their own trees.

### Built

- Eight capture ports (RGMII receive through DELAYF and IDDRX1F with per-port taps, CRC-32, start
  stamp from a compensated time copy, oversize close, cell words, a 32-bit skip count reported 63 a
  word, lost-clock watchdog) with a crossing buffer whose 512-word block RAM runs on `cell_clk`
  behind a 16-word distributed-RAM stage.
- Run-time receive delays: `rx_delay_ctrl` steps the five DELAYF of each of the nine receive ports
  one tap at a time toward the target in its `RX_DELAY` register, through a `ref_clk` stage beside
  the pins, and loads `DEL_VALUE` at a reference reset. The centring procedure and the board
  settings sector (flash sector 254) are in the specification.
- `RELEASE` and `COMMIT` identity registers, filled at synthesis from the `RELEASE` file and git by
  `flow/identity.py`, which stops synthesis without git.
- The 16-bank cell buffer (64 DP16KD) with a registered write grant, the allocator (free FIFO with
  prefetch, SECDED link table, one-step discard of whole chains, registered grants), eight ingress
  writers, eight descriptor FIFOs, the 8-way (stamp, port) merge, reassembly with free on read, and
  per-port counters including `DROP_FLUSH`.
- The LVDS link (output FIFO read through the EBR output register, framing, idle words, credit,
  restart, ODDRX2F gearing of all lanes on the left side on one edge clock, a frame pair for each
  bank, and a start-up sequence that stops the edge clock while the divider and the gearing leave
  reset).
- The management port: RGMII receive and transmit, ARP, IPv4, ICMP echo, UDP command protocol with
  a retry store, the command engine as the only register-bus master, MDIO for the nine PHYs, PHY
  reset under register control, and 15 counters.
- The time base with PPS discipline (rate trim, forward step, slew of a time that is ahead, missing
  and early pulse flags, lock rule).
- The flash controller (quad SPI through USRMCLK, read ID, read, page program, sector erase, status
  polling, refusal of any erase or program in the shipping image's area and the jump table sector,
  a writable board settings sector, CRC check read back from the flash, reboot through
  `programn_out` only after a good check), and the flash image built with ecppack and ecpmulti.
- Clock generation (two PLLs, one ECLKSYNCB, CLKDIVF, twelve global clocks with the nine
  pin-clock buffers written in the top level), reset synchronizers, the pin file and its
  generator, and an EBR floorplan applied to the netlist before place and route.
- Behavioural models of every ECP5 primitive used (sim/ecp5/) and of the QSPI flash and the boot
  rule (sim/flash/), all written here.
- The C++ reference model with a model of the management port (refmodel/), the self-checking
  Verilator testbench of the real top level (tb/top/, 34 cases in tests/cases/), unit testbenches
  for every unit, and two Murphi models.

### Met

| check | result | run record |
| --- | --- | --- |
| top-level cases | 34 of 34 pass on e4939d7, 7d43baf and 675d32e, every register access through UDP on the management pins except the cycle-exact reads listed below | runs/tb/all-cases.md |
| 64- and 65-byte frames at line rate on all eight ports | no drops, records byte-identical and in order (`line_rate_64`, `line_rate_65`, 5 ms each) | runs/tb/all-cases.md |
| management replies | every ARP, echo and command reply byte for byte with its FCS; the 15 management counters exact in every case | runs/tb/management.md |
| flash update | good update then reboot boots the primary; cut update falls back to the shipping image; corrupt page refused at the check; shipping area refused and unchanged; flash command under full traffic with no capture drop | runs/tb/management.md |
| PPS | lock at +50 and -50 ppm, forward step, slew with time never going back, missing PPS, reference reset, stamps within +/-16 ns throughout (period 1 s / 1,024 in simulation) | runs/tb/management.md, runs/capture/unit_tests.md |
| PPS over real seconds | the time base alone locks 28 s (+50 ppm) and 31 s (-50 ppm) after the first edge, inside the specification's 40 s, and stays within +/-16 ns of true time at every cycle of the 5 s after lock, on 77777a0 | runs/capture/time_base_long.md |
| stamp bound | every stamp of every case within +/-16 ns of its run's offset (all within 5.0 ns) | runs/tb/checks.md |
| drop accounting | every per-cause counter exact except the windows the specification names; `DROP_FLUSH` and 142 consecutive skipped frames exact | runs/tb/checks.md |
| latency bound, 100 us | holds in every case, with the rule for records after a credit stall stated in the interface note | runs/tb/checks.md |
| lost clock, one port and all eight ports | inside 0.5 us detection, 1 us release and 5 us cells back | runs/tb/all-cases.md |
| line coverage of rtl/ | 95.0 % (2,941 of 3,096 lines) over 26 cases on e4939d7 | runs/tb/all-cases.md |
| Murphi models | both pass after the registered grants (alloc_pipe 139 s, merge_msg 140 s); each fails on its planted bug | runs/model/record.md |
| unit timing out of context | link `sclk` 203.9 to 214.6 MHz on four seeds (200 MHz target); capture port 177.5 MHz rx and 121.2 MHz cell; time base 176.2 MHz; flash 169.6 to 175.9 MHz; management network layer 177 MHz; command engine 167 to 187 MHz (166 MHz targets) | runs/link/ooc.md, runs/capture/, runs/flash/ooc.md, runs/mgmt/ |
| route time | every seed of the full base image routes in 761 to 1,888 s (r4 to r7), against 10,800 s for a smaller netlist before the floorplan and 2,164 to 3,645 s before the cell reset copies | runs/top/route-time.md, runs/top/pnr-base.md |
| every clock of the full base image, seed rule | seeds 1 (committed) and 2 of r7 meet every clock, `make pnr` passes; seeds 3 and 4 miss `ref_clk` (open item 3). On the earlier tree of r4 all four seeds met every clock. Not met since the run-time receive delays: seed 1 misses `ref_clk` (open item 3) | runs/top/pnr-base.md, runs/top/rx-delay.md |
| bitstream | `make bitstream` packs seed 1 of r7 with ecppack (not committed) | runs/top/pnr-base.md |
| flash image | `make flash-image` builds the manufacture image from seed 1 of c479b56; its boot test loads the primary in quad mode at 19.4 MHz and falls back to the shipping image after a cut update | runs/flash/image.md |
| global clocks | all twelve routed on globals, `ref_clk`, `link_sclk` and `cell_clk` on 0 to 2; a run with a clock left off fails `report.py --globals` | runs/top/pnr-base.md |
| crossings | every crossing found and inside its bound on all four routed seeds of r7, the register bridges and the management receive FIFO included | runs/top/pnr-base.md |
| hold check | no violation on any seed of r7; seen failing on a planted fabric clock (31 violations, nextpnr exit 1, report FAIL) | runs/top/pnr-base.md, runs/top/plants.md |
| endpoint slack | `flow/slack.py` lists every failing endpoint of a routed seed, agrees with nextpnr's arrivals within 2 ps, and finds none on the passing seeds | runs/top/slack.md |
| RGMII receive budgets | every port closes with its `DEL_VALUE` (side ports 0.076/0.091 ns setup/hold margin, top ports 0.33 ns or more), PHY delay, board skew and tap size marked assumed; `make budgets` passes on seed 1 of r7, and its checks pass on seed 1 of 063d6b9 and of 01e042d with the routed DELAYF settings equal to `RX_DELAY_TAPS` | doc/budgets.rst, runs/top/budgets.md, runs/top/rx-delay.md |
| pin file | 92 ports with LOC and IO_TYPE; ten clocks on PCLKT pins, nine with dedicated paths to their DCC (`ref_clk` on E13 takes general routing, inside the PLL input limits) | `make lpf-check`, doc/pins.rst, doc/clocks.rst |
| pin list | 112 pins with bank, VCCIO, I/O type, pair and termination; every port of the pin file covered, and a list missing one fails | `make top-pins-check`, doc/pin_list.rst, runs/top/ref-clock.md |
| four-state run | no pin X or Z after reset in a 60 us Icarus run of the top level with frames on four capture ports, six UDP commands with their replies byte for byte, an MDIO read and a flash read, 43 of 43 checks on 0b01458; 13 of 13 planted faults caught | runs/tb/fourstate.md |
| planted faults | table rows 1 and 3 to 7 all caught (row 2 retired with its line) (`make mutation-run`); unit areas' own plants all caught | runs/ci/checks.md and each area's record |

### Place and route of the full base image

Seeds 1 to 4 of the netlist of commit aafe998, floorplanned, static placer, router1, run side by
side (runs/top/pnr-base.md, r7):

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `cell_clk` | 90 MHz | 103.42 MHz | 104.35 MHz | 102.92 MHz | 105.11 MHz |
| `ref_clk` | 125 MHz | 128.73 MHz | 126.92 MHz | 110.00 MHz, not met | 117.03 MHz, not met |
| `link_sclk` | 150 MHz | 165.07 MHz | 150.06 MHz | 172.18 MHz | 174.19 MHz |
| `mgmt_rx_clk` | 125 MHz | 210.00 MHz | 165.78 MHz | 165.95 MHz | 203.46 MHz |
| receive clocks 0 to 7 | 125 MHz | 141.68 MHz or more | 146.11 MHz or more | 137.21 MHz or more | 148.46 MHz or more |
| hold | | no violation | no violation | no violation | no violation |
| routing time | | 932 s | 1,181 s | 1,001 s | 959 s |

Utilization of r7: 47,522 TRELLIS_COMB (56%), 32,301 TRELLIS_FF (38%), 115 DP16KD, 12 DCCA. By unit
(`make utilization` on e4939d7, before the link moved left, LUT-equivalents from a synthesis that keeps the hierarchy):

| unit | LUT | estimate | FF | EBR | estimate |
| --- | --- | --- | --- | --- | --- |
| capture port (x8, with the ingress writers) | 16,824 | 14,400 | 13,064 | 16 | 16 |
| cell buffer | 3,167 | 6,500 | 1,731 | 64 | 64 |
| cell allocator | 721 | 2,500 | 261 | 4 | 6 |
| descriptor queues and merge | 7,781 | 4,000 | 7,381 | 24 | 16 |
| reassembly | 611 | 4,500 | 303 | 0 | 8 |
| LVDS link | 1,288 | 3,000 | 1,653 | 4 | 4 |
| management port and register bus | 5,510 | 4,500 | 4,024 | 3 | 4 |
| time base and per-port counters | 8,939 | 3,000 | 4,360 | 0 | 2 |
| flash update | 1,308 | 1,200 | 455 | 0 | 1 |
| other | 18 | | 21 | 0 | |
| total | 46,167 | 43,600 | 33,253 | 115 | 121 |

The CI figures come from a clean clone of commit 2bbcb98: 16 of 16 steps passed in 24 min 58 s
including the installs (runs/ci/checks.md).

### Open

These are the known issues, each with its reason. None is waived.

1. **Cell core alone at 120 MHz.** The full design meets `cell_clk` at 102.95 to 104.83 MHz on every
   seed of r4. The cell core placed alone meets its 120 MHz out-of-context target on seeds 1 and 3
   (127.08 and 126.21 MHz) and misses it on seed 2 (100.46 MHz), on the cell registers' flush pulse,
   which reaches the writers, the allocator and reassembly across the core (runs/cell/ooc.md, tree of
   commit e4939d7). A copy of the flush at every unit changes the flush rule and was not made.
2. **Link clock transfer in bank 7.** Every lane sits on the left, and one
   ECLKSYNCB drives bank 6 directly and bank 7 through the neighbour input of its edge-clock
   selector, with the CLKDIVF on bank 6. No published figure bounds the SCLK-to-ECLK skew that the
   gearing tolerates. In bank 6 the clocking is the vendor's own; in bank 7 the neighbour input is
   assumed to stay inside bank 6's own spread, and its sub-bit lateness is an assumed 0.40 ns of the
   lane-skew budget. A whole-word shift of bank 7 is absorbed by its own frame pair (DR-22), and the
   divider and the gearing leave reset while the edge clock is stopped (DR-23), but that sequence is
   checked on the project's own primitive models only and its order is the vendor's as recalled, not
   from a stored document. The earlier plan, with the right half on a bridged edge clock across the
   die, could not be bounded either (DR-20).
3. **`ref_clk` on the committed seed and on seeds 3 and 4.** With the run-time receive delays, the
   committed seed 1 misses `ref_clk` (121.74 MHz on 063d6b9, 118.71 MHz on 01e042d) on the flash
   controller's CRC path from its page window, so `make pnr` fails; seed 2 meets every clock on
   both trees (runs/top/rx-delay.md). With the final link plan, seeds 3 and 4 of r7 miss `ref_clk`
   (110.00 and 117.03 MHz of 125): the command engine's state register from its access-address
   logic (-1.09 ns), and the flash controller's command decode behind the flash unit stage of the
   register bus (-0.55 ns). Seed 1 of r5 missed on the same engine path. The seed rule holds on
   seeds 1 and 2, and `link_sclk` on seed 2 passes by 0.05 MHz. The next steps, a registered
   decision in the engine's state logic and one more register stage in the flash decode, were not
   made (runs/top/pnr-base.md). nextpnr's figures carry no clock jitter. Charged at the assumed
   figures, seed 2 also misses `link_sclk` (by 0.047 ns) and `ref_clk` (by 0.004 ns), so only seed 1 meets every clock (DR-47,
   doc/clocks.rst).
4. **Management port out of context.** The whole port reaches 161.19 MHz against 166 MHz (154.4 MHz
   before the registered bus answer), on the receive slot's block RAM read without its output
   register into the command engine, and it takes 5,079 TRELLIS_COMB out of context (5,510
   LUT-equivalents in the design with the register bus) against the 4,500 estimate
   (runs/mgmt/command.md). In the full design `ref_clk` is met on every seed.
5. **External budgets rest on assumed figures.** The RGMII budget's data-sheet window, delay tap
   size, PHY internal delay and board skew are assumed, as are the lane-skew budget's FPGA output
   window (a technical-note example), board match and far-end figures. The flash timing (USRMCLK
   path, flash output time) and the ECP5 dual-boot fall-back through a jump table are assumed too,
   as are the PLL input limits, the reference clock's jitter and every figure of the management
   transmit, MDIO, credit, PPS, PHY reset and `PROGRAMN` budgets (doc/budgets.rst, doc/clocks.rst,
   doc/flash.rst).
6. **Release checks not done in full.** Full-length line-rate runs from a clean checkout are not
   run (the line-rate cases run 5 ms). The netlist smoke test (`make tb-netlist`) runs the case
   `short` without its lost-clock, link-reset and cell-reset events, because their checks go through
   the simulation stand-in master, which is not in the netlist (runs/tb/netlist.md).
7. **Accesses on the simulation stand-in.** The read in the first cycle after a cell, link or
   reference reset and the polls that time a lost clock against 1 us and 5 us use the stand-in
   master, because a UDP command takes about 2 us; these checks therefore say nothing about the
   management port's timing.
8. **Planted fault W10** (writer throughput under slow grants) is caught by `make cell-plant`
   through the writer testbench, but not by the new writer-rate check, because W10 still leaves
   the writer at 8.71 M words/s, above the 7.78 M words/s the write-load figure needs. The
   rate check catches the added plant W17 (runs/tb/checks.md).
9. **Not built:** the field upgrade with per-port histograms of frame length and inter-arrival
   time (register target 5 answers `rb_err`).
10. **Weaknesses found and kept listed:**
   - A bridge access refused after a time-out could still be performed if the far clock stops
     without a reset and restarts within two far cycles of the time-out.
   - The stamp offset is measured per run (19.5 to 22.0 ns across runs), not once a build.
   - A queued frame dropped by a flush counts in both `FRAMES_QUEUED` and `DROP_FLUSH`, by rule.
   - `RX_DROP_BUSY` and the management receive FIFO overflow are not exercised at the top level,
     only in the unit tests, and MDIO only in the four-state run; no case reaches
     `DROP_NO_DESCRIPTOR`.
   - The merge's shortest release interval is exactly the required 6 cycles, with no margin.
   - The PPS loop is tested at the top level only with a shortened second. A time 0.5 s ahead takes
     about 1,140 s to slew out.
   - The PPS proportional term rounds toward minus infinity, so over real seconds a positive error
     of up to 15 ns gets no proportional correction, and lock at -50 ppm takes 31 s of the 40 s
     allowed. Where the sampling phase moves from edge to edge, the measured error spreads over 8 ns
     and an edge near the 12 ns lock window restarts the lock count (in the case `pps_ref_reset` an
     edge at 14 ns delayed lock after the reference reset by three edges).
   - A burst of fewer than about ten bytes on the management port, cut by a receive reset just
     after its end, can be lost uncounted.
   - Several units exceed the requirements' LUT estimates (`make utilization`); the total is
     46,167 LUT-equivalents against 43,600.
   - The receive time sample of port 0 was placed mid-die on seed 1 of r6 and missed its receive
     clock by 1.6%; no other run showed it.
   - The ABC binary of this Yosys stops on an assertion in its `&mfs` step on the full netlist, so
     the flow maps without `&mfs` and fails on any ABC stop (runs/top/synth-abc.md).
   - The cell and link register reads answer three and two cycles after `lb_req`, and the
     management and flash targets one cycle later than the time base, so the command engine takes
     50 + 11 n cycles for a READ of n words on the time base and 50 + 12 n on targets 3 and 4.
   - `RELEASE` and `COMMIT` change with every commit, so `make synth` and every target after it
     (place and route, budgets, bitstream) run again after any commit, documents included.
11. **Run-time receive delays partly tested.** `tb_rx_delay` (in `make top-models-test`) and the
   case `rx_delay_sweep` cover DR-35 to DR-39 in simulation (runs/tb/rx-delay.md). The management
   port's sweep outside its window and a frame arriving at the reset's jump are not tested. The eye
   in simulation has one edge only, because the DELAYF and IDDRX1F models have no setup or hold
   window, so a step near a real window edge is not tried either.
   The DELAYF step size, the sense of `DIRECTION` and the shortest `MOVE` pulse are assumed, and the
   centring procedure has not been run on a board (runs/top/rx-delay.md).
12. **Final counter reads of the top-level cases.** On the tree of commit e87ae11 the case
   `equal_stamps` fails 40 checks (338 passed): the final register reads of the port counters
   fail, and the drop accounting that rests on them finds every counter at 0. The five PPS cases
   fail the same 40 checks on 016b084, with every PPS check passing (runs/capture/time_base_long.md).
   The cause has not been looked into.
