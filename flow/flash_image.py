#!/usr/bin/env python3
"""Assembles and checks the configuration flash image that manufacture writes.

The primary slot holds ecppack's bitstream behind ecpmulti's 256-byte pad, the shipping image is
taken from ecpmulti's two-image output, and the jump page from an ecpmulti run with --golden.
Any layout rule that does not hold stops the script with exit status 1.
"""
import argparse
import hashlib
import os
import subprocess
import sys
import tempfile
import zlib

FLASH_BYTES = 16 << 20
SECTOR = 64 << 10
PAGE = 256
PAD = 256
SHIPPING_BASE = 0x800000
SETTINGS_BASE = 0xFE0000
JUMP_SECTOR = 0xFF0000
JUMP_PAGE = 0xFFFF00
IDCODE = 0x41113043
PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
MULTIBOOT = 1 << 20


class LayoutError(Exception):
    pass


def require(condition, text):
    if not condition:
        raise LayoutError(text)


def header_end(data, where):
    """Offset of the first byte after a .bit file's header (FF 00, strings, FF)."""
    require(data[:2] == b"\xff\x00", f"{where}: no .bit header")
    end = data.index(b"\xff", 2)
    return end + 1


def commands(data, where):
    """Start commands of a bitstream: SPI mode byte or None, control word, device ID."""
    start = data.find(PREAMBLE)
    require(start >= 0, f"{where}: no preamble")
    position = start + 4
    require(data[position:position + 4] == b"\xff" * 4, f"{where}: no dummy bytes after the preamble")
    position += 4
    spi_mode = None
    control = None
    idcode = None
    while control is None:
        require(position < len(data) and position < start + 64, f"{where}: no control word")
        command = data[position]
        if command == 0x79:
            spi_mode = data[position + 1]
            position += 4
        elif command == 0x3B:
            position += 4
        elif command == 0xE2:
            idcode = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        elif command == 0x22:
            control = int.from_bytes(data[position + 4:position + 8], "big")
            position += 8
        elif command == 0xFF:
            position += 1
        else:
            raise LayoutError(f"{where}: command {command:02x} before the control word")
    return start, spi_mode, control, idcode


def boot_address(bitstream, where):
    """Next-boot address from ecpunpack's listing of the EFB1_PICB1 tile (absent means 0)."""
    with tempfile.TemporaryDirectory() as folder:
        bit_path = os.path.join(folder, "slot.bit")
        text_path = os.path.join(folder, "slot.config")
        with open(bit_path, "wb") as handle:
            handle.write(bitstream)
        result = subprocess.run(["ecpunpack", bit_path, text_path], capture_output=True, text=True)
        require(result.returncode == 0, f"{where}: ecpunpack exit {result.returncode}")
        with open(text_path) as handle:
            listing = handle.read()
    require(".device LFE5U-85F" in listing, f"{where}: ecpunpack gives no LFE5U-85F device line")
    for line in listing.splitlines():
        if line.startswith("word: BOOTADDR "):
            return int(line.split()[2], 2) << 16
    return 0


def jump_target(page, where):
    """Address named by the JUMP command of the jump bitstream."""
    start = page.find(PREAMBLE)
    require(start >= 0, f"{where}: no preamble in the jump page")
    position = page.find(b"\x7e\x00\x00\x00", start)
    require(position >= 0, f"{where}: no JUMP command")
    require(page[position + 4] == 0x03, f"{where}: jump read command {page[position + 4]:02x}")
    return int.from_bytes(page[position + 5:position + 8], "big")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--primary", required=True, help="ecppack output for the primary slot")
    parser.add_argument("--images", required=True, help="ecpmulti output of primary and shipping")
    parser.add_argument("--golden-run", required=True, help="ecpmulti output with --golden")
    parser.add_argument("--freq-code", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--spi-mode", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--output", required=True, help="folder for the image and the slot file")
    parser.add_argument("--shipping-reference",
                        help="flash image whose shipping area, settings sector and jump page this "
                             "image must repeat byte for byte")
    args = parser.parse_args()

    try:
        with open(args.primary, "rb") as handle:
            primary = handle.read()
        with open(args.images, "rb") as handle:
            images = handle.read()
        with open(args.golden_run, "rb") as handle:
            golden_run = handle.read()

        # PRIMARY SLOT
        header_end(primary, "primary")
        _, spi_mode, control, idcode = commands(primary, "primary")
        require(idcode == IDCODE, f"primary: device ID {idcode}")
        require(spi_mode == args.spi_mode,
                f"primary: SPI mode {'none' if spi_mode is None else format(spi_mode, '02x')}, "
                f"expected {args.spi_mode:02x}")
        require(control & 0xFF == args.freq_code,
                f"primary: MCLK code {control & 0xFF:02x}, expected {args.freq_code:02x}")
        require(control & MULTIBOOT, "primary: multi-boot bit clear")
        require(boot_address(primary, "primary") == 0, "primary: next-boot address not 0")
        slot = b"\xff" * PAD + primary
        require(len(slot) <= SHIPPING_BASE, f"primary: slot file of {len(slot)} bytes overruns the slot")

        # SHIPPING IMAGE
        require(images[:PAD] == b"\xff" * PAD, "ecpmulti: primary not behind a 256-byte pad")
        require(len(images) > SHIPPING_BASE + PAD, "ecpmulti: no image at the shipping base")
        shipping = images[SHIPPING_BASE:]
        require(shipping[:PAD] == b"\xff" * PAD, "ecpmulti: shipping image not behind a 256-byte pad")
        shipping_bit = shipping[PAD:]
        header_end(shipping_bit, "shipping")
        _, shipping_mode, shipping_control, shipping_id = commands(shipping_bit, "shipping")
        require(shipping_id == IDCODE, f"shipping: device ID {shipping_id}")
        require(shipping_control & 0xFF == args.freq_code,
                f"shipping: MCLK code {shipping_control & 0xFF:02x}")
        require(shipping_control & MULTIBOOT, "shipping: multi-boot bit clear")
        require(boot_address(shipping_bit, "shipping") == 0, "shipping: next-boot address not 0")
        require(SHIPPING_BASE + len(shipping) <= SETTINGS_BASE,
                f"shipping: ends at {SHIPPING_BASE + len(shipping):06x}, in the settings sector")

        # JUMP PAGE
        require(len(golden_run) > JUMP_PAGE, "ecpmulti --golden: no jump page")
        jump = golden_run[JUMP_PAGE:]
        require(len(jump) <= PAGE, f"ecpmulti --golden: jump bitstream of {len(jump)} bytes")
        require(jump_target(jump, "jump") == SHIPPING_BASE, "jump: does not name the shipping base")

        # IMAGE
        image = bytearray(b"\xff" * (JUMP_PAGE + len(jump)))
        image[0:len(slot)] = slot
        image[SHIPPING_BASE:SHIPPING_BASE + len(shipping)] = shipping
        image[JUMP_PAGE:] = jump
        require(image[SETTINGS_BASE:SETTINGS_BASE + SECTOR] == b"\xff" * SECTOR,
                "settings sector not erased")
        require(image[JUMP_SECTOR:JUMP_PAGE] == b"\xff" * (JUMP_PAGE - JUMP_SECTOR),
                "last sector holds more than the jump page")

        # SHIPPING AREA OF THE BOARDS IN THE FIELD
        reference_line = None
        if args.shipping_reference:
            with open(args.shipping_reference, "rb") as handle:
                reference = handle.read()
            require(len(reference) == len(image),
                    f"reference {args.shipping_reference}: {len(reference)} bytes, image {len(image)}")
            for base, end, area in ((SHIPPING_BASE, SETTINGS_BASE, "shipping area"),
                                    (SETTINGS_BASE, JUMP_SECTOR, "settings sector"),
                                    (JUMP_SECTOR, len(image), "last sector")):
                if image[base:end] != reference[base:end]:
                    first = next(i for i in range(base, end) if image[i] != reference[i])
                    raise LayoutError(f"{area} differs from {args.shipping_reference} "
                                      f"from {first:06x} on")
            reference_line = (f"shipping area, settings sector and jump page equal to "
                              f"{args.shipping_reference} (sha256 {hashlib.sha256(reference).hexdigest()})")
    except (OSError, ValueError, LayoutError) as error:
        print(f"flash image: {error}")
        return 1

    os.makedirs(args.output, exist_ok=True)
    image_path = os.path.join(args.output, "massicot_flash.bin")
    slot_path = os.path.join(args.output, "primary_slot.bin")
    with open(image_path, "wb") as handle:
        handle.write(image)
    with open(slot_path, "wb") as handle:
        handle.write(slot)
    shipping_path = os.path.join(args.output, "shipping.bit")
    with open(shipping_path, "wb") as handle:
        handle.write(shipping_bit)

    lines = [
        f"image {image_path}: {len(image)} bytes, sha256 {hashlib.sha256(image).hexdigest()}",
        f"slot file {slot_path}: {len(slot)} bytes, {-(-len(slot) // SECTOR)} sectors, "
        f"{-(-len(slot) // PAGE)} pages, CRC-32 {zlib.crc32(slot):08X}, "
        f"sha256 {hashlib.sha256(slot).hexdigest()}",
        f"primary bitstream {args.primary}: {len(primary)} bytes, SPI mode {spi_mode:02x}, "
        f"control {control:08x}, next boot 000000, sha256 {hashlib.sha256(primary).hexdigest()}",
        f"shipping image at {SHIPPING_BASE:06x}: {len(shipping)} bytes to {SHIPPING_BASE + len(shipping) - 1:06x}, "
        f"SPI mode {'none' if shipping_mode is None else format(shipping_mode, '02x')}, "
        f"control {shipping_control:08x}, next boot 000000",
        f"shipping bitstream {shipping_path}: {len(shipping_bit)} bytes, "
        f"sha256 {hashlib.sha256(shipping_bit).hexdigest()}",
        f"jump page at {JUMP_PAGE:06x}: {len(jump)} bytes, target {SHIPPING_BASE:06x}",
        f"settings sector {SETTINGS_BASE:06x} to {SETTINGS_BASE + SECTOR - 1:06x}: erased",
    ]
    if reference_line:
        lines.append(reference_line)
    with open(os.path.join(args.output, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
