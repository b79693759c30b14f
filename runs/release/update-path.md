# Update path against release 1.0

Boards in the field take the upgrade through release 1.0's update path. The host tool writes the
slot file over UDP with `FLASH_ID`, `FLASH_ERASE`, `FLASH_PROGRAM`, `FLASH_CHECK` and `REBOOT`,
the command engine (`mgmt_command`) turns each command into register accesses, the flash
controller (`rtl/flash`) carries them out and protects the shipping area, and a failed or cut
update falls back to release 1.0's shipping image. Every change to that path after release 1.0 is
listed here with the test that covers it.

`make update-path-diff` runs `flow/update_path.py` against 7439d33, the commit of release 1.0's
bitstream (its `rtl/` equals that of the release head 5b3dff3). It compares:

- every file of `rtl/flash`;
- `rtl/mgmt/mgmt_command.v`, whose hunks it marks by whether a changed line names the flash
  commands, their registers or the reboot;
- the host tool's `run_update` and every function, `Board` method and constant that it reaches
  (42 of them in release 1.0);
- the Layout section of the flash note and the layout constants of `flow/flash_image.py`.

It writes the whole diff to `build/update-path.diff` and fails only when a source cannot be read or
parsed. `UPDATE_PATH_BASE` names another base.

## The tree

The tree is 30c2a37 with the flash image and release flow changes of the field-update record on
top, and its update path is that of release 1.0:

    base 7439d33e0694712b12c64d6a82cfa782ce69af92, head working tree of 507b7146a93b289125ad8c0d0469d6fd3eecc1f3
    rtl/flash/flash_ctrl.v: unchanged
    rtl/flash/flash_spi.v: unchanged
    rtl/flash/flash_window.v: unchanged
    rtl/mgmt/mgmt_command.v: unchanged
    tools/massicot.py update procedure (run_update and the 42 functions, methods and constants it reaches): unchanged
    doc/flash.rst section Layout: unchanged
    flow/flash_image.py constants: unchanged

## Changes on their way into the tree

Two commits that change the path were not yet in the tree. Each was diffed from its own commit
with the same script.

Registered flash read data (275cf3d):

    rtl/flash/flash_ctrl.v: changed, +40 -18 lines
    rtl/flash/flash_window.v: changed, +2 -3 lines
    rtl/mgmt/mgmt_command.v: unchanged
    tools/massicot.py update procedure (...): unchanged

`HIST_READ` in the command engine and the host tool (e139286):

    rtl/mgmt/mgmt_command.v: changed, 12 hunks, +62 -3 lines
      (11 hunks with no flash line, the last one touches flash lines)
    tools/massicot.py update procedure (run_update and the 44 functions, methods and constants it reaches): changed in Board.receive, HIST_READ, bins_from_bytes

| change | what it does to the update path | covering test |
| --- | --- | --- |
| `flash_ctrl`: a read stage of registers (`read_valid`, `read_window`, a one-hot `read_register`, `read_addr`) and `lb_rdata` as an AND-OR of registered selects | every register and window read of the controller (`FLASH_STATUS` polls, the window of `FLASH_READ`, `FLASH_ID`, `FLASH_CRC` of `FLASH_CHECK`) answers one cycle later, two cycles after `lb_req`, with the same values; writes and commands are as before | `make flash-test` (slow, fast and time-out runs, register access, reads into the window, program and read back, check, refusals, reboot), `make mgmtcmd-test` for the engine's accesses, the top-level cases `flash_update`, `flash_cut`, `flash_corrupt`, `flash_shipping` and `flash_under_load`, and `make host-rtl` (update through the RTL) |
| `flash_window`: the bus read port addressed by the staged address | the window word read by the bus comes from the address of the read stage; the comment follows | as above |
| `mgmt_command`: opcode 8'h03, its length rule, the select write and the bin reads (10 hunks) | none for flash commands; the new decode, steps and `S_BIN` run only when the opcode is `HIST_READ` (`histogram_opcode`), and the answer branch for bins is taken only then | `make mgmtcmd-test` (every `FLASH_*` and `REBOOT` check, command order, register errors), the flash cases above |
| `mgmt_command`: `bin_high` cleared with the other per-command state | none, the flag is read only for `HIST_READ` | as above |
| `mgmt_command`: the reply header's result and the reply length in `S_LOAD` | the line that gives `FLASH_READ` its word count as the result now also names `histogram_opcode`, and the length adds 5 bytes a bin for `HIST_READ` only; for every flash opcode both reduce to release 1.0's expressions | `make mgmtcmd-test` (`FLASH_READ` reply length and result), top-level `flash_update` (read back) |
| host tool `Board.receive`: a reply must carry whole 5-byte bins for `HIST_READ` and whole words otherwise, and `HIST_READ` replies are decoded by `bins_from_bytes` | for every flash command the test is `(length - 16) % 4`, the same as release 1.0's `length % 4` with its 16-byte header, and the words are decoded as before | `make host-test`, `make host-rtl` (update through the RTL) |

`HIST_READ` and `bins_from_bytes` appear in the update procedure's reach only because
`Board.receive` names them.

## Runs on the changes

Two scratch merges, not committed: 30c2a37 with the heads of the histogram unit (4a553d4), the
histogram path (79cc8a4) and the command engine (e139286), and that merge with the registered flash
read data (275cf3d) as well. Both have the top-level harness edited to read `COUNTER_CONTROL` [8]
up to 40 times at a snapshot, because the histogram sweep holds [8] longer than its four reads wait
(*Field-update image from release 1.0*).

| run | tree | result |
| --- | --- | --- |
| `make -j3 flash-test` | 275cf3d | slow 20 of 20, fast 20 of 20, time-out 2 of 2 |
| `make mgmtcmd-test` | 275cf3d | command engine 43 of 43, register bus 8 of 8 |
| `make mgmtcmd-test` | histogram merge | command engine 51 of 51, register bus 9 of 9 |
| top-level `flash_update`, `flash_cut`, `flash_corrupt`, `flash_shipping`, `flash_under_load` | histogram merge | 591, 483, 669, 302 and 1,137 checks passed, none failed |
| the same five cases | both merged | 591, 483, 669, 302 and 1,137 checks passed, none failed |
| `tests/host/rtl_run.py` (`make host-rtl`): the host tool's update, check, reboot and identity through the RTL | both merged | 10 of 10 in 70 s, testbench 539 passed, 0 failed |
| `make host-test`, the host tool's own tests | both merged | 43 of 43 |
| `flow/histogram_answer.py` | both merged | `HIST_LAYOUT` 4849_0001, `HIST_READ` status 0 with 20 bytes, testbench 220 passed, 0 failed |

## Not run or not checked

- The path was diffed, not proven equal, where it changed. The runs above are on scratch merges
  of the commits named, not on the tree that will be released.
- The register bus change that comes with the registered flash read data (the target select and
  the answer cycle of the flash unit in `regbus`) lies outside the four sources above. It is
  covered by the register bus unit test and by the same flash cases.
- The shipping image is release 1.0's by its bytes (*Field-update image from release 1.0*), so the fallback
  runs release 1.0's own controller and engine, whatever changes in the upgrade.
