# Field-update image from release 1.0

We built the flash of a release 1.0 board after its update: release 1.0's shipping area, settings
sector and jump page byte for byte, and this tree's bitstream as the primary. Release 1.0 was built
again from its own commit by its own flow, the image was booted through the flash and boot models,
and each boot's bitstream was named by its bytes. Each tree's own RTL and testbench were then asked
over UDP whether they have the histograms. Tools: Yosys, nextpnr-ecp5, Project Trellis
1.4-12-ge821bcb and Verilator 5.046, at a machine load of 14 to 22 on 15 cores.

    make release-base                # release 1.0 in a worktree of 7439d33, its own make release
    make release-base-check
    make field-update-boot           # builds field-update-image first
    make field-update-answers        # on the histogram merge described below
    python3 flow/histogram_answer.py ...   # the reruns and plants below, one tree at a time
    make field-update-plant
    make flash-image-plant
    make flashmodel-test-2state flashmodel-test-4state

## One bitstream

`make bitstream` now packs the committed seed with `ecppack --spimode qspi --freq 19.4 --bootaddr
0x000000`, uncompressed, and `make flash-image` takes that file for the primary slot. Release 1.0's
`make bitstream` packed a compressed file of 1,301,018 bytes that never reached the flash, and its
flash image packed a second file of its own (`flash/image/primary.bit`, 2,203,571 bytes).

On the routed seed 1 of commit 30c2a37 (below), the new `top/massicot.bit` is byte for byte the
`primary.bit` that the old flow packed for the flash, and `make flash-image` gives the same image
and slot file as before:

| file | old flow (30c2a37) | new flow |
| --- | --- | --- |
| bitstream in the primary slot | `flash/image/primary.bit` 0bec37c9f25043ef450b607da7b819aad31bcd6df08247630c00fb6c5d619b15 | `top/massicot.bit` 0bec37c9f25043ef450b607da7b819aad31bcd6df08247630c00fb6c5d619b15 |
| `top/massicot.bit` | compressed, 707bec51758d2a71d3ecaa192e9aa9b01f8a32a2e2f6ed6a91eb2e1b63a36c51 | the primary above |
| `massicot_flash.bin` | 2ddf643f320c9525915fd54c5753f22cc670a1f7325a821a23da985d4fa83143 | 2ddf643f320c9525915fd54c5753f22cc670a1f7325a821a23da985d4fa83143 |
| `primary_slot.bin` | 76cbe926e3f5f3a62777d4552939bc628181dad2fa7d54b211567d2894f8f484 | 76cbe926e3f5f3a62777d4552939bc628181dad2fa7d54b211567d2894f8f484 |

The CI probe image is unchanged as well (slot file CRC-32 067DCE22, as in the flash image record).

## Release 1.0 rebuilt

`make release-base` added a worktree of 7439d33 under the build folder and ran its own `make
release` there, with nothing of this tree's make passed on. It took 2,725 s at a load of 17 to 20,
and seed 1 met every clock again (`ref_clk` 129.62, `cell_clk` 102.34 MHz). Every result has the
SHA-256 of *Release 1.0* (Clean-checkout run), so the release reproduces:

    top/massicot.json: OK
    top/pnr/seed1/routed.json: OK
    top/pnr/seed1/massicot.config: OK
    top/massicot.bit: OK
    flash/image/primary_slot.bin: OK
    flash/image/massicot_flash.bin: OK
    top/pin_list.rst: OK

The netlist came out the same in all three syntheses of 7439d33 in this work. A `make -n` of the
first version of the target started the worktree's make for real, because that make runs without
`MAKEFLAGS` and the line named `$(MAKE)`. It deleted the running build's folder, so that run was
stopped and started again. The recipe now calls a plain `make`, which `make -n` only prints.

## This tree's bitstream

The primary is seed 1 of commit 30c2a37, the head of the tree when this work began, from a clean
`make release` in a worktree (2,766 s). It met every clock, with `ref_clk` at 127.55 MHz of 127
(0.4%), `cell_clk` 105.02, `link_sclk` 176.09 and `mgmt_rx_clk` 209.34 MHz, and its image commit is
86e7407. Its routed configuration (0c8a9c061efc01fa85774436a2d68b77eda3e9d4ea6bb3e01796898dafae0f4b)
was packed with this tree's `make bitstream`. The tree has no histogram RTL, so this image shows
the update path and the boot, not the histograms.

## Field-update image

`make field-update-image` ran `ecpmulti` with this tree's `massicot.bit` and release 1.0's
`primary.bit`, and `flow/flash_image.py --shipping-reference` found the result equal to release
1.0's image from 24'h800000 to the end:

    image build/tree-30c2a37/field-update/massicot_flash.bin: 16777018 bytes, sha256 c0d6268217c85bc07a91279a4a9f2e67a9a6e3f2735a3c9bfd9b1f97c8b8c14c
    slot file build/tree-30c2a37/field-update/primary_slot.bin: 2203827 bytes, 34 sectors, 8609 pages, CRC-32 FA0406F7, sha256 76cbe926e3f5f3a62777d4552939bc628181dad2fa7d54b211567d2894f8f484
    primary bitstream build/tree-30c2a37/top/massicot.bit: 2203571 bytes, SPI mode 59, control 40100030, next boot 000000, sha256 0bec37c9f25043ef450b607da7b819aad31bcd6df08247630c00fb6c5d619b15
    shipping image at 800000: 2203823 bytes to a1a0ae, SPI mode none, control 40100030, next boot 000000
    shipping bitstream build/tree-30c2a37/field-update/shipping.bit: 2203567 bytes, sha256 555450429da9c29ed277f6524e4047bf28bdc8571018bb9357ba7cc042eba850
    jump page at ffff00: 58 bytes, target 800000
    settings sector fe0000 to feffff: erased
    shipping area, settings sector and jump page equal to build/release-1.0/build/release/flash/image/massicot_flash.bin (sha256 12e3c3f2bf193f5fa3be574ec0ba56a38e61265e69771db967450a0a79a082e4)

| file | bytes | SHA-256 |
| --- | --- | --- |
| `field-update/massicot_flash.bin` | 16,777,018 | c0d6268217c85bc07a91279a4a9f2e67a9a6e3f2735a3c9bfd9b1f97c8b8c14c |
| `field-update/primary_slot.bin` (update file) | 2,203,827 | 76cbe926e3f5f3a62777d4552939bc628181dad2fa7d54b211567d2894f8f484 |
| `top/massicot.bit` (primary) | 2,203,571 | 0bec37c9f25043ef450b607da7b819aad31bcd6df08247630c00fb6c5d619b15 |
| `field-update/shipping.bit` (release 1.0 as `ecpmulti` wrote it) | 2,203,567 | 555450429da9c29ed277f6524e4047bf28bdc8571018bb9357ba7cc042eba850 |
| release 1.0 `flash/image/primary.bit` (shipping input) | 2,203,571 | b38262d6ed72f08b1e2d0d7d9d43e242bea1390ac88cedbac366f9c25b167b30 |
| `field-update/images.bin` (`ecpmulti`, two images) | | 4489e8058bf592c9163aceb4f86155a5db87f11c2d52d99e62e646546ec3c615 |
| `field-update/golden_run.bin` (`ecpmulti --golden`) | | 9f6db93d855bb4f7cf2c6074a118dd4a3994778e32dbffe9943b35a491d6492a |

None of these files is committed.

## Boot

`make field-update-boot` ran the full boot test on the image (9 of 9 checks, 6 min 3 s with the
testbench build) and named every boot's bitstream from the bytes that the boot model read:

    [228204341917] BOOT primary image at 000000, id 00000000
    [241883918417] BOOT primary at 000000 failed: no preamble
    [1151747212083] BOOT fallback image at 800000, id 00000000
    [2646314879504] BOOT primary at 000000 failed: frame CRC-16
    [3570726152170] BOOT fallback failed: no preamble
    9 passed, 0 failed

| boot | flash | loaded | bytes from the preamble to DONE | SHA-256 of those bytes |
| --- | --- | --- | --- | --- |
| 1 | as built | this tree | 2,203,538 | 6797d6c98ea7e71ea90f2469d6e351940f500da2e4a62f641fcb2c17a29c00e4 |
| 2 | update cut after the upper half of the pages | release 1.0 | 2,203,534 | 9e09d2daba62ec15260550b9c0660c040aab8954d63fc7bf8f22d98e1dbfa31a |
| 3 | update completed | this tree | 2,203,538 | 6797d6c9... |
| 4 | sector 0 erased, cut after the first erase | release 1.0 | 2,203,534 | 9e09d2da... |
| 5 | update completed again | this tree | 2,203,538 | 6797d6c9... |
| 6 | one bit flipped in the frames | release 1.0 | 2,203,534 | 9e09d2da... |
| 7 | no jump page | none | 0 | |

    7 of 7 boots loaded the expected bitstream

A boot is named only when its bytes equal the candidate's span exactly, and the two candidates
differ, so a boot of the right slot with the wrong bytes fails. The cut update writes this tree's
slot file from the last page down, as the host tool does, and the fallback is release 1.0 by its
bytes, not by the slot it came from.

## Histograms on each tree's RTL

`flow/histogram_answer.py` starts a tree's own top-level testbench with the case `host_relay` and
`--relay`, and sends raw commands to it. This tree has no histogram RTL yet, so the run used a
scratch merge of 30c2a37 with the heads of the histogram unit (4a553d4), the histogram path
(79cc8a4) and the command engine with `HIST_READ` (e139286), with the unit documents of 30c2a37 kept
where they conflicted. Nothing of that merge is committed. Release 1.0 ran in the 7439d33 worktree
with its own testbench and model.

| request | histogram merge | release 1.0 (7439d33) |
| --- | --- | --- |
| `READ` of `ID`, `SCRATCH`, `RELEASE`, `COMMIT` | status 0, 4D430001 00000000 01000000 00000000 | status 0, 4D430001 00000000 01000000 00000000 |
| `READ` of `HIST_LAYOUT` (16'h5010) | status 0, 48490001, on the second try | status 3 on all 20 tries, no data |
| `HIST_READ` of histogram 0, bins 0 to 3 | status 0, result 4, 20 data bytes | status 1, result 0, no data |
| `READ` of `ID` afterwards | status 0 | status 0 |
| testbench checks | 219 passed, 1 failed | 262 passed, 0 failed |

`RELEASE` and `COMMIT` read the parameter defaults of `regbus` in both, 1.0 and zero, because only
synthesis sets them, so in simulation the two trees are told apart by target 5 alone.

The one failed check on the merge is the harness's final snapshot: `COUNTER_CONTROL [8] clear and
[1:0] zero after a snapshot (final, COUNTER_CONTROL 00000100 after 4 reads)`. The harness reads
[8] four times, while with histograms [8] stays set until the histogram sweep has ended,
up to 4,096 `cell_clk` cycles (45 us, *Unit interfaces and data formats*, Port counters). With the harness reading [8] up to 40 times (a scratch edit of `kCopyPolls` in
`tb/top/bench_counters.cpp`, not committed) the same run gives 223 passed, 0 failed, with the same
answers. The harness is not part of the update path, and the check stays a listed miss of the merge
until the harness waits for the sweep.

## Planted faults

Every check written here was seen to fail:

| plant | check | result |
| --- | --- | --- |
| reference image with a byte changed at 24'h900000 | `flash_image.py --shipping-reference` | `shipping area differs from ... from 900000 on` |
| reference image with a byte changed at 24'hFFFF20 | the same | `last sector differs from ... from ffff20 on` |
| boot expectations swapped | `boot_identity.py` | `FAIL boot 1: loaded primary, expected shipping` |
| candidate bitstream with one byte changed | the same | `FAIL boot 1: loaded none, expected primary` |
| a digit of the configuration's recorded SHA-256 changed | `release-base-check` | `WARNING: 1 computed checksum did NOT match` |
| release 1.0 asked for histograms | `histogram_answer.py` | `HIST_LAYOUT read (status 3, result 0, data , 20 tries)` and `HIST_READ ... (status 1 ...)` fail |
| histogram merge asked for none | the same | `HIST_LAYOUT read (status 0, result 1, data 48490001)` and `HIST_READ ... (status 0 ...)` fail |

The first four are `make field-update-plant` (4 of 4, on the CI probe image). The last one first
passed the `HIST_LAYOUT` read, because the merge was still clearing its bins and refused the first
try. Both expectations now ask up to 20 times, so an image without histograms must refuse every
time, and the plant fails both requests. `make flash-image-plant` with the new packing caught 4 of 4
as before (38.8 MHz fails two boots, 62.0 MHz three, the one-line SPI mode gives `primary: SPI mode
49, expected 59`, the jump plant `jump: does not name the shipping base`). The flash and boot model
testbench with the boot model's capture gives 32 of 32 in Verilator and in Icarus.

The 62.0 MHz plant left an 11 GB `run.log`, because the flash model printed one `FLASH ERROR` line
for every clock edge of a whole image read too fast. The model now prints the first 1,000 errors
and a line saying that the rest are only counted, and `error_count` counts them all. The flash and
boot model testbench, which checks exact error counts, gives 32 of 32 again in both simulators, and
the 62.0 MHz plant image fails the same three checks with a log of 80 KB.

## Not run or not checked

- The primary is 30c2a37's bitstream, without histograms. The image with the histogram RTL, its
  closure on seed 1 and its boot were not shown, because that RTL is not in the tree yet. A
  `make field-update-boot` on the scratch merge of both changes was started and stopped after
  1,474 s of routing seed 1, with router1 still at 30,530 overused wires and slowing. The
  bitstream rule then refused the stopped seed (`bitstream: seed 1 misses`), so no image was
  packed from it. Synthesis of that merge warned of multiple drivers of the loop variables `port`
  in `rx_delay_ctrl` and `bit_index` in `ingress_writer`, each an integer shared by several
  always blocks.
- `make release` with the field-update steps was not run end to end. Its parts ran one by one on
  the 30c2a37 results, with `make -o` keeping make from placing and routing that seed again.
- The update in the boot test acts on the flash array directly. The update through the controller
  and the host tool is covered by the cases and tests named in the update path record, on their
  stand-in images.
- The boot model's rules (preamble search, SPI mode switch, jump page) are modelled from the tools'
  output and are not checked on a board, as in the flash image record.

## Release 1.1

`make release` on a clean clone of 8681e70 built the field-update image with release 1.1's own
bitstream as the primary, beside release 1.0 rebuilt from 7439d33 with all seven recorded SHA-256s.
The boot test gave 9 of 9 checks and named the bitstream of each of its seven boots by its bytes:
release 1.1 after boots 1, 3 and 5, release 1.0 after the cut update, the cut erase and the flipped
bit, and none without the jump page (runs/release/1.1.md). This closes the first item of the list
above for the released RTL.

`make field-update-answers` with the testbench built from 8681e70's RTL and release 1.0's own
testbench in its rebuilt clone: this tree 5 of 5 (`HIST_LAYOUT` status 0 with 48490001, `HIST_READ`
of four bins with 20 data bytes, 428 testbench checks), release 1.0 5 of 5 (`HIST_LAYOUT` refused
with status 3 in 20 tries, `HIST_READ` answered with status 1, 268 testbench checks), 83 s.
