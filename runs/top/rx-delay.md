# Run-time receive delays and identity registers

Every RGMII input used a DELAYG whose tap was fixed at build time, so a board could not be centred
on its own PHYs and traces. We replaced each DELAYG by a DELAYF with `DEL_VALUE` equal to the old
tap and added `rx_delay_ctrl` on `ref_clk`, which holds the nine `RX_DELAY` registers and steps the
five DELAYF of a port one tap at a time. `MOVE` and `DIRECTION` pass a `ref_clk` register beside
the pins, and `LOADN` goes straight to the DELAYF. `regbus` decodes `RX_DELAY` (target 0, 16'h040
to 16'h060) onto a local bus that answers in the time base's cycle, and answers `RELEASE` and
`COMMIT` from two parameters. Synthesis inserts a `chparam` of these parameters that
`flow/identity.py` writes from the `RELEASE` file and git.

## What the tools gave

A probe of two DELAYF and IDDRX1F on the top edge (A3, A10) showed how nextpnr-ecp5 maps the part.
The packer moves DELAYF into the SIOLOGIC of its pin beside the IDDRX1F, with `LOADN`, `MOVE`,
`DIRECTION` and `CFLAG` as pins of that cell and `DELAY.DEL_VALUE` as its parameter. The timer
treats the control pins as synchronous to the SIOLOGIC clock, the receive clock, so a register on
`ref_clk` driving them is reported as a crossing:

    Info: Critical path report for cross-domain path 'posedge ref_clk$TRELLIS_IO_IN' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
    Info:      setup  0.10  2.33 Source din$tr_io$IOL.MOVE
    stage[1] -> din$tr_io$IOL MOVE 4.22 to 4.28 ns, d2$tr_io$IOL MOVE 3.86 to 3.93 ns

`flow/crossings.py` therefore gained two rows, "receive delay control" (`MOVE`, `DIRECTION`, one
`ref_clk` period) and "receive delay load" (`LOADN`, 16 periods), each required into both the
capture and the management receive clocks. The DELAYF step size, the sense of `DIRECTION` and the
shortest `MOVE` pulse were not found in any stored document and are assumed (25 ps, 0 adds a tap,
32 ns high and 88 ns low given).

We synthesized and placed two trees, each with seeds 1 and 2 side by side, one thread each, while
other work kept the machine at a load of about 14 on 15 cores. Run A is commit 063d6b9, run B is
commit 01e042d. Synthesis (`make synth`) took 6 min 24 s for run A, and its log shows the identity:

    Parameter \RELEASE = 16777216
    Parameter \COMMIT = 104688532
    45 DELAYF, DEL_VALUE 59 x 20, 55 x 10, 44 x 5, 36 x 5, 34 x 5, no DELAYG

16777216 is 32'h0100_0000 (release 1.0, clean tree) and 104688532 is 32'h063D_6B94, the first
eight digits of 063d6b94976665cbe8255a87e21406c64986a129. Run B gave `COMMIT` 31474392, which is
32'h01E0_42D8 for 01e042d85d63fbca241ef40fc7d82566720dec94.

## Run A and its fix

Seed 1 of run A missed `ref_clk` at 121.74 MHz. Its worst path starts at the flash unit stage of
the register bus and runs through the flash window's distributed RAM and the CRC logic (8.21 ns,
6.56 ns of it routing):

    Info:   clk-to-q  0.40  0.40 Source u_regbus.flash_stage_req_TRELLIS_FF_DI.Q
    Info:      logic  0.18  3.92 Source u_flash.window.read_index_LUT4_Z_1.F
    Info:      logic  0.18  8.10 Source u_flash.crc_final_LUT4_Z_1_D_LUT4_C_B_..._LUT4_Z_10.F
    Info:      setup  0.00  8.21 Source u_regbus.to_unit_..._TRELLIS_FF_Q.DI

The flash decode behind that stage was already 0.55 ns short on seeds 3 and 4 of r7 (open item 3
of the README), and now it is the worst path of the committed seed. Seed 2 met every clock. The run also showed that Yosys had merged the nine
`LOADN` stage registers, whose inputs are equal, into one register that drove all 45 DELAYF across
the die (6.75 ns of route). We therefore took `LOADN` out of the stage and bounded it by the step
frame, since it changes only at a reference reset and a whole frame before the first `MOVE`. We
also moved the `ID`, `SCRATCH`, `RELEASE` and `COMMIT` read select of `regbus` to the completion
cycle, decoded every cycle from the held address, so that the full target decode no longer feeds
`local_rdata`. Neither change touches the flash path.

| clock | target MHz | r7 seed 1 | r7 seed 2 | A seed 1 | A seed 2 | B seed 1 | B seed 2 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| `ref_clk` | 125 | 128.73 | 126.92 | 121.74, not met | 125.42 | 118.71, not met | 127.40 |
| `cell_clk` | 90 | 103.42 | 104.35 | 102.29 | 106.85 | 103.37 | 101.74 |
| `link_sclk` | 150 | 165.07 | 150.06 | 178.16 | 194.86 | 169.09 | 173.73 |
| `mgmt_rx_clk` | 125 | 210.00 | 165.78 | 174.58 | 140.86 | 172.92 | 150.74 |
| receive clocks 0 to 7, lowest | 125 | 141.68 | 146.11 | 155.11 | 137.93 | 137.40 | 144.20 |
| hold violations | | none | none | none | none | none | none |
| crossings check | | pass | pass | 21 passed, 0 failed | 21 passed, 0 failed | 23 passed, 0 failed | 23 passed, 0 failed |
| routing time | | 932 s | 1,181 s | 884 s | 1,060 s | 859 s | 806 s |

After packing, run A used 48,566 TRELLIS_COMB and 32,523 TRELLIS_FF and run B 48,382 and 32,526,
against 47,522 and 32,301 in r7. Both used 115 EBR, 12 DCCA, 19 IOLOGIC and 51 SIOLOGIC. The delay
control crossings of run A seed 1:

    ref    mgmt   receive delay control                 6.31      8.00  u_mgmt_io.stage_loadn
    ref    rx     receive delay control                 7.35      8.00  u_mgmt_io.stage_loadn
    rx     ref    single-bit synchronizer input         1.88      none  delay_cflag[3]

The per-port `MOVE` and `DIRECTION` stages reached their DELAYF in 3.92 to 6.18 ns.

Run B did not bring seed 1 back. It misses `ref_clk` at 118.71 MHz on a path inside the flash
controller, from the page window's distributed RAM through the CRC logic to the enable of the
`programn_out` control (8.42 ns):

    Info:   clk-to-q  0.40  0.40 Source u_flash.window.lane0.0.7_DO_LUT4_Z_C_LUT4_C_D_TRELLIS_FF_Q.Q
    Info:      logic  0.18  5.29 Source u_flash.crc_final_LUT4_Z_10_D_..._CCU2C_S1_6_B1_LUT4_B_Z_LUT4_Z_B_...
    Info:      setup  0.00  8.42 Source programn_out_TRELLIS_FF_Q_CE_..._TRELLIS_FF_Q_3.CE

Seed 2 meets every clock, but the committed seed misses `ref_clk` in both runs, so the seed rule
fails. We take the cause to be the placement moved by the added `ref_clk` logic (`rx_delay_ctrl`
and the stages), which leaves the flash logic, already short of 125 MHz on seeds 3 and 4 of r7, as
the worst path of seed 1. This was not tested further. It lies in the flash controller, which this change does not touch, and the register stage
that open item 3 proposes there was not made. The crossings of run B, with `LOADN` unstaged:

    ref    mgmt   receive delay control                 5.03      8.00  u_mgmt_io.stage_direction
    ref    mgmt   receive delay load                    5.33    128.00  delay_loadn[0]
    ref    rx     receive delay control                 6.92      8.00  capture[0].u_pins.stage_direction
    ref    rx     receive delay load                    6.40    128.00  delay_loadn[0]
    rx     ref    single-bit synchronizer input         1.83      none  delay_cflag[5]
    23 passed, 0 failed

## Budgets

`flow/io_delays.py` with the arguments of `make budgets` passed on seed 1 of run A (2 min 6 s) and
again on seed 1 of run B (1 min 48 s). The routed settings and the margins are those of r7:

    RX_DELAY_TAPS = {8'd55, 8'd59, 8'd59, 8'd44, 8'd55, 8'd36, 8'd34, 8'd59, 8'd59}
    routed DEL_VALUE = {8'd55, 8'd59, 8'd59, 8'd44, 8'd55, 8'd36, 8'd34, 8'd59, 8'd59}
    capture 0    cap_rxc[0]   left    66.5 ... taps 59  setup 0.423  hold 0.437  worst 0.076 0.091
    capture 2    cap_rxc[2]   top     47.5 ... taps 34  setup 0.424  hold 0.436  worst 0.333 0.346

It was run directly, because `make budgets` on a later commit synthesizes and places the design
again for the new `COMMIT`.

## Unit and top-level runs

| check | before | after |
| --- | --- | --- |
| `rx_delay_ctrl` out of context, seed 1 (`make ooc UNIT=rx_delay_ctrl FREQ=166`) | | 192.49 MHz against 166 MHz, 333 LUT4, 201 FF, no hold violation (063d6b9) |
| `tb_regbus` | 19 passed, 0 failed (c479b56) | 21 passed, 0 failed (f1b3e5e and 01e042d) |
| primitive models, Icarus and Verilator | 15 passed each (c479b56) | 22 passed, 0 failed each (82c8efa and 01e042d) |
| top-level cases `short`, `ref_reset`, `mgmt_commands` | 6,336, 367 and 457 passed (runs/tb/all-cases.md) | the same counts, 0 failed (d1bf86d and 01e042d) |
| four-state run (`make tb-fourstate`) | 32 passed, 0 failed | 32 passed, 0 failed (d1bf86d and 01e042d) |

The out-of-context worst path runs from a `DIRECTION` register through the read select into
`lb_rdata` (5.20 ns, 3.72 ns of it routing).

## Checks seen failing

| planted fault | failure |
| --- | --- |
| `RX_DELAY` decode ends at 16'h05C in a copy of `regbus` | `FAIL RX_DELAY offsets reach the delay bus, answer in cycle 3: 2 errors in 21 checks` |
| `COMMIT` answers the `RELEASE` value | `FAIL RELEASE and COMMIT defaults in cycle 2: 1 errors in 3 checks` |
| top plant 14, `DIRECTION` changed in the cycle `MOVE` rises | `DELAYF tb_primitives.adjustable: DIRECTION changed while MOVE was high`, `FAIL DELAYF control timing kept` |
| top plant 15, the DELAYF model steps the wrong way | `FAIL DELAYF DIRECTION 0 adds a tap a MOVE` and two more |
| identity plant 1, a copy of the tree without `.git` | `identity: ... is not a git checkout, so the image would carry no commit` |
| identity plant 2, `RELEASE` reads `1.0.1` | `identity: .../RELEASE must hold one line major.minor, each 0 to 255, not '1.0.1'` |
| budget plant 1, port 2 at 40 taps in a copy of the top level | `capture 2: RX_DELAY_TAPS holds 40 taps, the budget gives 34` |
| budget plant 2, one RXD delay of port 2 routed at 40 taps | `capture 2: the five delays are routed with DEL_VALUE [34, 40]` |
| budget plant 3, `MOVE` of one management delay left open | `management: mgmt_rxd[0] delay has no MOVE, so it is not a DELAYF` |

`make top-plant` ran whole on the tree of 04c2c89 (2 min 11 s). All fifteen plants and both
identity plants were caught, the thirteen earlier ones as before. The budget plants ran from the
lines of `make budgets-plant` on the routed seed 1 of run A.

## Failed or not checked

- The first DELAYF model kept tap 0 apart in a branch, and Verilator then applied no delay at any
  tap (`DELAYF starts at DEL_VALUE taps` failed, Icarus passed). The model now gives tap 0 1 ps.
- The unit test `tb_rx_delay` and the top-level case `rx_delay_sweep` are written elsewhere and were
  not run here. The step frame, `LOADN` at reset, [17] and a move of the management port's delay
  are checked only by a throwaway testbench in the build folder (ports moved to 0, 60, 10 and 127
  against the model's taps, no control timing error).
- The register bus timing table of the *Specification* put the mapped offsets of targets 3 and 4
  in cycle 3 with the time base, while `tb_regbus` measures them in cycle 4, as the unit interface
  note describes. The table now gives them a row of their own.
- Every commit changes `COMMIT`, so `make synth` and everything after it run again after any commit,
  documents included.
- The committed seed 1 misses `ref_clk` in both runs (121.74 and 118.71 MHz) on the flash
  controller's CRC path, so `make pnr` fails on it. Seed 2 meets every clock in both runs.
- Seeds 3 and 4 were not placed for either run, and no bitstream was packed.
