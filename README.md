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

`make ci` lints all RTL and runs, in five lanes side by side: the unit tests of every unit (capture
and time base, cell buffer, cell core with the writers' histogram events, histogram unit, link,
management network layer and command engine, flash controller, flash and boot models, crossing
buffer, link start-up sequence and primitive models), the reference model's tests, the host tool's
tests, the testbench edge check with its plants, the pin-file check, the short top-level testbench
through the real management port with its histograms checked bin for bin, a four-state run of the
top level in Icarus, synthesis of the whole design with nextpnr packing, the reset levels across
clocks on that netlist, the proof of the held-flag copy, the proofs of the link's late staging ring
and its FIFO count, the proofs of the cell core change, the frozen pin file and clock plan against
release 1.0, the identity rule, the histogram area constraint on a small design, a seed stopped by
its time limit, the size growth over release 1.0 with their plants, and the planted-fault table. It
ends with `N passed, N failed`, one count a step. `bash .ci/run` installs what the tests use (apt
packages included) and then runs `make ci`, as CI does on a clean checkout.

## Other targets

| target | what it does |
| --- | --- |
| `make tb-top CASE=name` | one top-level case from tests/cases/ |
| `make tb-all` | every top-level case |
| `make tb-full` | the full-length cases of tests/cases/full/ (20 ms of traffic each, outside CI), with wall time and load |
| `make tb-coverage TB_COVER_CASES="..."` | line coverage of rtl/ over the named cases, each unit folder on its own line and the total against 90%; fails on a failed case or a total under 90% |
| `make tb-plants` | every planted fault of the top-level harness must fail its case |
| `make tb-netlist`, `make tb-netlist-plant` | the case `short` on the synthesized netlist, its lost clock judged at the far end, the reads after its cell and link resets sent over UDP, and its final freeze read by `HIST_READ` and compared bin for bin (about 50 min) |
| `make tb-netlist-hist-plant` | the netlist binary of `make tb-netlist` again, with one bin read wrong before the histogram comparison, which must fail alone (about 7 min) |
| `make tb-fourstate`, `make tb-fourstate-plants` | four-state Icarus run of the top level after reset, idle and then with traffic, and its planted faults |
| `make time-base-long`, `make time-base-long-plant` | the time base alone in Verilator for 5 s after PPS lock at +50 and -50 ppm, about 9 min (outside CI), and the same with the trim sign flipped |
| `make model`, `make model-planted` | both Murphi models, and each with its planted bug (outside CI) |
| `make synth`, `make pnr SEEDS="1 2 3 4" -j4` | full synthesis, floorplan, and place and route a seed with the histogram cells inside their area and the base outside; a seed passes when nextpnr, the clock report, the crossing check, the floorplan check and the frozen check pass; nextpnr is stopped and the seed fails after `NEXTPNR_TIMEOUT` (4 h) |
| `make release` | the release from its own folder: synthesis, place and route of the committed seed, budgets, bitstream, flash image, field-update image with its boot test, and pin list, with the SHA-256 of each in build/release/release.txt |
| `make budgets`, `make budgets-plant` | RGMII budgets from the routed seed, checked against `RX_DELAY_TAPS` and the routed DELAYF settings, with the management transmit clock to pad and a check of both PLLs' reference route, and the planted faults of these checks |
| `make pin-list` | the board designer's pin list in build/, checked to cover every port of the pin file |
| `make utilization` | LUT, FF and EBR by unit beside the requirements' estimates |
| `make bitstream` | packs the committed seed's routed configuration with ecppack as the one release bitstream, uncompressed and set for the quad SPI boot, which the flash images hold |
| `make flash-image`, `make flash-image-boot` | the flash image that manufacture writes, built with ecppack and ecpmulti, and the boot test on it (outside CI) |
| `make field-update-image`, `make field-update-boot` | the flash of a release 1.0 board after the update (release 1.0 rebuilt in a worktree and checked against its recorded SHA-256, its shipping area byte for byte, this tree's bitstream as the primary), and the boot test on it that names each loaded bitstream by its bytes; both run in `make release` |
| `make field-update-answers`, `make update-path-diff` | each tree's own testbench asked over UDP for `HIST_LAYOUT` and `HIST_READ` (this tree answers, release 1.0 refuses), and the diff of the flash update path against release 1.0 |
| `make flash-image-plant` | planted faults of the image flow (MCLK too fast, one-line SPI mode, wrong jump address) |
| `make hist-test`, `make hist-plant` | the histogram unit and the writers' histogram events against models written from the specification, and their 25 planted faults (about 45 min) |
| `make hist-smoke`, `make hist-smoke-plant`, `make hist-ooc` | the histogram unit's own smoke test and its plants, and the unit alone out of context at 120 MHz on seeds 1 to 3 |
| `make cell-ooc`, `make cell-ooc-base` | the cell core out of context at 120 MHz, with the histograms and as release 1.0 has it |
| `make frozen-check`, `make frozen-plant` | the pin file and clock plan against release 1.0 (flow/release_1.0.json), and its plants |
| `make top-area-probe`, `make floorplan-plant` | the histogram area constraint on a small design, and the floorplan check's plants |
| `make pnr-timeout-plant` | a seed given 30 s must end as `nextpnr exit 124` and fail |
| `make utilization-plant`, `make pnr-checks` | the growth limit's plants; every per-seed check again on seeds already routed |
| `make release-base`, `make release-base-check` | release 1.0 rebuilt from its commit in a worktree, and its results against the recorded SHA-256 |
| `make flash-trace-compare FLASH_TRACE_REF=commit` | the flash controller's bus answers and pins in every cycle of the slow unit run against another commit's controller, with both driven alike |
| `make tb-edge-check`, `make tb-edge-check-plant` | every unit testbench searched for assignments to design inputs at a rising clock edge, and three plants that each put one such line back in a copy |
| `make host-model-plants` | planted faults of the protocol model server |
| `make ooc UNIT=module FREQ=MHz` | one unit placed and routed out of context |
| `make ref-ooc` | the reference-clock logic out of context on seeds 1 to 3 at 169 MHz (`REF_OOC_MGMT=1` with the whole management port) |
| `make top-plant`, `make top-xbuf-plant` | planted faults of the flow checks, the primitive models and the crossing buffer |
| `make reset-crossings`, `make reset-crossings-plant` | every load of a reset level or held flag in logic of another clock, on the synthesized netlist, must be an asynchronous set or reset pin or the first flop of a two-flop synchronizer; and its plants (two rewired netlists, two planted RTL changes on a small probe, a missing module and a missing clock pair) |
| `make fifo-count-proof`, `make fifo-count-proof-plant` | proof with independent clocks that the link's output FIFO count never overstates, covers the shown word and equals the one-cycle decode's count a read edge later, and its plant (the group sums left out) |
| `make cell-change-proof`, `make cell-change-proof-plant` | the cell core's FIFO head, pop copies, walk request and allocator flags proved equal to the core of 0809b0b in nine proofs, and one plant a proof |
| `make late-ring-proof`, `make late-ring-proof-plant` | proof by k-induction that the link sends the words of the link of 8cdb54a one `link_sclk` cycle later and is otherwise equal, on a shared free output FIFO, and its three plants |
| `make hold-copy-proof`, `make hold-copy-plant` | proof by induction that the copy of a held flag equals the flag in every cycle, and its plant (the copy reset to the wrong value) |
| `make equiv EQUIV_FILE=file EQUIV_REF=commit [EQUIV_PARAMS="-set NAME value ..."]`, `make equiv-plant` | one RTL module proved equal in every cycle, register for register, to its source at another commit, at the given parameters (yosys `equiv_simple`, other modules and the device primitives as black boxes, memories mapped), and its plant (a capture-port skip threshold moved by one bit) |
| `make top-identity-plant` | synthesis identity refused without git or with a malformed `RELEASE` file |
| `make mutation-draw N=k SEED=s UNDER=folder` | appends k planted-fault rows to tests/mutation/table.tsv, drawn from the RTL under the folder (rtl/ by default) |
| `make host-test`, `make host-plants` | the host tool's tests against the protocol model server, and its planted faults |
| `make host-rtl`, `make host-rtl-plant` | the host tool through the top-level testbench's relay to the management pins (about 1 min) |

`build/` is where every target writes. The full-size runs (`make pnr`, `make release`, `make
tb-all`, `make tb-full`, `make tb-netlist`, `make model`, `make time-base-long`) are outside CI.

## Status

Release 1.0 of the base image is the one that boards ship with (runs/release/1.0.md). Its pin file,
clock plan, floorplan and register map are frozen, and the field upgrade with per-port histograms
closes on them. Release 1.1, the image that carries the upgrade to the field, was made by `make
release` from a clean clone of commit 8681e70 (runs/release/1.1.md): seed 1 meets every clock, and
the field-update image with its bitstream as the primary boots it on a release 1.0 flash. Unless a
row says otherwise, the figures below come from trees whose rtl/ equals that of 8681e70 and from
run r15 on that commit. Each run record under runs/ names its commands, its tree and the machine
load.

Since the release the RTL has changed in eight places, each with its own record. `rx_delay_ctrl`
decodes its register writes into its bus stage (runs/top/ref-logic-ooc.md). Each crossing buffer
gives the cell core a copy of its read side's held flag from a flop of its own, proved equal to the
flag (runs/top/pnr-upgrade.md, r16 and r17). `time_base` keeps a PPS edge's phase in units of
2^-`PERIOD_SHIFT` ns, so the testbench's 1/1,024 s period is exact, and yosys proves it equal to the
released module at the device's parameters (runs/capture/pps-second-edge.md). Four PPS cases and a
check of testbench drives at the clock edge were added. `mgmt_regs` decodes every read source into
its bus stage (runs/top/ref-logic-ooc.md). The link's `in_ready` comes from staging registers only,
the output FIFO's read-count terms are one carry chain each, proved equal to the earlier module, and
the FIFO decodes its write pointer over two read cycles (`COUNT_STAGE`), so its count shows a word a
cycle later (runs/link/ready-chain.md). The link's staging ring and word mux run a cycle behind the
staging flags, from registered copies of them, so the link sends the same words a `link_sclk` cycle
later, proved against the link before it (runs/link/late-ring.md, runs/link/late-ring-proof.md).
In the cell core, each descriptor FIFO enables its head from a register and pops from its own copy
of the merge's pop, and reassembly and the allocator take their walk decisions from registers, with
no change at any port of the core, so the core meets 120 MHz out of context (runs/cell/ooc-hist.md).
The RTL was last changed in 855ffad, the cell core, and its place and route (r23) meets every clock
on all four seeds. The build-input commits after it add proofs to CI and change the synthesized
design only in its `COMMIT` value.

### Built

- Eight capture ports (RGMII receive through DELAYF and IDDRX1F, CRC-32, start stamp from a
  compensated time copy, oversize close, cell words, a 32-bit skip count reported 63 a word,
  lost-clock watchdog) with a crossing buffer whose 512-word block RAM runs on `cell_clk` behind a
  16-word distributed-RAM stage.
- Run-time receive delays: `rx_delay_ctrl` steps the five DELAYF of each of the nine receive ports
  one tap at a time toward the target in its `RX_DELAY` register, through a `ref_clk` stage fixed
  beside the pins, and loads `DEL_VALUE` at a reference reset.
- `RELEASE` and `COMMIT` identity registers, filled at synthesis by `flow/identity.py` from the
  `RELEASE` file and the last commit that changed a build input, so a commit of documents or records
  synthesizes nothing again.
- The 16-bank cell buffer (64 DP16KD), the allocator (free FIFO with prefetch, SECDED link table,
  one-step discard of whole chains), eight ingress writers, eight descriptor FIFOs, the 8-way
  (stamp, port) merge, reassembly with free on read, and a registered copy of the flush at every
  unit.
- 64-bit port counters (12 a port) kept by read-modify-write in block RAM, read from a snapshot copy
  that one register write takes at one cell cycle, with a load rule. A frame refused a cell is now
  counted at its end word, so `DROP_NO_CELL` counts good frames only.
- Per-port histograms of frame length (214 bins from which the seven RMON ranges are sums) and of
  the time between frame starts (log-linear, eight bins an octave from 512 ns to 2^30 ns, with
  underflow and overflow), 35-bit saturating bins with a sticky flag a histogram, in 16 DP16KD with
  one read-modify-write sequencer a port, frozen by the counter snapshot write at the same cell
  cycle and cleared or loaded by the same write, lazily through a phase bit a bin. Events are binned
  at the writers (the interval as seconds difference times 10^9 plus nanoseconds difference) and
  reach the unit through two register stages. Register target 5 reads the frozen copy through a
  bridge of its own, and the command protocol's `HIST_READ` returns 64 bins in one reply.
- The LVDS link (framing, idle words, credit, restart, ODDRX2F gearing on one edge clock, a frame
  pair for each bank, and a start-up sequence that stops the edge clock while the divider and the
  gearing leave reset).
- The management port: RGMII receive and transmit, ARP, IPv4, ICMP echo, UDP command protocol with
  a retry store, the command engine as the only register-bus master, MDIO for the nine PHYs, PHY
  reset under register control, and 15 counters. Every reference register unit registers its read
  data and the bus its target select.
- The time base with PPS discipline (rate trim, forward step, slew of a time that is ahead, missing
  and early pulse flags, a lock status set only within 12 ns).
- The flash controller (quad SPI through USRMCLK, read ID, read, page program, sector erase, status
  polling, refusal of any erase or program in the shipping image's area and the jump page sector, a
  writable board settings sector, CRC check read back from the flash, reboot through `programn_out`
  only after a good check). One packed bitstream is the release's, the one that the flash images
  hold and the boot model loads.
- Clock generation (two PLLs at fixed sites, one ECLKSYNCB, CLKDIVF, twelve global clocks), reset
  synchronizers, the pin file and its generator, the board pin list, the EBR floorplan and the
  histogram area with its checks.
- A host tool for network operations (tools/massicot.py, Python standard library only, user guide
  in doc/host_tool.rst): registers, counters, identity and status, MDIO, time and PPS, receive-delay
  centring, the field update, and `massicot hist` (freeze, optional clear, all 16 histograms with
  their flags, RMON range sums, CSV), which says plainly when a board runs an image without
  histograms.
- Behavioural models of every ECP5 primitive used (sim/ecp5/) and of the QSPI flash and the boot
  rule (sim/flash/), all written here.
- The C++ reference model with a model of the management port (refmodel/) and a UDP server around
  it, the self-checking Verilator testbench of the real top level (tb/top/, 51 cases in tests/cases/
  and four full-length cases in tests/cases/full/), unit testbenches for every unit, and two Murphi
  models.

### Met

| check | result | run record |
| --- | --- | --- |
| top-level cases | 51 of 51 pass on 855ffad, the head's RTL, with 266,984 checks in 50 min with the build at three cases at a time beside place and route, as on ab7aca2 and 8cdb54a: the 46 of the release (259,048 checks on 8681e70 and on bfd8719 as well), four PPS cases and `lost_clock_sfd`; 50 of 50 with 266,570 checks on e39d26a; every register access goes through UDP on the management pins except the cycle-exact reads of Open item 3 | runs/tb/hist-cases.md, runs/capture/pps-second-edge.md, runs/link/late-ring.md |
| histograms bin for bin (the fifth far-end check) | every case freezes at least at its end and compares every bin of all 16 histograms and `HIST_FLAGS` with the model, read by `HIST_READ` on the management pins; no histogram undecided in any case | runs/tb/hist-cases.md |
| histogram cases | line rate with 64-byte frames at +100 and -100 ppm with nine freeze-and-clear writes (every port's length bins equal to its counted frames between snapshots), a jumbo mix with writes during the sweep (ignored by counters and histograms), drops for want of cells and descriptors and a flush, a bin loaded near 2^35 and saturated with the flag read over UDP, a lost clock in mid-frame, a cell reset with a read in its first cycle (refused) and a freeze after it, and a second boundary and a PPS forward step | runs/tb/hist-cases.md |
| full-length runs, 20 ms | 64- and 65-byte frames at line rate on all eight ports at +/-100 ppm, a jumbo mix, and 66 bursts of eight 9,000-byte frames with short frames behind an earlier jumbo, each with four freezes compared in full (64 of 64 histograms equal a case): every record byte-identical and in order, latency at most 62.9 us, no drop, free count 2,048 after each burst read (42 of 66), on 8681e70 with the same records, checks and latencies as on 2d7cf89 (rtl/ of r13), 463 to 561 s a case | runs/tb/full-length.md |
| histogram unit testbench, from the specification | `tb_hist_unit` 12 of 12 checks on seeds 1 to 3 (about 230,000 bins compared after each of 56 to 60 freezes a seed; busy at most 2,145 cycles against the 2,180 derived and the 4,096 specified), `tb_writer_hist` 8 of 8 (every length, the interval edges, the second boundary, the refusal rule); 25 planted faults caught, run in three batches | runs/hist/unit.md |
| histogram unit out of context | 164.69, 165.04 and 173.97 MHz against 120 MHz on seeds 1 to 3; 2,258 LUT-equivalents and 16 DP16KD | runs/hist/ooc.md |
| reference-clock logic out of context | 176.77, 181.79 and 171.12 MHz against 169 MHz (a third over 127) on seeds 1 to 3, and with the management port 175.90, 177.78, 174.13 and 178.35 MHz on seeds 1 to 4, after the RX_DELAY write decode was registered; the release 1.1 RTL missed on three of these seven runs (166.44, 168.92, 168.38 MHz) | runs/top/ref-logic-ooc.md |
| management port out of context | 177.37, 171.17, 170.82 and 176.55 MHz against 169 MHz on seeds 1 to 4 for the port alone, before release 1.1; the whole port with the reference logic as in the row above | runs/top/mgmt-ooc.md, runs/top/ref-logic-ooc.md |
| cell core out of context with the histograms | 130.16, 120.93 and 131.72 MHz against 120 MHz on seeds 1 to 3 on 855ffad (the fourth attempt), after three attempts that missed; seed 2 by 0.064 ns; the head's core before it 116.05 MHz on seed 1 and not routed on seed 2; release 1.0's core 137.16, 122.77 and 130.24 MHz | runs/cell/ooc-hist.md |
| size growth over release 1.0 | +3,454 LUT-equivalents (47,116 against release 1.0's 43,662) and +16 EBR (135 against 119), within the 4,360 and 16 allowed, in CI on f1615df (rtl/ of 855ffad); +3,345 (47,007) on 19f54bc (rtl/ of 8681e70); the routed TRELLIS_COMB of r23 seed 1, 49,734, is 3,740 above the release run's 45,994 | `make utilization`, runs/top/size-trim.md, runs/top/pnr-upgrade.md |
| frozen pin file and clock plan | the pin file's SHA-256, pin clock frequencies, timing targets, both PLLs' parameters and sites, the edge clock cells and twelve globals equal release 1.0's, before place and route and on every routed seed; each plant fails | runs/top/upgrade-checks.md |
| histogram area | on every seed of r15 the 3,975 histogram cells inside X 2 to 23, Y 51 to 92 and every base cell outside it, the unit's 16 EBR on 16 of the 18 sites; a cell planted on either side fails the check | runs/top/pnr-upgrade.md |
| crossings, hold, globals | 29 of 29 crossings inside their bounds on every seed of r15, the histogram bridge on rows of its own (1.71 to 2.05 ns); no hold violation; the twelve clocks on the globals of release 1.0 | runs/top/pnr-upgrade.md |
| time reload toggle | read from the routed SDF on every seed of r15, 5.60 to 5.91 ns at worst against the 10.81 ns bound | runs/top/pnr-upgrade.md |
| field update from release 1.0 | release 1.0 rebuilt from 7439d33 reproduces all seven recorded SHA-256s; a flash with release 1.0 as the shipping image and the release 1.1 bitstream (8681e70) as the primary boots the primary, and a cut update, a cut erase or a flipped bit boots release 1.0, each bitstream named by its bytes, inside `make release`; release 1.0's RTL refuses target 5 and answers `HIST_READ` with status 1, the release 1.1 RTL answers both | runs/release/1.1.md, runs/flash/field-update.md |
| testbench inputs at the clock edge | every unit testbench searched, 60 lines in 13 of them moved 1 ns after the rising edge; unit tests pass before and after, with identical logs except the capture port runs, whose receive side now starts 8 ns later; every plant of the six changed units caught, two cell rows equivalent as listed; `make tb-edge-check` finds none and catches its 3 plants, in CI | *Testbench inputs at the clock edge* |
| flash controller cycle comparison | the slow unit run on this controller and on that of 2375360 (before its decodes moved into the write stage): bus answer and pins equal in all 763,322 logged changes, inputs equal, none at a rising edge; flash unit tests 20, 20 and 2 passed; 32 of 32 flash plants caught, six of them in the comparison | runs/flash/trace-compare.md |
| update path | the diff of the flash controller, the command engine's flash handling and the host tool's update procedure against release 1.0, each change stated with its test | runs/release/update-path.md |
| host tool | 43 tests and 22 plants against the model server (10 server plants); `make host-rtl` on 19f54bc (rtl/ of 8681e70), 13 of 13 steps, `massicot hist` with and without a clear among them | runs/host/tool.md |
| stamp offset, lost clock, counters, receive delays, management replies, flash, PPS, drop accounting | as for release 1.0, in every case of the 46 of the release | runs/tb/far-end.md, runs/tb/counters.md, runs/tb/rx-delay.md, runs/tb/management.md |
| four-state run | 48 of 48 after reset with traffic, a freeze and histogram reads by `READ` and `HIST_READ` compared byte for byte (17 bins of two histograms), on the RTL of r13; 15 plants caught | runs/tb/fourstate.md |
| design faults mended for release 1.1 | RX_ER on any preamble byte or the SFD drops the frame (`DROP_ABORT`, `RX_CRC_ERRORS` on the management port), in `rx_er_preamble` the 64 capture frames with RX_ER dropped (`DROP_ABORT` 8 a port) and its 8 commands neither performed nor answered; offset 16'h01C of the management target reads zero with `rb_err`; each test seen to fail on the RTL before the mend | runs/capture/rx-er-preamble.md, runs/mgmt/unmapped-offsets.md, runs/tb/rx-er-offsets-tests.md |
| reset levels across clocks | every load of a reset level or held flag in logic of another clock is an asynchronous set or reset pin or the first flop of a two-flop synchronizer, on the synthesized netlist, in CI; 26 rows read as data before the mend, 0 after; each plant caught | runs/top/held-flags.md |
| RXC after a frame's last byte and after its SFD | a frame is kept when RXC runs 6 cycles after its last byte and dropped (`DROP_LOST_CLOCK`) with 1 to 5, and is not seen or counted when RXC stops before the first rising edge after its SFD, or 1 to 3 edges after it and stays stopped until the receive reset, measured at the pins by `tb_capture_tail` for 1 to 10 cycles and 0 to 8 edges on 02673d5 (stops held past the receive reset only; a stop of 1 to 3 edges that ends sooner gives `DROP_LOST_CLOCK`, read from the ingress writer and not run); `lost_clock_sfd` (414 checks, passed alone on 02673d5) shows the counters of stops 0 to 5 edges after an SFD | runs/capture/lost-clock-tail.md |
| planted faults | table rows 1, 3 to 13 and 15 caught (rows 11, 12 and 15 in rtl/hist), row 14 listed as equivalent with its reason; every area's own plants caught, the top-level harness's as below | runs/ci/checks.md |
| line coverage of rtl/ | 3,747 of 3,866 lines (96.9%) against 90% over 43 cases (release 1.0's 30, the seven `hist_*` cases, `rx_er_preamble`, four PPS cases and `lost_clock_sfd`) on 855ffad, the head's RTL, every unit at 91.4% or more, rtl/link 219 of 224, rtl/time 255 of 255, rtl/hist 194 of 194 and rtl/common 155 of 155; 3,738 of 3,857 on ab7aca2; 3,719 of 3,838 over the same cases on 8cdb54a; 3,708 of 3,828 over 42 cases on e39d26a; 3,665 of 3,813 (96.1%) over 38 cases on 8681e70 | runs/tb/coverage.md |
| netlist smoke test | `short` on the synthesized netlist of 855ffad, the head's RTL: 6,473 passed, 0 failed, as on ab7aca2, 8cdb54a, a84f533 and e39d26a, the final freeze's 16 histograms read by `HIST_READ` and equal bin for bin, the same count as on 8681e70, where the histogram plant was caught on the same binary | runs/tb/netlist.md, runs/link/late-ring.md |
| top-level harness plants | `make tb-plants` on 8681e70: 56 of 56 caught; on the RTL of bfd8719 with the PPS cases' five wrong expectations added, 61 of 61, and 61 of 61 again on a84f533, on 8cdb54a, on ab7aca2 and on 855ffad, the head's RTL, three at a time through `tb/top/run_plant.sh`, the count of results compared with the list | runs/tb/hist-cases.md, runs/link/late-ring.md |
| CI | `.ci/run` on a clean clone of f1615df (855ffad's RTL, with the proof steps) with an empty HOME, beside other runs at a load of 15 to 19: 25 passed, 0 failed, 987 s of steps and 16 min 32 s in all; on 780e422 (8cdb54a's RTL) on an idle machine, 443 s of steps and 7 min 26 s in all | runs/ci/checks.md |

### Place and route of the upgrade

Run r15 on commit 8681e70, the release 1.1 commit: seed 1 inside `make release` in a clean clone,
seeds 2 to 4 side by side, static placer, router1, `ref_clk` constrained at 127 MHz so that the PLL
clocks keep their period jitter, the histogram cells constrained into their area and the base cells
out of it (runs/top/pnr-upgrade.md). Every seed meets every clock and hold, with all twelve clocks on
the globals of release 1.0, 29 of 29 crossings inside their bounds, the histogram area clean and the
pin file and clock plan unchanged. The picture of the committed seed is runs/top/placement.png.

| clock | target | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- | --- |
| `ref_clk` | 127 MHz (125 and jitter) | 134.32 | 137.16 | 142.49 | 138.29 |
| `cell_clk` | 91.44 MHz (90 and jitter) | 101.46 | 101.36 | 98.84 | 98.14 |
| `link_sclk` | 152.44 MHz (150 and jitter) | 167.20 | 163.80 | 167.93 | 166.17 |
| `mgmt_rx_clk` | 125 MHz | 219.30 | 211.37 | 215.98 | 174.70 |
| receive clocks 0 to 7 | 125 MHz | 155.09 or more | 155.40 or more | 158.73 or more | 152.70 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| result lines (nextpnr, report, crossings, floorplan, frozen) | | all 0 | all 0 | all 0 | all 0 |
| router1 | | 904 s | 949 s | 1,044 s | 896 s |

Utilization of r15 seed 1: 49,721 TRELLIS_COMB (59%), 135 DP16KD, 12 DCCA. The run before it, r14 on
07bd0b2, met every clock on seed 3 only (`ref_clk` 124.55 MHz on seed 1, `link_sclk` 147.12 and
133.01 MHz on seeds 2 and 4); the register bus select and the link read data were made one LUT
level shallower for r15, and the output FIFO's ready chain behind the seed 4 miss was not changed
(Open, item 4). Release 1.0's place and route (r11, commit fb6167e) is kept in
runs/top/pnr-release.md and runs/release/1.0.md.

After the release, with the changes named in the status above:

| run, commit | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
| --- | --- | --- | --- | --- |
| r16, ed82c81 (decode) | `cell_clk` 90.63 FAIL | every clock | every clock | every clock |
| r17, bfd8719 (held-flag copy) | every clock | every clock | every clock | `link_sclk` 142.47 FAIL |
| r18, e39d26a (PPS phase units) | every clock | every clock | every clock | `ref_clk` 125.16 FAIL |
| r20, a84f533 (read select, ready, read count) | `link_sclk` 141.18 FAIL | every clock | every clock | every clock |
| r21, 8cdb54a (staged write pointer decode) | every clock | every clock | every clock | `link_sclk` 145.77 FAIL |
| r22, ab7aca2 (late staging ring) | every clock | every clock | every clock | every clock |
| r23, 855ffad (cell core head enable and walk decisions) | every clock | every clock | every clock | every clock |

r17 gave `cell_clk` 13% to 15% of margin on every seed (103.28 MHz or more), against 6.4% to 11.3% in
r16. r20 raised `ref_clk` to 137.44 MHz or more on every seed, with no worst path left in
`mgmt_regs`. r22 on ab7aca2 gives `link_sclk` 166.28 to 182.88 MHz (9.1% to 20.0% of margin,
against -4.4% to 6.6% in r21). r23 on 855ffad, the head's RTL, gives `ref_clk` 131.32 to 144.01,
`cell_clk` 97.30 to 103.57 (6.4% to 13.3% of margin, as in r22), `link_sclk` 164.02 to 186.39 and
`mgmt_rx_clk` 178.73 MHz or more; its seed 1 gives `ref_clk` 144.01, `cell_clk` 103.57, `link_sclk`
164.02 and `mgmt_rx_clk` 182.32 MHz with 49,734 LUT4, 36,495 flip-flops and 135 EBR. The worst
`cell_clk` paths of r23 start at held flags and resets, and the worst `link_sclk` paths at the link
reset into the link register bridge. Hold, crossings, the histogram area and the frozen plan passed
on every seed of the seven runs (runs/top/pnr-upgrade.md).

Utilization by unit (`make utilization` in CI on f1615df, rtl/ of 855ffad, LUT-equivalents from a
synthesis that keeps the hierarchy):

| unit | LUT | estimate | FF | EBR | estimate |
| --- | --- | --- | --- | --- | --- |
| capture port (x8) | 17,624 | 14,400 | 14,856 | 16 | 16 |
| cell buffer | 3,169 | 6,500 | 1,731 | 64 | 64 |
| cell allocator | 735 | 2,500 | 263 | 4 | 6 |
| descriptor queues and merge | 7,789 | 4,000 | 7,389 | 24 | 16 |
| reassembly | 600 | 4,500 | 303 | 0 | 8 |
| LVDS link | 1,294 | 3,000 | 1,677 | 4 | 4 |
| management port and register bus | 5,677 | 4,500 | 4,373 | 3 | 4 |
| time base and per-port counters | 5,786 | 3,000 | 4,218 | 4 | 2 |
| flash update | 1,549 | 1,200 | 534 | 0 | 1 |
| per-port histograms | 2,301 | 4,360 | 1,374 | 16 | 16 |
| other | 592 | | 784 | 0 | |
| total | 47,116 | 43,600 | 37,502 | 135 | 121 |

The writers' binning is counted with the capture ports, whose group holds the ingress writers.

### Open

These are the known issues, each with its reason. None is waived.

1. **Link clock transfer in bank 7.** Every lane sits on the left, and one ECLKSYNCB drives bank 6
   directly and bank 7 through the neighbour input of its edge-clock selector, with the CLKDIVF on
   bank 6. No published figure bounds the SCLK-to-ECLK skew that the gearing tolerates. In bank 7
   the neighbour input is assumed to stay inside bank 6's own spread, and its sub-bit lateness is an
   assumed 0.40 ns of the lane-skew budget. The start-up sequence is checked on the project's own
   primitive models only, and its order is the vendor's as recalled, not from a stored document.
2. **External figures assumed.** The RGMII budget's data-sheet window, DELAYF tap size, direction
   sense and shortest `MOVE` pulse, PHY internal delay and board skew; the lane-skew budget's FPGA
   output window, board match and far-end figures; the PLL input limits and output jitter behind
   the 127 MHz constraint; the flash output time and the MCLK choice; and the device's boot
   behaviour with the images that ecppack and ecpmulti write are taken from recalled data-sheet
   figures or from the tools' output, not from stored vendor documents, and none is measured on a
   board (doc/budgets.rst, doc/clocks.rst, doc/flash.rst).
3. **Accesses on the simulation stand-in.** The read in the first cycle after a cell, link or
   reference reset uses the stand-in master, because a UDP command takes about 2 us; the
   histogram read in the first cycle after a cell reset is the exception and goes over UDP.
4. **Output FIFO paths.** The link's `in_ready` now comes from staging registers only, the read
   count is one carry chain a term and the write pointer decode spans two read cycles, and no worst
   path of r21 or r22 runs through the FIFO. The paths behind the r14 and r17 misses were read from
   names that yosys gives after neighbouring signals, and the r14 and r17 logs are gone, so which of
   these paths they were is argued from the r18 and r20 logs, not proved. The staged decode is now
   proved at the link's shape with independent clocks: the count never overstates and covers the
   shown word, with no margin, and equals the one-cycle count of the read edge before less its
   take. The proof splits its induction into nine steps whose chaining is argued, not checked by a
   tool, and it covers only a first reset (runs/link/count-stage-proof.md).
5. **Crossing FIFO after a second reset soon after the first.** The FIFO proof found a trace in
   which a read reset pulse shorter than a read cycle arrives while both sides are still held from
   an earlier reset. The read side's wait for the write side's held flag is met by the flag of the
   earlier reset, so it leaves its hold, copies a write pointer that the write side then clears as it
   holds again for the pulse, shows that word, and goes on loading rows that were never written. The
   same trace fails with the one-cycle decode, so the fault is in `unit_hold`, which every crossing
   FIFO and crossing buffer uses. For the held flags alone the window is proved: the second reset of
   a side must start after the second edge of the other clock that follows the end of its first
   reset, and no later than the third edge of its own clock after the other side leaves its hold.
   No top-level case makes two resets that close. A fix in which each side answers the other's reset
   with a flag of its own is proved to close the window for the held flags, but it lets a side
   leave its hold three to five edges later after a long reset, which loses the management port's
   first frame after a receive reset (`make mgmt-test` 48 passed, 4 failed), so it is kept as a
   patch and not applied (runs/link/count-stage-proof.md, runs/top/unit-hold-race.md).
6. **Planted fault W10** (writer throughput under slow grants) is caught by `make cell-plant`
   through the writer testbench, but not by the writer-rate check (runs/tb/checks.md).
7. **Weaknesses found and kept listed:**
   - A bridge access refused after a time-out could still be performed if the far clock stops
     without a reset and restarts within two far cycles of the time-out.
   - A queued frame dropped by a flush counts in both `FRAMES_QUEUED` and `DROP_FLUSH`, by rule.
   - The merge's shortest release interval is exactly the required 6 cycles, with no margin.
   - Histograms: the model decides a counted frame from the design's end-word status, cross-checked
     against the stimulus except near flushes and port-down, and follows the design's own busy
     level for ignored writes; reading all 16 histograms takes about 2 ms, so the intermediate
     freezes of `hist_line_rate` read bins 0 to 15 only and older cases freeze without reading;
     the netlist run reads its final freeze only, after the traffic has ended; the unit's read path relies on the writers
     never sending a bin outside the layout (an assertion in simulation, no filter in hardware);
     `HIST_READ`'s cycle figure with the registered bus is derived, not measured.
   - Flash cycle comparison: only the slow run is compared, against 2375360 rather than release
     1.0, and the unit testbench never reads the window while a read command is busy
     (runs/flash/trace-compare.md).
   - Testbench inputs at the clock edge: `make tb-edge-check` does not see a delay that happens to
     end on an edge or a `wait` whose condition already holds, and the C++ harness of the
     top-level testbench was not searched (runs/tb/edge-races.md).
   - `make cellbuf-test-4state` (outside CI) fails one check of the allocator testbench in Icarus,
     `grant or refusal answers a request of the cycle before at cycle 1`. `alloc_empty`, a register
     since c5f9cba, is unknown at the first edge, before the reset has acted, and the check does not
     wait for the reset. The two-state run in CI passes (runs/tb/edge-races.md).
   - The management port's static placement failed to settle on seed 1 for three earlier netlists
     and on seed 3 once before, so a later change can bring it back on any seed.
   - The far-end lost-clock bound allows 0.3 us of fixed transfer, about 80 ns above what was
     measured, and the second stop of `lost_clock_queued` cannot be judged at the far end.
   - Port counters: the delta widths rest on a tested, not proved, 192-cycle bound; the store takes
     4 EBR against the 2 estimated.
   - Receive delays: a frame at a tap outside the eye loses its SFD and is counted nowhere, the
     simulated eye has one edge only, and the centring procedure has not been run on a board.
   - The PPS proportional term rounds toward minus infinity, so lock at -50 ppm takes 31 s of the
     40 s allowed; an edge whose first synchronizer flop resolves late reads 8 ns low.
   - A burst of fewer than about ten bytes on the management port, cut by a receive reset just
     after its end, can be lost uncounted.
   - A burst whose RX_DV falls right after its SFD is counted nowhere on the management port, even
     with RX_ER in it, while a capture port counts it (`DROP_RUNT`, or `DROP_ABORT` with RX_ER).
   - The E13 route into the reference clock buffer varies from 0.57 to 1.10 ns between runs and is
     checked only against 1.5 ns; TXC follows the oscillator's duty cycle; the QSPI chip-select hold
     has no margin at the mixed corner.
   - The four-state run misses 24 other unreset registers on its paths, which the design loads
     before use and Icarus resolves optimistically.
   - The host tool's test server and the tool were written from the same reading of the map, so a
     shared misreading would pass.
   - The ABC binary of this Yosys stops on an assertion in its `&mfs` step on the full netlist, so
     the flow maps without `&mfs` (runs/top/synth-abc.md).
   - A packer group split between the histogram area and the rest would hang a seed without an
     error until its 4 h limit ends it.
   - Several units exceed the requirements' LUT estimates (table above).
   - The cell core meets 120 MHz out of context on seed 2 by 0.064 ns, on a path of seven LUTs from
     reassembly's `walk_waiting` into the link-table read enable, so a later change in the core
     can take it back over (runs/cell/ooc-hist.md). Its changes are proved equal to the core
     before them, unit by unit and for the core with its merge, with edits whose lemmas are proved,
     except that the link table ignores its address while not read (runs/cell/change-proof.md).
   - The held flag of `unit_hold` clears a side through asynchronous reset pins just after a local
     edge; the onward path from that reset to the next edge is not timed by nextpnr, and the
     reset-level check runs on the synthesized netlist, not on each routed seed
     (runs/top/held-flags.md).
   - A complete frame is dropped (`DROP_LOST_CLOCK`) if its writer has not yet queued it when the
     port goes down, and the 6-cycle tail count and the 4 edges after the SFD rest on the project's
     IDDRX1F model latency (runs/capture/lost-clock-tail.md).
   - The link's late staging ring is proved to send the earlier link's words a `link_sclk` cycle
     later, except at a link reset: the third cycle after it carries an idle word where the earlier
     link had zero, and the last word before it is not given to the gearing, so a record cut by a
     link reset loses one more word. The proof leaves out the FIFO (free outputs), the gearing
     primitive and the netlist, and the extra cycle is in no budget (runs/link/late-ring-proof.md).
   - Simulation builds keep the `RELEASE` parameter's default of 1.0; only synthesis takes the
     `RELEASE` file, so the simulated image reads 1.0, and the release number is checked only in
     the synthesis script that the identity test reads.
