# Command engine, management registers and MDIO master

`make mgmtcmd-test` builds two self-checking Verilator testbenches from `tb/unit/mgmtcmd/`. Each
check has a name, a check that never ran counts as failed, and the last line is `N passed, N failed`.

- `tb_mgmt_command` runs `mgmt_command`, `mgmt_regs` and `mdio_master` against a stub network
  layer (payload bytes one cycle after their address, a 512-byte reply area) and a model register
  bus. The model answers targets 0 to 2 from a memory after 0 to 30 cycles, passes target 3 to
  `mgmt_regs` with the decoder's timing, models the flash registers of target 4 with a busy time,
  a protected upper half, injected time-outs and a stuck busy, and answers `rb_err` on chosen
  addresses and on targets 5 and up. A PHY model answers MDIO frames after 1 ns and after 300 ns.
  The engine's busy guard is set to 2^12 cycles here.
- `tb_mgmt_regbus` runs the engine on the real `regbus` with `mgmt_regs` on target 3, a cell
  register model behind the cell bridge at 90 MHz and the link domain held not ready.

## Results

    make mgmtcmd-test
    tb_mgmt_command: 43 passed, 0 failed
    tb_mgmt_regbus:   8 passed, 0 failed

The command testbench covers every opcode, a 64-word READ and WRITE, retries (byte-identical reply,
no second write on the bus, no reply-area write, another port or address performed, only the last
reply kept, a retried READ keeps its first data), 16 malformed and 4 unknown commands with no bus
access, payloads of 0, 5, 10 and 15 bytes and a wrong magic, register errors in the middle of a
READ and a WRITE, the flash status mapping (refused, controller time-out, failed check, busy guard,
a command waiting for a busy flash, a register error on `FLASH_COMMAND` and in the page window,
reboot refused and accepted, a flash command while a reboot is pending), the order of every flash
register write, the settings and counters of target 3, and MDIO write and read frames bit for bit
with MDC period, release and setup checks.

Command times at the decoder's fastest answer, from `cmd_valid` to `cmd_done`, checked exactly in
both testbenches:

| command | cycles |
| --- | --- |
| READ, n words | 50 + 9 n |
| WRITE, n words | 50 + 12 n |
| rejected | 40 |
| retry | 23 |

## Planted faults

`make mgmtcmd-plant` copies the three RTL files into `build/mgmtcmd/plant/<id>/`, applies each
plant of `tb/unit/mgmtcmd/plants.txt`, runs both testbenches and fails unless every plant is
caught and every named check fails under at least one plant. A plant whose text is not found
exactly once is an error. Run on the final files (three jobs, 23 minutes):

    29 of 29 plants caught, 51 of 51 checks seen failing

Some of the failure lines:

    E2   a retry is performed again
         FAIL one counter event per command, the expected one: takes 1, events 0 0 1 0, expected event 1
    E3   burst ends one word late
         FAIL WRITE writes the words in order: write reply 4d438200 00001000 00001010 00000004
    E4   controller time-out flag not mapped to status 5
         FAIL flash time-out gives status 5: reply 4d439200 0000103a 00020000 00000000
    E18  request is a one-cycle pulse
         FAIL register bus request held until its acknowledge: request changed before its acknowledge
    M1   MDIO driven through the turnaround of a read
         FAIL MDIO released in turnaround and read data: mdio_drive 1 after 46 rises, MDC 0
    M3   write opcode bits swapped
         FAIL MDIO write frame bit for bit: 64 rises, line ffffffff62eea55a, expected ffffffff52eea55a

During the work, plant E5 stopped matching after the validity checks were split over two cycles.
The script reported it as an error (`text found 0 times`), not as a catch, and the plant was
rewritten against the new line.

## Out of context

`make ooc UNIT=mgmt_command FREQ=166`, with seeds 2 and 3 by `SEED=`:

| unit | LUT4 | FF | EBR | fmax seed 1 / 2 / 3 (MHz) |
| --- | --- | --- | --- | --- |
| mgmt_command, first version | 975 | 564 | 0 | 148.7 |
| mgmt_command, final | 959 | 585 | 0 | 186.8 / 181.9 / 167.2 |
| mgmt_regs | 1,119 | 609 | 0 | 197.6 |
| mdio_master | 114 | 97 | 0 | 354.6 |
| mgmt_port, with mgmt_net as of this run | 5,080 | 3,417 | 3 | 154.4 (FAIL) |

The first version missed 166 MHz on the validity checks. The opcode case combined the length
comparison (an 11-bit adder), the page-end adder and the count tests in one cycle. The field tests
are now registered first and combined by opcode in the next cycle. The burst end test
(`word_index + 1 == count`) is also registered, because no access ends within a cycle of a change
of `word_index`. Seed 3 is the closest at 0.7 % margin, on the path from `rb_err` to the state.

The whole port first reached 125.3 MHz, on a path from the network layer's slot RAM through
`cmd_rd_data` into the engine's shift registers. The engine now registers `cmd_rd_data` before any
logic, which costs one cycle per payload word, and judges `cmd_length` from its own register, after
a later run failed on `net.slot_length -> engine` (158.8 MHz). The worst path is now
`net.slot_ram_1.0.0 -> engine` at 6.48 ns, the block RAM's clock-to-out and the slot multiplexer
in front of the engine's first flop. It cannot be shortened in the engine. It needs a register on
the network side, which makes the payload read two cycles long, a change to the interface.

The management port and register bus were estimated at 4,500 LUTs and 4 RAMs. The port alone now
takes 5,080 LUT4, of which 2,192 are in the engine, the registers and the MDIO master. The 15
counters of 32 bits take about 480 of the 1,119 in `mgmt_regs`, and its read multiplexer about 300.

## Not done or not checked

- The engine has not run with `flash_ctrl` and the QSPI flash model. The flash side is checked
  against the model of the flash registers only, which assumes busy from the access after the
  `FLASH_COMMAND` write, as `flash_ctrl` does.
- The 2^30-cycle busy guard was only run at 2^12 cycles.
- `mgmt_port` is linted with `mgmt_net` but not simulated. The lint step depends on `mgmt_net.v`,
  and it failed once on a warning there while that file was being written.
- The port as a whole misses 166 MHz and the LUT estimate (above).

## Management port out of context after the registered bus answer

`make ooc UNIT=mgmt_port FREQ=166 BUILD=build/lead` on the tree of commit e4939d7 (the command
engine acting on a registered bus answer), seed 1, at a machine load of about 10:

    FAIL ref_clk reaches 161.19 MHz of 166.00

It was 154.4 MHz. The worst path is now the receive slot's block RAM read into the engine's payload
byte: 4.26 ns of clock-to-output of the DP16KD without its output register, then two LUTs. The
port takes 5,079 TRELLIS_COMB (4,761 LUT4), 3,451 TRELLIS_FF and 3 DP16KD. The next step is the
slot RAM's output register, which adds a cycle to the engine's payload fetch, and it was not made.

## HIST_READ

`HIST_READ` (8'h03) was added to the engine for the histogram upgrade. It reuses the address step
for the `HIST_SELECT` write and the output loop for the bins, with a second access a bin for the
high word and one more state (`S_BIN`) that writes the top byte before `S_STORE` writes the low
word. The flash commands keep their logic. Apart from added lines, the diff of `mgmt_command.v`
changes the two lines of `S_LOAD` that form the result and the reply length, which take
`HIST_READ` in beside `READ` and `FLASH_READ`. Every flash check below ran unchanged on the new
engine and passed, reply bytes and register-write order included.

The testbench's model bus got a histogram window on target 5 (`HIST_SELECT`, and bins whose counts
use all 35 bits, bin 255 at 2^35 - 1), and its unmapped-target check moved from 16'h5000 to
16'h6000. The regbus testbench now runs the decoder with the target 5 bridge of the histogram path
(merged from the histogram path's tree) into a window model that answers four cycles after `lb_req`.

    make mgmtcmd-test        # tree of this record, load about 10
    tb_mgmt_command: 51 passed, 0 failed
    tb_mgmt_regbus:  10 passed, 0 failed
    HIST_READ of 1 bin in 76 cycles, of 64 bins in 1273 cycles
    HIST_READ of 64 bins through the bridge in 3141 cycles

| check | cases |
| --- | --- |
| bins, 5 bytes each | 64 bins of histogram 5 (336 bytes), one bin at 255, 56 bins from 200, 3 bins from 61 |
| access order | `HIST_SELECT` write, then low and high word of each bin in ascending order |
| whole histograms | all 16, four commands each, with 0 to 12 cycles of bus latency |
| malformed, status 2, no access | count 0, 65 and 200, a data word, address 16'h10 and 32'h8000_0003, argument 16'h100 and 32'h8000_0000, 193 + 64 and 255 + 2 bins; a 15-byte payload is dropped |
| register error, status 3 | on the low word of bin 20 (20 bins back), the high word of bin 70 (6 bins from 64), the `HIST_SELECT` write (none) |
| retry | stored 336-byte reply, no access and no reply-area write although the bins changed |
| target 5 refusing | status 3, no bin |
| cycles | 57 + 19 n at the fastest answer, exactly |
| regbus | target 5 not ready gives status 3; through the bridge 64 bins byte for byte and `HIST_LAYOUT` |

Opcode 8'h03 was one of the unknown opcodes of the old check. It is replaced there by 8'h04.

Plants H1 to H14 were added to `plants.txt`. The whole table ran on commit dd18015 (three jobs,
about 70 minutes at a load of 10 to 16):

    43 of 43 plants caught, 60 of 60 checks seen failing

    H1   HIST_READ reads the low word twice
         FAIL HIST_READ returns the bins, 5 bytes each
    H4   last bin past 255 accepted
         FAIL one counter event per command, the expected one (status 0 where 2 was due)
    H11  HIST_SELECT not written
         FAIL HIST_READ returns the bins, 5 bytes each: length 336, ...
    H14  HIST_READ unknown, as release 1.0
         FAIL one counter event per command, the expected one

The two regbus checks were added after that run. Plants H1 and H14 alone, run again on the merged
tree with the same script, fail both: H1 the bridge read, H14 the bridge read and the not-ready
case (status 1 where 3 was due). The other plants were not run again on it.

`make mgmtcmd-lint` is clean on the merged tree.
