# Host tool against the protocol model and once through the RTL

The host tool (tools/massicot.py) was tested in two ways. `make host-test` runs 32 unit tests
against refmodel/server/mgmt_server.cpp, a localhost UDP server that frames each datagram and hands
it to the management model of the reference model, with a stand-in register file behind the model's
bus. `make host-rtl` starts the top-level testbench in its relay mode (`tb_top --case
tests/cases/host_relay.case --relay PORT`), which turns each datagram into a command frame on the
management receive pins and sends the decoded reply back, and runs the tool against it.

## Protocol model

The figures below are from the tree of commit b7b74c9, on a machine with a load average near 22.
Earlier, the 30 tests of that time passed on a053843 and again on ab19704 after the counters merge.

```
make host-test      # 32 passed, 0 failed, 15 to 19 s, eight runs in a row
make host-plants    # 14 passed, 0 failed, 76 s, four copies at a time
```

`test_every_subcommand` failed once in six runs before the last fix. Its `delay-centre --generate
true` left about 3 ms between the two snapshots of a tap, in which the server's 300 errors a second
often round down to none, so a tap outside the eye counted as error-free and the centre moved by
one. The test now runs `sleep 0.03` between the snapshots, and the tool is unchanged.

Every subcommand runs at least once, in process and through the script. The server drops, delays,
garbles or repeats chosen replies, so the tests cover a retried write performed once (two replies
dropped, `CMD_REPLAYED` 2, one write seen on the bus), a late reply of an earlier command ignored, a
new session from the same UDP port, a full update of a 70,000-byte image (2 erases, 274 programs,
274 read-backs, one check, page 0 programmed last, shipping area unchanged), an update with six
replies lost, a lost `REBOOT` reply, a garbled page found by the read-back before the check, erase
replies held back longer than the reply time-out, and erases and programs answered with status 5.

Each of the 14 plants below went into a copy of the tool and failed at least one test.

| plant | caught by |
| --- | --- |
| resend takes a new sequence number | retried write happens once, update with lost replies |
| one sequence number for every command | snapshot counters, rate mode, bad settings record |
| first sequence number fixed at 0 | new session not answered from the retry store |
| reply sequence not compared | late reply of an earlier command |
| no read-back | corrupted page found by read-back, full update, corrupted image not booted |
| no wait for the copy bit | snapshot counters, rate mode, every subcommand |
| high counter word dropped | snapshot counters, rate mode |
| page 0 programmed first | full update |
| shipping-area guard moved to the flash end | shipping area refused by the tool |
| window start taken as centre | centring, every subcommand |
| `REBOOT` resent | lost reboot reply |
| settings CRC not checked | bad settings record refused |
| status 5 not sent again | flash time-out sent again |
| erase reply awaited only the reply time-out | erase reply awaited for the erase time |

With the server missing, `tests/host/run.py` ends `0 passed, 30 failed` (on a053843) and exits 1.

## Through the RTL

The first runs, on the tree of commit 2b9e634, failed `identity` and the identity read at the end
of `update` with status 3, because that RTL had no `RELEASE` and `COMMIT` yet. We merged the
run-time receive delays and the identity registers (commit 7cbb78e) and found that `host-rtl` had
not rebuilt the simulator. mk/host.mk is read before mk/tb.mk, so `$(TB_SIM)` was still empty in
its prerequisites. The targets now depend on `tb-build`. The relay then held datagrams that arrive
during the boot until the boot model has loaded, so the identity read follows the load in
simulated time. Last we merged the 64-bit port counters with their snapshot copy (commit ab19704)
and added `counters`, `time` and `mdio` to the session, with light traffic on every port.

| step (`make host-rtl`) | 2b9e634 | a053843 | 4b23821 |
| --- | --- | --- | --- |
| `read 0x0 2` | pass | pass | pass |
| `identity` | status 3 | pass, release 1.0, commit 00000000 | pass |
| `status` | pass | pass | pass |
| `counters`, every port's `FRAMES_QUEUED` above zero | not run | not run | pass, 1 to 3 frames a port |
| `time` | not run | not run | pass |
| `mdio 3 2` | not run | not run | pass, reads 0000 |
| nine taps saved in sector 127, applied, read back | not run | pass, `SCRATCH` 1 | pass |
| `read 0x40 9` | not run | pass | pass |
| `update` of a 2,012-byte image | identity status 3 | pass, 39 s | pass, 51 s |
| testbench checks | 311 passed, 0 failed | 417 passed, 0 failed | 506 passed, 0 failed |

Lines from the run on a053843, 45 s in all:

```
check passed, CRC-32 40641346 over 2012 bytes
reboot accepted
now running release 1.0 commit 00000000
  1439.440 us  relay: reboot accepted, simulation runs on through the boot
  3042.250 us  relay: host ended the session, 60 datagrams relayed, 60 answered
  3042.500 us  pass  boot model loaded the primary image (loaded image 1 id 1A6E00F0, expected 1 id 1A6E00F0)
```

On a053843 the testbench checked 86 replies byte for byte against the management model, 60 of them
relayed, and that the 24 relayed flash commands reached only the flash registers. `make
host-rtl-plant` tells the testbench to expect image 1A6E00F1 and ends with one failed check, the
boot check, on e9ea7b2 (416 passed, 1 failed) and on 4b23821. Without `--relay` the case
`host_relay` runs as a short case with light traffic (199 passed, 0 failed on 4b23821), and the CI
case `short` still passes with the relay hook in the testbench (`make tb-short`, 6,252 passed, 0
failed on 4b23821). The run on 4b23821 took 63 s. It passed again, 10 of 10, with the tool of
d861aad (testbench 512 passed, 0 failed, 55 s). The number of testbench checks varies from run to
run, because the frames that arrive depend on how far simulated time runs between the host's
commands.

## Histograms against the protocol model

`massicot hist` and the server's target 5 were added for the histogram upgrade, and the management
model learned `HIST_READ`. The server keeps live and frozen bins for 16 histograms, fills the live
ones from a test-set file, freezes, clears and loads them on `COUNTER_CONTROL` as the
*Specification* states, holds [8] for six register accesses (two for the counter copy alone) with
the frozen bins undefined meanwhile, and has no target 5 below release 1.1 unless told otherwise.
Its model answers `HIST_READ` with status 1 for a release 1.0 image, as the release 1.0 engine does
for an unknown opcode.

    make refmodel-test       # mgmt_model_test: 18 passed, 0 failed (5 of them HIST_READ)
    make host-test           # 43 passed, 0 failed, 19 s (11 of them histograms)
    make host-plants         # 22 passed, 0 failed, 120 s
    make host-model-plants   # 10 passed, 0 failed, 83 s

The histogram tests compare against rules typed in from the *Specification*'s tables, not against
the tool's own functions: the bin of a length, the RMON ranges in bytes and a set of bin bounds.
Two of the typed-in bounds were wrong at first (bins 3 and 95), and the tool was right both times.

| plant in the tool | caught by |
| --- | --- |
| bin bytes taken little-endian | every bin read, frozen copy, freeze and clear |
| RMON range 128-255 taking bin 17 | RMON sums and flags |
| bins read before [8] clears | every bin read, frozen copy, CSV |
| no identity check | image without histograms left alone, every bin read |
| freeze and clear as two writes | freeze and clear lose no event |
| live flags shown as the frozen ones | RMON sums and flags |
| interval bin upper bound one too high | CSV bounds |
| histogram number not sent | CSV, every bin read, freeze and clear |

| plant in the model or server | caught by |
| --- | --- |
| top byte sent after the low word | `mgmt_model_test`, bytes of a HIST_READ reply |
| HIST_READ reply parsed as words | `mgmt_model_test`, three tests |
| `HIST_SELECT` from address [7:4] | `mgmt_model_test` |
| bins up to 255 refused | `mgmt_model_test` |
| a bin returned when its high word failed | `mgmt_model_test` |
| release 1.0 engine knowing HIST_READ | `mgmt_model_test` |
| freeze copying no bins | host tests |
| [8] not held for the sweep | write while the sweep runs is ignored |
| histograms in release 1.0 | three host tests |
| clear keeping the live flags | RMON sums and flags |

A first model plant, the high word not masked to [2:0], was not caught. It is equivalent, since
the reply is serialized through the same mask, and it was replaced by the parsing plant. The first
`make host-plants` run reported the old plant `no_snapshot_wait` as missed, because its text then
occurred twice, in the counters' wait and in the histograms' wait. The tool now has one wait for
both, and the plant applies to it.

## Histograms through the RTL

With the histogram unit and path merged (commit e139286), `make host-rtl` adds three steps. Because
the case `host_relay` has traffic only in its first 200 us, the first step runs before the others
through the tool's module: a freeze and clear, a second freeze, and the 16 histograms read after
it. Then `hist --csv` and `hist --clear` run from the command line. The simulator reads `RELEASE`
1.0, its default, and the tool notes that this image has histograms. Run on the tree of this
record, 180 s, at a load of about 10:

| step | result |
| --- | --- |
| one freeze-and-clear interval with traffic | pass, length totals 9, 7, 9, 8, 7, 9, 6, 5 equal the growth of `FRAMES_QUEUED + DROP_NO_CELL + DROP_NO_DESCRIPTOR` and the interval counts |
| `hist --csv`, totals against the counters' growth since that clear | pass, the same figures, 33 s |
| `hist --clear`, the same | pass, 36 s |
| the ten earlier steps | pass |
| testbench checks | 1,435 passed, 1 failed |

The failed check is the testbench's own final counter snapshot, `COUNTER_CONTROL [8] clear and
[1:0] zero after a snapshot (final, COUNTER_CONTROL 00000100 after 4 reads)`. The harness reads [8]
four times, enough for the 128-cycle counter copy of release 1.0 but not for the histogram sweep of
up to 4,096 cell cycles that now holds [8]. The harness (tb/top/bench_counters.cpp) needs more
polls. Every relayed `HIST_READ` reply, 336 bytes each, matched the management model byte for byte.

The first runs of these steps failed, and the checks were changed for the reasons below:

- An interval taken after the first `hist` held no frame, since the traffic had ended, and the
  check that asked for frames in it failed (totals and growth both zero). The interval now comes
  first.
- The totals of the later `hist` were compared with the counters' growth from the end of that
  interval instead of from its start, where the live bins were cleared.

## Not checked

- The server's register file was written from the register map together with the tool, so a
  misreading shared by both would pass. Through the RTL every subcommand ran except
  `delay-centre`, `apply-settings` (its functions ran from the module) and `counters --rate`. The
  testbench has no PHY on MDIO, so the value read is not checked, and the counter values read
  through the RTL are checked only to be nonzero.
- The testbench does not reset the design when the boot model loads, so the identity read after a
  reboot in simulation comes from the image that was already running.
- Status 5 comes from the server, which then leaves the page untouched, so a page left partly
  programmed by a real time-out is not modelled. `--frames` is not tested, and the tool does not
  sweep the management port.
- The byte order of the settings record's CRC is not stated in the *Specification*. We store it most
  significant byte first.
- The 120 s limit of `tests/host/run.py` was never seen failing, and no full-size image was written.
- The server's histograms were written from the same reading of the *Specification* as the tool.
  It models the sweep as a number of register accesses, not cell cycles, and it has no cell reset
  (target 5 refusing is a control word), so `HIST_MISSED` is always zero there.
- A snapshot that another host takes and completes between two of the tool's reads is not detected.

## Release 1.1

`make host-rtl` on 19f54bc (rtl/ equal to that of 8681e70, the release 1.1 commit): 13 of 13 steps,
the testbench's own 1,644 checks passed, 125 s of simulation; `massicot hist` and `massicot hist
--clear` each gave length totals equal to the counters' growth on every port.
