# Flash image built with ecppack and ecpmulti

We built the image that manufacture writes from the routed configuration of seed 1 on the tree of
commit c479b56 (`make pnr SEEDS=1`, which met every clock on seed 1 and stopped only because no
other seed ran), and booted it through the flash and boot models. The image was built with the
flow of commit e6b03ae and again with that of a0140a7, with the same bytes. Tools: Project Trellis 1.4-12-ge821bcb (`ecppack`, `ecpmulti`, `ecpunpack`),
Yosys, nextpnr-ecp5 and Verilator 5.046, at a machine load of 10 to 14 on 15 cores.

    make pnr SEEDS=1
    make flash-image
    make flash-image-boot
    make flashmodel-test
    make -j3 flash-test
    make flash-image-plant
    make flash-plant
    make ooc UNIT=flash_ctrl FREQ=166 SEED=1
    make tb-top CASE=flash_update     # and flash_cut, flash_corrupt, flash_shipping, flash_under_load, short
    python3 tb/unit/flash/plant.py tb/unit/flash/plants.txt --build build/flash/plant --jobs 3 \
      --only settings-exception-dropped settings-exception-on-jump-sector \
      settings-program-end-unchecked protect-program-start-only protect-sector-first-byte \
      protect-base-one-sector-low
    python3 tb/unit/flashmodel/plant.py tb/unit/flashmodel/plants.txt --build build/flashmodel/plant \
      --jobs 3 --image build/flashmodel/probe/image/massicot_flash.bin --only B5 B6 ... B13
    python3 tb/unit/flashmodel/plant.py tb/unit/flashmodel/plants.txt --build build/flashmodel/plant_full \
      --jobs 3 --image build/flashmodel/probe/image/massicot_flash.bin --image-run +full --only B1 B8 B12

## Files

| file | bytes | SHA-256 |
| --- | --- | --- |
| `build/flash/image/massicot_flash.bin` (image) | 16,777,018 | 7204f77f712137258d30e76bd892f52fb0c570f86975cf4efbb723713ad0a1a5 |
| `build/flash/image/primary_slot.bin` (update file) | 2,194,555 | 5579c1e7ac47f5d62a7ced045bdcdb988f70a847135de44db5adc64f35b3fe80 |
| `build/flash/image/primary.bit` (ecppack) | 2,194,299 | 18c1f37c8294418b9dbc5e1fdb037b2c5f2c374d9869d4905ddd18097f1417b7 |
| `build/flash/image/images.bin` (ecpmulti, two images) | 10,583,159 | 94b3580dae557c796be3dc3122c29d48702420aeb75c65d89284a534e5c472e6 |
| `build/flash/image/golden_run.bin` (ecpmulti, --golden) | 16,777,018 | bdf107e3b09f13d35ee45ee68e5808d878cbab14983e45bbfcbfcc89d67412d9 |

From `build/flash/image/summary.txt`:

    slot file build/flash/image/primary_slot.bin: 2194555 bytes, 34 sectors, 8573 pages, CRC-32 AB0379BB, ...
    primary bitstream build/flash/image/primary.bit: 2194299 bytes, SPI mode 59, control 40100030, next boot 000000
    shipping image at 800000: 2194551 bytes to a17c76, SPI mode none, control 40100030, next boot 000000
    jump page at ffff00: 58 bytes, target 800000
    settings sector fe0000 to feffff: erased

None of these files is committed. The CI image, built from `tb/unit/flashmodel/boot_probe.v`, has a
1,927,729-byte primary bitstream and a slot file of 1,927,985 bytes (CRC-32 067DCE22).

## Cause and fix

The layout assumed so far put the primary bitstream at address 0, the shipping image at 24'h800000
and a jump command in the last page, left every next-boot address empty, and protected everything
from 24'h800000 to the end. Reading the tools' source and the bytes they wrote showed four
differences.

- `ecpmulti` decodes every input and writes it again with only the multi-boot option. The copy
  loses `--spimode qspi` and points its next boot at the following image, so a primary taken from
  it would boot from one data line and a `REBOOT` from it would load the shipping image. The
  primary slot now holds `ecppack`'s output with `--bootaddr 0x000000`, and only the shipping image
  comes from `ecpmulti` (DR-56).
- The installed `ecpmulti` aborts on `--golden` without a further `--address`
  (`terminate called after throwing an instance of 'std::out_of_range'`), and with a third image it
  points the golden image's next boot at that image. The jump page is taken from a separate run
  with a third copy at 24'hC00000 (DR-59).
- The jump bitstream is written at 24'hFFFF00, inside the last sector, so the board settings sector
  cannot be the last sector without exposing the fall-back to an erase. It is sector 254, and the
  controller exempts only that sector (DR-55).
- Every image sits behind 256 bytes of 8'hFF and a `.bit` header, so the preamble is at 24'h00011D
  in page 1, not in page 0. The update now programs pages from the last down to page 0 (DR-57).

The MCLK setting was checked against the flash read timing with assumed figures (9 ns output time,
1 ns board, 5 ns input setup). 19.4 MHz leaves 10.8 ns, 38.8 MHz misses by 2.1 ns (DR-58).

| item | before | after |
| --- | --- | --- |
| primary bitstream | at 24'h000000, preamble in page 0 | behind a 256-byte pad, preamble at 24'h00011D |
| primary SPI mode and MCLK | qspi, MCLK not set | qspi, 19.4 MHz (control 40100030h) |
| shipping image | 24'h800000, same packing as the primary | 24'h800100 behind the pad, one data line, 19.4 MHz |
| next-boot addresses | none | both 24'h000000, multi-boot bit set |
| jump table | last page, format assumed | `ecpmulti`'s 58-byte jump bitstream at 24'hFFFF00 |
| board settings | none | sector 254, writable |
| protected area | 24'h800000 to the end | 24'h800000 to the end, less sector 254 |
| page order of an update | pages 1 to the last, then page 0 | the last page down to page 0 |

## Results

| run | result |
| --- | --- |
| `make flash-image-boot`, release image, six boots | 9 of 9 checks pass, 399 s of simulation, 7 min 34 s in all |
| `make flashmodel-test` (CI step), probe image | 32 of 32 (Verilator) and 32 of 32 (Icarus) model checks, 6 of 6 boot checks; 2 min 45 s with three build jobs, 4 min 13 s with one |
| `make -j3 flash-test` | 20 of 20 (slow), 20 of 20 (fast), 2 of 2 (time-out) |
| top-level cases with the new boot model | `flash_update` 663, `flash_cut` 555, `flash_corrupt` 741, `flash_shipping` 374, `flash_under_load` 1,209, `short` 6,336 checks, none failed |
| flash controller plants on the protection rule | 6 of 6 caught, then `make flash-plant` 26 of 26 caught |
| boot and flash model plants B1 to B13 and M19 | 14 of 14 caught |
| `make flash-image-plant` | 4 of 4 caught, 28 min 44 s |
| `make ooc UNIT=flash_ctrl FREQ=166 SEED=1` | 174.40 MHz, 1,307 TRELLIS_COMB (175.90 MHz and 1,272 before the settings sector) |
| `make lint` | passes |

Lines from the boot test on the release image:

    primary loaded after 2194258 stream bytes
    [240928049393] BOOT primary at 000000 failed: no preamble
    [1146967866963] BOOT fallback image at 800000, id 00000000
    [2635321973360] BOOT primary at 000000 failed: frame CRC-16
    [3555909769930] BOOT fallback failed: no preamble
    9 passed, 0 failed

The primary loads 226 ms after the start of its read, and the shipping image 906 ms after the
failed primary, as the MCLK note predicts. Before the flash model fix a quad read that ended on an
odd byte raised a model error, which the controller's testbench had allowed for. The allowance is
gone and the controller's runs show no model error.

Every check of the boot test was seen to fail once. The image flow plants give these lines:

    38.8 MHz: [1040424048] BOOT command ee at 00013d not modelled
    62.0 MHz: FLASH ERROR SCK period below the limit (command 03, 67111136 clocks)
    one-line SPI mode: flash image: primary: SPI mode 73, expected 59
    jump at 24'h900000: flash image: jump: does not name the shipping base

At 38.8 MHz the read goes wrong on the first command after the control word sets the clock. The SPI
mode was then printed in decimal, and the message now gives it in hex. A run without files fails
"image and slot file loaded", and a run with the release image and the probe's slot file fails
"slot file at 0, settings sector erased, jump page last". Plants B1, B8 and B12 with the full boot
test cover the three checks that only the full run has. B1 fails "completed update boots the
primary", B8 "flipped configuration bit boots the shipping image", and B12 "update cut in the
erases boots the shipping image" with two others.

The first plant run used the full boot test with a 900 s limit. B1 to B4 and M19 were caught by the
model testbench, and B4 also failed "fallback needs the jump page" in the boot test, but B1's boot
test ran past the limit. The run was stopped, the no-jump-page boot moved into the short run, and
B5 to B13 ran with the short boot test.

## Not run or not checked

- The device behaviour (preamble search, SPI mode switch, jump after a failed load, `PROGRAMN`
  loading the next-boot address) is modelled from the tools' output, not from a vendor document,
  and is not checked on a board.
- Compressed bitstreams are not modelled by the boot model. The primary is packed uncompressed.
- The boot test's update acts on the flash array directly. The update through the controller is
  covered by its unit test and the top-level cases, which use stand-in images.
- The full planted-fault run of the flash and boot models (`make flashmodel-plant`, with its check
  that every named check fails once) was not run; only the plants listed above were.
- The reference model of the management port keeps one protected range and does not know the
  settings sector. No top-level case writes that sector.
- The top-level harness still writes pages 1 to the last and then page 0 for its stand-in images.
- The release image comes from the netlist of c479b56, before the settings sector changed
  `flash_ctrl`. The changed controller was placed and routed out of context only.
- The preamble search window of 4,096 bytes and the 8 MB limit on a stream without DONE are the
  boot model's rules, not the device's. With the 38.8 MHz plant the model reads on to that limit,
  which is why that plant takes most of the 28 minutes.
- The boot test adds about two to three minutes to the CI step of the flash and boot models,
  because it reads the whole image bit by bit.
- The flow depends on the installed `ecpmulti`. A version whose `--golden` works without a third
  image would let one run write both the shipping image and the jump page.
