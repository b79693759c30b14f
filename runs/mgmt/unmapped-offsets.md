# Unmapped register offsets

*Interface*, Register bus, says that an unmapped offset of targets 3 and 4 reads zero with
`rb_err` set and has no side effect. The management registers of *Unit interfaces and data
formats* end at `MDIO_STATUS` (16'h018), and the counters start at 16'h040. A `READ` of 16'h301C was
answered with status 0 and data 0, and a `WRITE` there with status 0.

## Cause and fix

`regbus` took `mgmt_mapped` as `offset <= 12'h01C || (offset >= 12'h040 && offset <= 12'h078)`, one
word too many (the flash control registers, decoded on the next line, do end at 16'h01C).
`mgmt_regs` has no register there, so a read returned zero and a write changed nothing, but
the access reached the unit's local bus and was answered without an error. The decode now ends at
12'h018. The comment above the cell decode gave a port stride of 16'h40, while the table and the
decode use 16'h80, and it was corrected.

## Decode against the tables

A throwaway Verilator harness (in the build folder, not committed) put `regbus` with its bridges on
stub units and made a read and a write at every word offset 16'h000 to 16'hFFC of targets 0 to 5,
12,288 accesses. For each offset it recorded `rb_err`, the read data and whether any unit's local
bus (`lb_req` of the time base, receive delays, management, flash, and through the bridges the cell
registers, histograms and link) saw the access. It compared these with the offsets typed in from
the register tables. An offset matches when it is documented and answers without `rb_err` and
reaches its unit, or is not documented and answers zero with `rb_err` on both the read and the
write and reaches no unit. The identity registers of target 0 are answered inside the decoder and
are expected to reach no unit.

| target | offsets in the tables | answered before | answered after |
| --- | --- | --- | --- |
| 0 | 16'h000 to 16'h024 (identity, time base, PPS), 16'h040 to 16'h060 (`RX_DELAY`) | same | same |
| 1 | 16'h000 to 16'h02C, 16'h100 + 16'h80 n + 8 k + {0, 4} for n 0 to 7 and k 0 to 11 (16'h100 to 16'h15C, ..., 16'h480 to 16'h4DC) | same | same |
| 2 | 16'h000 to 16'h014 | same | same |
| 3 | 16'h000 to 16'h018, 16'h040 to 16'h078 | 16'h000 to 16'h01C, 16'h040 to 16'h078 | same as the tables |
| 4 | 16'h000 to 16'h01C, 16'h100 to 16'h1FC (page window) | same | same |
| 5 | 16'h000 to 16'h010, 16'h800 to 16'hFFC (bin window) | same | same |

```
before (9328e57)
MISMATCH target 3 offset 01c: documented 0, read err 0 reached 1, write err 0 reached 1, read data nonzero 1
12288 accesses, 1 offsets differ from the tables
after (e354b11)
12288 accesses, 0 offsets differ from the tables
```

The read data at 16'h301C is the stub's, so it is not zero here. The real `mgmt_regs` reads zero
there. Misaligned addresses were not swept; the decoder refuses any address with [1:0] not zero.

Behind the decoder we read the address constants and read selects of each unit against its table,
without simulating them offset by offset: `time_base` (16'h010 to 16'h024), `rx_delay_ctrl` (16'h040 to 16'h060),
`mgmt_regs` (settings, MDIO and counters 0 to 14 from `lb_addr[5:2]`), `flash_ctrl` (eight control
registers and the page window), `cell_regs` (16'h000 to 16'h02C and the counter words),
`lvds_link` (16'h000 to 16'h014, `CREDIT_GRANT` write only) and `hist_unit` (`HIST_SELECT` the only
writable register, the window on [11]). Each selects the named register at every documented
offset, and we found no other mismatch. The write paths were read for `mgmt_regs`, `cell_regs`,
`lvds_link` and `hist_unit` only.

The protocol model server that the host tool's tests use answered a write to a read-only register
of target 5 (`HIST_FLAGS` to `HIST_LAYOUT` and the bin window) with an error, where the design
ignores it without one. It now answers as the decoder does. Its target 3 already refused 16'h301C.
No host test writes a read-only register of target 5, so none failed before or after. A throwaway
script (not committed) sent a `READ` and a `WRITE` through the host tool's `Board` to 16'h5000 to
16'h5014, 16'h5800, 16'h3018 and 16'h301C: before, the writes to 16'h5004 to 16'h5010 and 16'h5800
answered status 3, and after, status 0. 16'h5014 and 16'h301C answer status 3 in both.

## Tests whose expectation changed

Two existing unit tests expected the old decode. Both now expect the table, and both fail on the
old decoder:

| test | old expectation | new expectation | on 9328e57's RTL |
| --- | --- | --- | --- |
| `capture-test-regbus` (`tb_regbus`) | 16'h301C mapped, written and read back | 16'h3018 mapped, 16'h301C refused with no access | `targets 3 and 4 unmapped: rb_err, no access: 301c: err 0, data a1f057af, cycles 5 and 5`, 21 passed, 3 failed |
| `mgmtcmd-test-regbus` (`tb_mgmt_regbus`) | a 64-word `READ` from 16'h3000 stops with status 3 after 8 words | after 7 words | `FAIL unmapped offset stops a burst with status 3`, reply count 8, 9 passed, 1 failed |

The command engine's testbench models the bus of target 3 with its own decode, which now ends at
16'h018 as well. No check of it touches 16'h301C. The planted fault `regbus-mgmt-all-mapped` of
`tb/unit/capture/plants.txt` quotes the decode line and was moved to its new text.

## Results

On a clone at e354b11, Verilator 5.046, three cores at most.

| run | result |
| --- | --- |
| `make capture-test-regbus` | 24 passed, 0 failed |
| `make mgmtcmd-test` | `command` 51 passed, `regbus` 10 passed, 0 failed (44 s) |
| `make capture-plant` | 58 passed, 0 failed (608 s), `regbus-mgmt-all-mapped` caught on the new line |
| `make mgmtcmd-plant` | 45 of 45 plants caught, 61 of 61 checks seen failing (24 min) |
| `make host-test` | 43 passed, 0 failed, with the server change |
| `make host-model-plants` | 10 passed, 0 failed |
| `make lint` | exit 0 |
| top-level cases `short`, `errors_full_load`, `mgmt_commands`, `lt_errors`, `port_reset` | all pass, as in runs/capture/rx-er-preamble.md |

## Not run

- No test of the project sends a `READ` and a `WRITE` of 16'h301C through the management
  port at the top level in this tree. The sweep above is not part of the project's tests.
- Synthesis, place and route and sign-off of the changed decoder were not run.
