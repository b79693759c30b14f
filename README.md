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
| `make tb-full` | the full-length cases of tests/cases/full/ (20 ms of traffic each, outside CI), with wall time and load |
| `make tb-coverage TB_COVER_CASES="..."` | line coverage of rtl/ over the named cases |
| `make tb-plants` | every planted fault of the top-level harness must fail its case |
| `make tb-netlist`, `make tb-netlist-plant` | the case `short` on the synthesized netlist, its lost clock judged at the far end and the reads after its cell and link resets sent over UDP (about 50 min) |
| `make tb-fourstate`, `make tb-fourstate-plants` | four-state Icarus run of the top level after reset, idle and then with traffic, and its planted faults |
| `make time-base-long`, `make time-base-long-plant` | the time base alone in Verilator for 5 s after PPS lock at +50 and -50 ppm, about 9 min (outside CI), and the same with the trim sign flipped |
| `make model`, `make model-planted` | both Murphi models, and each with its planted bug (outside CI) |
| `make synth`, `make pnr SEEDS="1 2 3 4" -j4` | full synthesis, floorplan, and place and route a seed with the histogram keep-out; a seed passes when nextpnr, the clock report, the crossing check and the keep-out check pass |
| `make release` | the release from its own folder: synthesis, place and route of the committed seed, budgets, bitstream, flash image, field-update image with its boot test, and pin list, with the SHA-256 of each in build/release/release.txt |
| `make budgets`, `make budgets-plant` | RGMII budgets from the routed seed, checked against `RX_DELAY_TAPS` and the routed DELAYF settings, with the management transmit clock to pad and a check of both PLLs' reference route, and the planted faults of these checks |
| `make pin-list` | the board designer's pin list in build/, checked to cover every port of the pin file |
| `make utilization` | LUT, FF and EBR by unit beside the requirements' estimates |
| `make bitstream` | packs the committed seed's routed configuration with ecppack as the one release bitstream, uncompressed and set for the quad SPI boot, which the flash images hold |
| `make flash-image`, `make flash-image-boot` | the flash image that manufacture writes, built with ecppack and ecpmulti, and the boot test on it (outside CI) |
| `make field-update-image`, `make field-update-boot` | the flash of a release 1.0 board after the update (release 1.0 rebuilt in a worktree and checked against its recorded SHA-256, its shipping area byte for byte, this tree's bitstream as the primary), and the boot test on it that names each loaded bitstream by its bytes; both run in `make release` |
| `make field-update-answers`, `make update-path-diff` | each tree's own testbench asked over UDP for `HIST_LAYOUT` and `HIST_READ` (this tree answers, release 1.0 refuses), and the diff of the flash update path against release 1.0 |
| `make flash-image-plant` | planted faults of the image flow (MCLK too fast, one-line SPI mode, wrong jump address) |
| `make ooc UNIT=module FREQ=MHz` | one unit placed and routed out of context |
| `make ref-ooc` | the reference-clock logic out of context on seeds 1 to 3 at 169 MHz (`REF_OOC_MGMT=1` with the whole management port) |
| `make top-plant`, `make top-xbuf-plant` | planted faults of the flow checks, the primitive models and the crossing buffer |
| `make top-identity-plant` | synthesis identity refused without git or with a malformed `RELEASE` file |
| `make mutation-draw N=k SEED=s` | appends k planted-fault rows to tests/mutation/table.tsv |
| `make host-test`, `make host-plants` | the host tool's tests against the protocol model server, and its planted faults |
| `make host-rtl`, `make host-rtl-plant` | the host tool through the top-level testbench's relay to the management pins (about 1 min) |

`build/` is where every target writes. The full-size runs (`make pnr`, `make release`, `make
tb-all`, `make tb-full`, `make tb-netlist`, `make model`, `make time-base-long`) are outside CI.

## Status

This is release 1.0 of the base image, the one that boards ship with; its pin file and register map
are the ones that the field upgrade must keep. The figures below come from the run records under
runs/, each of which names its commands, its tree and the machine load. The RTL of the release is
that of commit 6ed384c; later commits change the floorplan's keep-out area, the testbench's netlist
mode, the release recipe, documents, run records and test targets only. The place-and-route figures
come from run r11 (commit fb6167e, the release flow with the keep-out on the left edge). The
top-level cases, the line coverage and the full-length runs used trees whose rtl/ equals the
release's (commits f5bfefa and 6ed384c).

### Built

- Eight capture ports (RGMII receive through DELAYF and IDDRX1F, CRC-32, start stamp from a
  compensated time copy, oversize close, cell words, a 32-bit skip count reported 63 a word,
  lost-clock watchdog) with a crossing buffer whose 512-word block RAM runs on `cell_clk` behind a
  16-word distributed-RAM stage.
- Run-time receive delays: `rx_delay_ctrl` steps the five DELAYF of each of the nine receive ports
  one tap at a time toward the target in its `RX_DELAY` register, through a `ref_clk` stage beside
  the pins, and loads `DEL_VALUE` at a reference reset. The centring procedure and the board
  settings sector (flash sector 254) are in the specification.
- `RELEASE` and `COMMIT` identity registers, filled at synthesis from the `RELEASE` file and git by
  `flow/identity.py`, which stops synthesis without git.
- The 16-bank cell buffer (64 DP16KD) with a registered write grant, the allocator (free FIFO with
  prefetch, SECDED link table, one-step discard of whole chains, registered grants), eight ingress
  writers, eight descriptor FIFOs, the 8-way (stamp, port) merge, reassembly with free on read, and
  a registered copy of the flush at every unit.
- 64-bit port counters (12 a port) kept by read-modify-write in block RAM with small fabric deltas,
  read from a snapshot copy that one register write takes at one cell cycle, with a load rule; the
  snapshot strobe is brought out for the histogram upgrade.
- The LVDS link (output FIFO read through the EBR output register, framing, idle words, credit,
  restart, ODDRX2F gearing of all lanes on the left side on one edge clock, a frame pair for each
  bank, and a start-up sequence that stops the edge clock while the divider and the gearing leave
  reset).
- The management port: RGMII receive and transmit, ARP, IPv4, ICMP echo, UDP command protocol with
  a retry store, the command engine as the only register-bus master, MDIO for the nine PHYs, PHY
  reset under register control, and 15 counters.
- The time base with PPS discipline (rate trim, forward step, slew of a time that is ahead, missing
  and early pulse flags, a tracking switch and a lock status that is set only within 12 ns).
- The flash controller (quad SPI through USRMCLK, read ID, read, page program, sector erase, status
  polling, refusal of any erase or program in the shipping image's area and the jump page sector,
  a writable board settings sector, CRC check read back from the flash, reboot through
  `programn_out` only after a good check), and the manufacture image built with ecppack and
  ecpmulti in the layout those tools write.
- Clock generation (two PLLs at fixed sites, one ECLKSYNCB, CLKDIVF, twelve global clocks with the
  nine pin-clock buffers written in the top level), reset synchronizers, the pin file and its
  generator, the board pin list, an EBR floorplan and a keep-out area for the histograms.
- A host tool for network operations (tools/massicot.py, Python standard library only, user guide
  in doc/host_tool.rst): registers, counters through a snapshot, identity and status, MDIO, time
  and PPS, receive-delay centring and the saved settings, and the field update with retries,
  read-back, check and reboot.
- Behavioural models of every ECP5 primitive used (sim/ecp5/) and of the QSPI flash and the boot
  rule (sim/flash/), all written here.
- The C++ reference model with a model of the management port (refmodel/) and a UDP server around
  it for the host tool's tests, the self-checking Verilator testbench of the real top level
  (tb/top/, 38 cases in tests/cases/ and four full-length cases in tests/cases/full/), unit
  testbenches for every unit, and two Murphi models.

### Met

| check | result | run record |
| --- | --- | --- |
| top-level cases | 38 of 38 pass on f5bfefa, every register access through UDP on the management pins except the cycle-exact reads listed below | runs/tb/all-cases.md |
| full-length runs, 20 ms | 64- and 65-byte frames at line rate on all eight ports at +/-100 ppm, a jumbo mix, and 66 bursts of eight 9,000-byte frames with short frames behind an earlier jumbo: every record byte-identical and in order, latency judged on every record (at most 62.9 us), no drop, free count 2,048 after every burst (on 6ed384c, 956 to 1,136 s a case) | runs/tb/full-length.md |
| the five far-end checks | records exact and in order, free count back to 2,048, latency bound, and lost-clock recovery judged at the far end in every case; histograms not built | runs/release/1.0.md |
| port counters | 64 bits, snapshot at one cycle: 42 snapshots over UDP during line-rate traffic equal the testbench's shadow count in all 192 words, and the final one the model; a carry past bit 31 after a load; unit test 16 of 16 with 16 plants caught | runs/tb/counters.md |
| stamp offset | one design constant, 20 ns after the time base at the SFD's first edge at the pins; every stamp of every case within +/-16 ns of it (middles 19.98 to 20.03 ns) | runs/tb/far-end.md |
| lost clock at the far end | the first record held back only by the stopped port reaches the far end within 5 us plus the derived transfer time (last word 0.78 to 1.40 us after the stop), and a `FREE_COUNT` read over UDP shows the cells back | runs/tb/far-end.md |
| run-time receive delays | `tb_rx_delay` 552,825 checks on all 45 DELAYF with 9 plants caught; `rx_delay_sweep` moves a skewed port's delay over UDP and sees frames lost outside the eye and none inside | runs/tb/rx-delay.md |
| management replies | every ARP, echo and command reply byte for byte with its FCS; the 15 management counters exact in every case | runs/tb/management.md |
| flash update and image | good update then reboot boots the primary; cut update falls back to the shipping image; corrupt page refused at the check; shipping area refused and unchanged; the manufacture image from ecppack and ecpmulti boots in the boot model, and a cut update falls back | runs/tb/management.md, runs/flash/image.md |
| host tool | 32 tests against the protocol model server and 14 plants caught; a small image updated, checked and rebooted through the RTL's management pins, 10 of 10 steps | runs/host/tool.md |
| PPS | lock at +50 and -50 ppm, forward step, slew with time never going back, missing PPS, reference reset, stamps within +/-16 ns (period 1 s / 1,024 at the top level); over real seconds the time base alone locks 28 s (+50 ppm) and 31 s (-50 ppm) after the first edge and stays within +/-16 ns of true time at every cycle of the 5 s after lock | runs/capture/time_base_long.md |
| drop accounting | every per-cause counter exact except the windows the specification names | runs/tb/checks.md |
| line coverage of rtl/ | 95.1 % (3,146 of 3,308 lines) over 30 cases on f5bfefa | runs/tb/all-cases.md |
| four-state run | no pin X or Z after reset in a 60 us Icarus run with frames on four capture ports, six UDP commands with their replies byte for byte, an MDIO read and a flash read, 43 of 43; 13 of 13 plants caught | runs/tb/fourstate.md |
| netlist smoke test | the case `short` with every event on the synthesized netlist, lost clocks judged at the far end and the reads after the resets sent over UDP: 6,253 passed, 0 failed on 7439d33 | runs/tb/netlist.md, runs/tb/far-end.md |
| Murphi models | both pass (alloc_pipe 139 s, merge_msg 140 s); each fails on its planted bug | runs/model/record.md |
| floorplan | the keep-out area and its 18 EBR sites free on every routed seed of r11; a cell planted inside fails the check | doc/floorplan.rst, runs/top/floorplan.md |
| crossings, hold, globals | every crossing inside its bound, no hold violation, all twelve clocks on globals, on every seed of r8, r10 and r11 | runs/top/pnr-release.md |
| RGMII receive budgets | every port closes with its `DEL_VALUE`, PHY delay, board skew and tap size marked assumed; every other interface has its budget | doc/budgets.rst, runs/top/rx-delay.md |
| pin file and pin list | 92 ports with LOC and IO_TYPE; ten clocks on PCLKT pins; 112 pins listed for the board with bank, VCCIO, I/O type, pair and termination | `make lpf-check`, doc/pins.rst, doc/pin_list.rst |
| utilization | 43,662 LUT-equivalents against the 43,600 estimate, 119 EBR against 121 (table below) | runs/release/1.0.md |
| planted faults | table rows 1 and 3 to 7 caught (row 2 retired with its line); every area's own plants caught | runs/ci/checks.md and each area's record |
| CI | `.ci/run` on a clean clone of 7439d33: 17 passed, 0 failed in 2,608 s with installs, at a load of 9 to 19 beside five place-and-route runs; rows 8 to 10 of the planted-fault table were run apart, 9 of 9 caught | runs/ci/checks.md |

### Place and route of the release

Run r11 on commit fb6167e, four seeds side by side, static placer, router1, with `ref_clk`
constrained at 127 MHz so that the PLL clocks keep their period jitter (runs/top/pnr-release.md).
Every seed meets every clock and hold, with all twelve clocks on globals, 23 of 23 crossings
inside their bounds and the histogram area free. `make release` on a clean clone of 7439d33 gave
seed 1 the same figures and packed the bitstream and the flash image (runs/release/1.0.md).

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

Utilization of r11 seed 1: 45,994 TRELLIS_COMB (55.0%), 32,333 TRELLIS_FF (38.7%), 119 DP16KD, 12 DCCA.

Utilization of the release RTL by unit (`make utilization` on 6ed384c, LUT-equivalents from a
synthesis that keeps the hierarchy):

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

### Open

These are the known issues, each with its reason. None is waived.

1. **Cell core alone at 120 MHz.** Out of context the cell core with the per-unit flush copies
   reached 118.01, 120.29, 127.99 and 126.66 MHz on seeds 1 to 4 (tree of commit 471035e, before
   the counter store), limited on seeds 1 and 3 by the cell registers' counter read select, which
   the counter store has since replaced. The cell core with the counter store reached 129.87 MHz on
   seed 2; its seed 1 placed with 40% more wire and was stopped unrouted after 5,462 s. The merged
   cell core was not run alone (runs/top/timing-fixes.md, runs/cell/counters.md). In the full
   design `cell_clk` keeps 10.9% or more over its jitter-charged target on every seed of r11.
2. **Link clock transfer in bank 7.** Every lane sits on the left, and one ECLKSYNCB drives bank 6
   directly and bank 7 through the neighbour input of its edge-clock selector, with the CLKDIVF on
   bank 6. No published figure bounds the SCLK-to-ECLK skew that the gearing tolerates. In bank 7
   the neighbour input is assumed to stay inside bank 6's own spread, and its sub-bit lateness is an
   assumed 0.40 ns of the lane-skew budget. A whole-word shift of bank 7 is absorbed by its own
   frame pair (DR-22), and the divider and the gearing leave reset while the edge clock is stopped
   (DR-23), but that sequence is checked on the project's own primitive models only and its order
   is the vendor's as recalled, not from a stored document.
3. **Management port out of context.** With the slot RAMs read through the EBR output register the
   port reaches 170.79, 177.75 and 171.44 MHz on seeds 1, 2 and 4 against 166 MHz; on seed 3 the
   static placer did not settle its block RAMs in 33 minutes and was stopped
   (runs/top/timing-fixes.md).
4. **External figures assumed.** The RGMII budget's data-sheet window, DELAYF tap size, direction
   sense and shortest `MOVE` pulse, PHY internal delay and board skew; the lane-skew budget's FPGA
   output window, board match and far-end figures; the PLL input limits and output jitter behind
   the 127 MHz constraint; the flash output time and the MCLK choice; and the device's boot
   behaviour with the images that ecppack and ecpmulti write (preamble search, switch to quad read,
   jump after a failed load, `PROGRAMN` loading the next-boot address) are taken from recalled
   data-sheet figures or from the tools' output, not from stored vendor documents, and none is
   measured on a board (doc/budgets.rst, doc/clocks.rst, doc/flash.rst).
5. **Release checks not done in full.** `make release` ran from a clean clone and passed, and
   the boot model booted its flash image (9 of 9), but the summary's commit line came out empty,
   since fixed in the recipe (runs/release/1.0.md). The full-length cases ran on the RTL model, not
   on the netlist. The time base ran over real seconds only at exactly +50 and -50 ppm,
   with no PPS jitter.
6. **Accesses on the simulation stand-in.** The read in the first cycle after a cell, link or
   reference reset uses the stand-in master, because a UDP command takes about 2 us. The lost-clock
   times are judged at the far end as well, and on the netlist only there.
7. **Planted fault W10** (writer throughput under slow grants) is caught by `make cell-plant`
   through the writer testbench, but not by the writer-rate check, because W10 still leaves the
   writer at 8.71 M words/s, above the 7.78 M words/s the write-load figure needs. The rate check
   catches the added plant W17 (runs/tb/checks.md).
8. **Not built:** the field upgrade with per-port histograms of frame length and inter-arrival
   time (register target 5 answers `rb_err`). Its area, EBR sites, clock domain and snapshot strobe
   are reserved (doc/floorplan.rst).
9. **Weaknesses found and kept listed:**
   - A bridge access refused after a time-out could still be performed if the far clock stops
     without a reset and restarts within two far cycles of the time-out.
   - A queued frame dropped by a flush counts in both `FRAMES_QUEUED` and `DROP_FLUSH`, by rule.
   - `RX_DROP_BUSY` and the management receive FIFO overflow are exercised in unit tests only, and
     MDIO at the top level only in the four-state run, whose PHY answer is the testbench's own; no
     case reaches `DROP_NO_DESCRIPTOR`.
   - The merge's shortest release interval is exactly the required 6 cycles, with no margin.
   - The stamp offset of 20 ns holds on the device only while the routed delay of the time reload
     toggle stays under 10.81 ns, which no script reads from the routed design; on assumed figures
     the side ports stamp up to 0.62 ns later than the top ports.
   - The far-end lost-clock bound allows 0.3 us of fixed transfer, about 80 ns above what was
     measured. Under traffic the free count read over UDP is judged within a range of up to 47
     cells, and the second stop of `lost_clock_queued` cannot be judged at the far end.
   - Port counters: the [8] timing and the ignored writes are checked in the unit test only; at the
     top level the snapshot cycle is pinned only by the few snapshots that traffic meets in the
     write cycle and the next (4 and 9 of 42); the delta widths rest on a tested, not proved,
     192-cycle bound; the store takes 4 EBR against the 2 estimated.
   - Receive delays: a frame at a tap outside the eye loses its SFD and is counted nowhere, and a
     move across the eye's edge put one frame in `DROP_ABORT`, which the specification's wording
     does not name. The image does not apply the saved taps by itself; the host tool does after
     boot. The management port's own sweep outside its window is not tested.
   - The PPS proportional term rounds toward minus infinity, so lock at -50 ppm takes 31 s of the
     40 s allowed; an edge whose first synchronizer flop resolves late reads 8 ns low, which the
     12 ns lock window does not cover. A time 0.5 s ahead takes about 1,140 s to slew out.
   - A burst of fewer than about ten bytes on the management port, cut by a receive reset just
     after its end, can be lost uncounted.
   - The E13 route into the reference clock buffer varies from 0.57 to 1.10 ns between runs and is
     checked only against 1.5 ns; TXC follows the oscillator's duty cycle, so the board needs a
     48 to 52% part; the QSPI chip-select hold has no margin at the mixed corner.
   - The four-state run misses 24 other unreset registers on its paths, which the design loads
     before use and Icarus resolves optimistically.
   - The host tool's test server and the tool were written from the same map, so a shared misreading
     would pass; through the RTL the MDIO value, `delay-centre` and the counter rate mode were not
     run.
   - The top-level harness's flash update programs pages 1 to the last and then page 0, not from
     the last page down as the flash note and the host tool do; the boot model reads no compressed
     bitstream.
   - The ABC binary of this Yosys stops on an assertion in its `&mfs` step on the full netlist, so
     the flow maps without `&mfs` and fails on any ABC stop (runs/top/synth-abc.md).
   - The command engine takes 50 + 13 n cycles for a READ of n words on the time base and on
     targets 3 and 4; every access starts a cycle after a registered decode.
   - `RELEASE` and `COMMIT` change with every commit, so `make synth` and every target after it
     run again after any commit, documents included.
   - Several units exceed the requirements' LUT estimates (table above).
10. **Run-time receive delays partly tested.** `tb_rx_delay` and `rx_delay_sweep` cover DR-35 to
   DR-39 in simulation. A frame arriving at the reset's jump back to `DEL_VALUE` is not tested, and
   the simulated eye has one edge only, because the DELAYF and IDDRX1F models have no setup or hold
   window. The centring procedure has not been run on a board (runs/tb/rx-delay.md).
