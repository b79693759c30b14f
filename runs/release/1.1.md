# Release 1.1

Release 1.1 carries the per-port histograms to boards in the field. It keeps release 1.0's pin file,
clock plan, floorplan and register map, and adds register target 5 and the `HIST_READ` command. Its
identity registers read `RELEASE` 32'h01010000 and `COMMIT` 32'h8681e70c. The RTL is that of commit
8681e70, which also mends three faults found against the documents after r13: RX_ER on a preamble
byte or the SFD now drops the frame, offset 16'h01C of the management target answers with `rb_err`,
and every held flag or unit reset reaches logic of the other clock through two flops.

## Clean-checkout run

A clean clone of 8681e70 in its own folder, with an empty build folder, and release 1.0 rebuilt
first from 7439d33 in a clone of its own by its own `make release`:

```
git clone <repository> tree && cd tree && git checkout 8681e70
make release RELEASE_BASE_TREE=<folder of the release 1.0 clone>
```

The release 1.0 build took 1,204 s and gave all seven SHA-256s of its release record. `make release`
then ran synthesis, the floorplan, place and route of seed 1 with its five checks, `make budgets`,
`make bitstream`, `make flash-image`, the field-update image with its boot test, and `make pin-list`
in 1,534 s, with `.ci/run` and three out-of-context runs beside it for part of the time (load 4.3 at
the end). The same command on the same commit in the session before gave the same nine SHA-256s in
1,861 s at a load of 7 to 8, so the results do not depend on the run.

Seed 1 met every clock, with no hold violation, 29 of 29 crossings inside their bounds, the
histogram area clean and the pin file and clock plan equal to release 1.0's:

| clock | target MHz | seed 1 MHz |
| --- | --- | --- |
| `ref_clk` | 127.00 | 134.32 |
| `cell_clk` | 91.44 | 101.46 |
| `link_sclk` | 152.44 | 167.20 |
| `mgmt_rx_clk` | 125.00 | 219.30 |
| receive clocks 0 to 7 | 125.00 | 155.09 or more |

The budgets passed with the routed DELAYF settings equal to `RX_DELAY_TAPS` (55, 59, 59, 44, 55,
36, 34, 59 and 59 taps, port 8 first), and the worst RGMII setup and hold slacks at 0.076 and
0.091 ns on the left and right ports.

| file | bytes | SHA-256 |
| --- | --- | --- |
| top/massicot.json (netlist) | | 2338b063a0057229bd33faf459711b2ffb17eb2db3bc44f465e5f9dde6ff7471 |
| top/pnr/seed1/routed.json | | 269553f724cf53901821fa00d7bff4fdf17fbed1a4c8beed678e37a810bf607c |
| top/pnr/seed1/massicot.config | | 0df85803c173c1a2ce2407f4b017a643f3c9ff5bcb157eeacfc9d9bdc650e29b |
| top/massicot.bit | 2,240,659 | be77b93380c73a9c377804afb83cee1356b74a3b50b2e5ca2f860aac1ab8dfcc |
| flash/image/primary_slot.bin | 2,240,915 | 1208e31dfccf19e18f318ba4fd0879000e8ef7aea492bf20e55fcc595187a7c6 |
| flash/image/massicot_flash.bin | 16,777,018 | 5f040b81eaf7844f78da25942c0762cb292da1e8d741960e71a82d4021c19ccc |
| top/pin_list.rst | | eb1fca31c2fe73e57df0ac91a232edf612297dc6b53b8c55b340382dfd6cc1ef |
| field-update/primary_slot.bin | 2,240,915 | 1208e31dfccf19e18f318ba4fd0879000e8ef7aea492bf20e55fcc595187a7c6 |
| field-update/massicot_flash.bin | 16,777,018 | 93550a012bcf04f9a048c4df6480f188d86123eef9c3963da852155eedb55b7b |

The bitstream is uncompressed and set for the quad SPI boot at 19.4 MHz. The pin list equals
release 1.0's. None of these files is committed.

## Field update

The field-update image holds release 1.0's shipping area, settings sector and jump page byte for
byte, and release 1.1's bitstream as the primary (the slot file is the same as that of the
manufacturing image). The boot test on it:

| boot | flash state | loaded |
| --- | --- | --- |
| 1 | the field-update image as built | release 1.1 |
| 2 | primary erased, then programmed from its last page down to half way | release 1.0 |
| 3 | the rest of the pages programmed | release 1.1 |
| 4 | the first primary sector erased again | release 1.0 |
| 5 | every page programmed again | release 1.1 |
| 6 | one bit flipped in the middle of the primary's frames | release 1.0 |
| 7 | the first primary sector and the jump page erased | none |

Each loaded bitstream is named by its bytes from the preamble to DONE: release 1.1 is 2,240,626
bytes with SHA-256 82ebd5c0d0e94dd4549f212fe0bf7593d46406035286346d73a3216d85f0ba8d, release 1.0
is 2,203,534 bytes with 9e09d2daba62ec15260550b9c0660c040aab8954d63fc7bf8f22d98e1dbfa31a. The test
printed `9 passed, 0 failed` and `7 of 7 boots loaded the expected bitstream`.

## Other seeds and tests on the release RTL

| check | result | record |
| --- | --- | --- |
| place and route, seeds 2 to 4 (r15) | every clock, hold, 29 of 29 crossings, histogram area and frozen plan on each | runs/top/pnr-upgrade.md |
| top-level cases | 46 of 46, 259,048 checks | runs/tb/hist-cases.md |
| top-level harness plants | 56 of 56 caught | runs/tb/hist-cases.md |
| full-length runs | 4 of 4, every record exact, 64 of 64 histograms equal a case | runs/tb/full-length.md |
| line coverage | 96.1% over 38 cases | runs/tb/coverage.md |
| netlist smoke test | 6,473 passed, 0 failed, 16 histograms equal | runs/tb/netlist.md |
| histogram answers | `make field-update-answers`: the release 1.1 RTL answers `HIST_LAYOUT` (48490001) and `HIST_READ`, release 1.0's refuses target 5 and answers `HIST_READ` with status 1, 5 of 5 each | runs/flash/field-update.md |
| host tool through the top level | 13 of 13 steps on 19f54bc, whose rtl/ is 8681e70's | runs/host/tool.md |
| CI | 22 passed, 0 failed on 19f54bc | runs/ci/checks.md |

## Not run or not checked

- The simulation builds keep the `RELEASE` parameter's default of 1.0, so the top-level cases and
  the netlist run read 32'h01000000. Only synthesis takes the `RELEASE` file.
- The reference-clock logic out of context missed 169 MHz on one seed with this RTL (166.44 MHz,
  and 168.92 and 168.38 MHz with the management port). The full device meets `ref_clk` on every
  seed, and the cause is in runs/top/ref-logic-ooc.md.
- The boot behaviour of the device with these images comes from the project's boot model, not from
  a board.
- The first run of this release stopped on seed 1 (r14, `ref_clk` 124.55 MHz); the fixes for it
  are the last RTL change before 8681e70 (runs/top/pnr-upgrade.md).
