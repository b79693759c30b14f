# Run-time receive delays and identity registers

Every RGMII input used a DELAYG whose tap was fixed at build time, so a board could not be centred
on its own PHYs and traces. We replaced each DELAYG by a DELAYF with `DEL_VALUE` equal to the old
tap and added `rx_delay_ctrl` on `ref_clk`, which holds the nine `RX_DELAY` registers and steps the
five DELAYF of a port one tap at a time. The three controls pass a `ref_clk` register beside the
pins. `regbus` decodes `RX_DELAY` (target 0, 16'h040 to 16'h060) onto a local bus that answers in
the time base's cycle, and answers `RELEASE` and `COMMIT` from two parameters. Synthesis now inserts
a `chparam` of these parameters that `flow/identity.py` writes from the `RELEASE` file and git.

## What the tools gave

A probe of two DELAYF and IDDRX1F on the top edge (A3, A10) showed how nextpnr-ecp5 maps the part.
The packer moves DELAYF into the SIOLOGIC of its pin beside the IDDRX1F, with `LOADN`, `MOVE`,
`DIRECTION` and `CFLAG` as pins of that cell and `DELAY.DEL_VALUE` as its parameter. The timer
treats the control pins as synchronous to the SIOLOGIC clock, the receive clock, so a register on
`ref_clk` driving them is reported as a crossing:

    Info: Critical path report for cross-domain path 'posedge ref_clk$TRELLIS_IO_IN' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
    Info:      setup  0.10  2.33 Source din$tr_io$IOL.MOVE
    stage[1] -> din$tr_io$IOL MOVE 4.22 to 4.28 ns, d2$tr_io$IOL MOVE 3.86 to 3.93 ns

`flow/crossings.py` therefore gained the row "receive delay control", bounded at one `ref_clk`
period, and requires it from `ref_clk` into both the capture and the management receive clocks.
The DELAYF step size, the sense of `DIRECTION` and the shortest `MOVE` pulse were not found in any
stored document and are assumed (25 ps, 0 adds a tap, 32 ns high and 88 ns low given).

Synthesis of commit 063d6b9 (`make synth`, 6 min 24 s with the machine at a load of 14 on 15 cores):

    Parameter \RELEASE = 16777216
    Parameter \COMMIT = 104688532
    45 DELAYF, DEL_VALUE 59 x 20, 55 x 10, 44 x 5, 36 x 5, 34 x 5, no DELAYG

16777216 is 32'h0100_0000 (release 1.0, clean tree) and 104688532 is 32'h063D_6B94, the first
eight digits of 063d6b94976665cbe8255a87e21406c64986a129.

| check | before | after |
| --- | --- | --- |
| receive delay cells | 45 DELAYG (r7, aafe998) | 45 DELAYF, same settings (063d6b9) |
| LUT4 and FF at synthesis | not recorded for aafe998 | 30,037 LUT4, 32,523 TRELLIS_FF (063d6b9) |
| `rx_delay_ctrl` out of context, seed 1 | | 192.49 MHz against 166 MHz, 333 LUT4, 201 FF, no hold violation (063d6b9) |
| `tb_regbus` | 19 passed, 0 failed (c479b56) | 21 passed, 0 failed (f1b3e5e) |
| primitive models, Icarus and Verilator | 15 passed each (c479b56) | 22 passed, 0 failed each (82c8efa) |
| top-level cases `short`, `ref_reset`, `mgmt_commands` | 6,336, 367 and 457 passed (runs/tb/all-cases.md) | the same counts, 0 failed (d1bf86d) |
| four-state run (`make tb-fourstate`) | 32 passed, 0 failed | 32 passed, 0 failed, 81 s (d1bf86d) |

The out-of-context run is `make ooc UNIT=rx_delay_ctrl FREQ=166`. Its worst path runs from a
`DIRECTION` register through the read select into `lb_rdata` (5.20 ns, 3.72 ns of it routing).

## Checks seen failing

| planted fault | failure |
| --- | --- |
| `RX_DELAY` decode ends at 16'h05C in a copy of `regbus` | `FAIL RX_DELAY offsets reach the delay bus, answer in cycle 3: 2 errors in 21 checks` |
| `COMMIT` answers the `RELEASE` value | `FAIL RELEASE and COMMIT defaults in cycle 2: 1 errors in 3 checks` |
| plant 14, `DIRECTION` changed in the cycle `MOVE` rises | `DELAYF tb_primitives.adjustable: DIRECTION changed while MOVE was high`, `FAIL DELAYF control timing kept` |
| plant 15, the DELAYF model steps the wrong way | `FAIL DELAYF DIRECTION 0 adds a tap a MOVE` and two more |
| identity plant 1, a copy of the tree without `.git` | `identity: ... is not a git checkout, so the image would carry no commit` |
| identity plant 2, `RELEASE` reads `1.0.1` | `identity: .../RELEASE must hold one line major.minor, each 0 to 255, not '1.0.1'` |

`make top-plant` ran whole on the tree of 04c2c89 (2 min 11 s). All fifteen plants and both
identity plants were caught, the thirteen earlier ones as before.

## Failed or not checked

- The first DELAYF model kept tap 0 apart in a branch, and Verilator then applied no delay at any
  tap (`DELAYF starts at DEL_VALUE taps` failed, Icarus passed). The model now gives tap 0 1 ps.
- The unit test `tb_rx_delay` and the top-level case `rx_delay_sweep` are written elsewhere and were
  not run here, so the step frame, `LOADN` at reset, `[17]` and the management port's own move are
  checked only by a throwaway testbench in the build folder (nine ports moved to 0, 60, 10 and 127
  against the model's taps, no control timing error).
- The register bus timing table of the *Specification* put the mapped offsets of targets 3 and 4
  in cycle 3 with the time base, while `tb_regbus` measures them in cycle 4, as the unit interface
  note describes. The table now gives them a row of their own.
- Every commit now changes `COMMIT`, so `make synth` and everything after it run again after any
  commit, documents included.
