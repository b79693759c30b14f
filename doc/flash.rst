Flash layout and update
=======================

The configuration flash is a 128-Mbit quad SPI NOR part with 256-byte pages and 64 KB sectors on
bank 8. It holds two bitstreams. The shipping image is written at manufacture and is never erased
or programmed from the running design. The primary slot holds the field update. ``flash_ctrl``
reads, programs and erases the flash on ``ref_clk`` for the management port, refuses in logic any
erase or program that touches the shipping image's area, checks the primary image by CRC-32 and
pulls ``PROGRAMN`` to boot it. Its registers and ports are in *Unit interfaces and data formats*
(Flash update, Unit ports).

Layout
------

We split the flash in halves. The device boots the primary image from address 0 and falls back to
the shipping image through a jump command in the last page.

.. list-table::
   :header-rows: 1

   * - area
     - addresses
     - sectors
     - access from the design
   * - primary slot
     - 24'h000000 to 24'h7FFFFF (8 MB)
     - 0 to 127
     - erase, program, read, check
   * - shipping image
     - 24'h800000 to 24'hFEFFFF
     - 128 to 254
     - read only
   * - board settings, in the primary slot
     - 24'h7F0000 to 24'h7FFFFF
     - 127
     - erase, program, read
   * - jump table
     - 24'hFFFF00 to 24'hFFFFFF, in sector 255
     - 255
     - read only

The last sector of the primary slot holds the board settings that the host tool writes, the centred
receive delays (*Specification*, Centring at manufacture). A primary image must end below
24'h7F0000. An update erases only the sectors that its image covers, so the settings survive it. The
controller gives the sector no protection of its own, and the last sector of the flash cannot take
the settings because it holds the jump table inside the protected area.

The protected area is everything from 24'h800000 to the end of the flash (``PROTECT_BASE``), so an
erase or program is refused when the last byte it would touch is at or above that address. A
program that would run past the end of the flash counts as touching it. A good check must start at
24'h000000 (``PRIMARY_BASE``).

Each slot must hold an uncompressed LFE5U-85F bitstream. The configuration frames are 13,294 frames
of 1,136 bits (the Project Trellis device database), 1,887,748 bytes, and the initial contents of
all 208 EBRs add about 479 KB, so we assume at most 2.4 MB. ``ecppack`` without compression wrote
2,187,341 bytes for a routed netlist of this design. A slot of 8 MB leaves room for the histogram
upgrade and for any later growth of the EBR contents. Halves also make the protection rule a single
comparison.

Boot rule
---------

The scheme of a golden image in protected sectors beside a primary image that is replaced in the
field is the one of *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot
Feature* (Lattice technical note, Introduction). We could not read its ECP5 sections, nor the dual
boot part of *ECP5 and ECP5-5G sysCONFIG Usage Guide* (Lattice technical note), so the items marked
assumed follow the way open tools build ECP5 dual-boot flash images and must be confirmed on a
board.

- At power-up and on a falling ``PROGRAMN`` the device reads the bitstream at address 0 in SPI
  master mode.
- When that read fails (no preamble, bitstream CRC error, or wrong device ID), the device reads the
  jump command in the last 256 bytes of the flash and loads the bitstream at the address it names
  (assumed).
- The jump table therefore points at 24'h800000 and is written at manufacture together with the
  shipping image (assumed).
- Neither bitstream carries a next-boot address, so a ``PROGRAMN`` pulse always starts again from
  address 0 (assumed).
- ``PROGRAMN`` low clears the configuration, so the design stops driving the pin and the board
  pull-up releases it (assumed).

The golden image is protected by the controller's refusal, not by the flash's own block protection
bits, which the controller never writes. A host with JTAG can still rewrite the whole flash.

Update procedure
----------------

A host updates the primary slot over UDP with the commands of *Unit interfaces and data formats*
(Command protocol). It waits for each reply and uses a new sequence number for every command. A
retry of the same sequence number is answered from the stored reply and not carried out again.

1. ``FLASH_ID`` confirms that the part answers. The capacity byte, [7:0] of the result, is 8'h18
   for 128 Mbit.
2. ``FLASH_ERASE`` for each sector the image covers, from sector 0 up (34 sectors for 2.19 MB).
   Each reply comes after the erase, up to the 4 s time-out, so the host waits at least 5 s before
   it retries.
3. ``FLASH_PROGRAM`` for each 256-byte page (count 64), pages 1 to the last first and page 0, which
   holds the preamble, at the end. The last page is padded with 8'hFF.
4. ``FLASH_CHECK`` at address 0 with the image length as argument and the image's CRC-32 as data
   word 0. Status 0 sets check good. Status 6 means a page differs and the host programs the image
   again from step 2.
5. ``REBOOT``. The reply is sent first, and ``PROGRAMN`` falls 2^17 ``ref_clk`` cycles (1.05 ms)
   after the command. The device then boots the new primary image.

When power or the link is lost part way, the next boot falls back to the shipping image:

- A cut during the erases leaves sector 0 erased or part-erased, so no valid bitstream is found.
- A cut during programming leaves page 0 erased, because it is written last.
- A page that arrived corrupted fails the check, and ``REBOOT`` is refused (status 4). If the board
  is power-cycled anyway, the bitstream CRC fails at boot.

The shipping image contains the same management port and flash controller, so the host can repeat
the update after a fallback. A bitstream that is valid but does not bring up the management port
would boot and could not be replaced over the network. The check only guards against a damaged or
partial image.

Controller rules
----------------

These complete the register description for cases that it leaves open.

- A read takes 1 to 256 bytes, and window byte k is flash byte ``FLASH_ADDRESS`` + k. Window bytes
  after the last one read keep their contents.
- A program takes 1 to 256 bytes from window byte 0 on and must stay inside one page.
- A check takes 1 byte up to the 8 MB of the primary slot. A read, program or check with a length
  outside these rules, or a program across a page boundary, is refused (``FLASH_STATUS[2]``)
  without being counted in ``FLASH_REFUSED`` and without reaching the flash.
- An erase clears the 64 KB sector that contains ``FLASH_ADDRESS``.
- Every check sets check good to its own result, so a check of any other range clears the flag.
  A refused erase or program leaves the flag as it was.
- While busy, writes to ``FLASH_ADDRESS``, ``FLASH_LENGTH``, ``FLASH_EXPECTED`` and the page window
  are ignored, as are command writes. After a reboot is accepted every command is ignored.
- Command codes 0 and 7 to 15 are ignored. A reboot without the key 16'hB007 or without check good
  is refused.
- ``FLASH_STATUS[2]`` and ``[3]`` describe the last command and clear when the next one starts.

Serial timing
-------------

The serial clock is ``ref_clk``/4, 31.25 MHz, in SPI mode 0. Chip select and outputs change with the
falling edge, and the flash samples on the rising edge 16 ns later. We read with the quad output
fast read (6Bh, 8 dummy clocks) and sample each bit on the ``ref_clk`` edge that also launches the
next falling edge, 32 ns after the edge that launched the bit. The flash holds a bit from one
falling edge until after the next, so this late sample gives the whole clock period to the clock
path through ``USRMCLK``, the flash's output time and the input path.

.. list-table:: read sample
   :header-rows: 1

   * - item
     - slow
     - fast
     - source
   * - ``ref_clk`` to the flash clock pin through ``USRMCLK``
     - 12 ns
     - 1 ns
     - assumed
   * - flash clock low to output valid, tCLQV
     - 9 ns
     - 2 ns
     - assumed, generic part at 30 pF
   * - flash output hold, tCLQX
     - 1 ns
     - 0 ns
     - assumed
   * - pad and routing to the sampling register
     - 4 ns
     - 0.5 ns
     - assumed
   * - data valid at the register after the launching edge
     - 25 ns
     - 3.5 ns
     - sum of the first, second and fourth rows
   * - setup margin before the 32 ns sample
     - 7 ns
     - 28.5 ns
     -
   * - hold margin after the sample, from the next falling edge
     - 17 ns
     - 1.5 ns
     - clock path plus tCLQX plus input path

On the output side the skew between the clock path and the data path (4 ns for data in the slow
case) moves the rising edge within the 16 ns either side of the data change, which leaves 24 ns of
setup and 8 ns of hold at the flash in the slow case. The unit testbench runs both columns with
these delays on its pins and checks DQ0 setup and hold at the flash.

Quad output read needs the quad enable bit on parts that have one. The bitstream is packed for quad
SPI boot, which needs the same bit, so we assume it is set at manufacture.

Flash times
-----------

We assume the figures of a generic 128-Mbit quad SPI NOR part, as the fitted part is not chosen
yet. The time-outs sit above the maximum times with margin.

.. list-table::
   :header-rows: 1

   * - operation
     - typical
     - maximum
     - time-out
   * - page program
     - 0.7 ms
     - 3 ms
     - 10 ms (``PROGRAM_TIMEOUT_US``)
   * - 64 KB sector erase
     - 0.15 s
     - 2 s
     - 4 s (``ERASE_TIMEOUT_US``)

The controller polls the status register (05h) about every 80 ``ref_clk`` cycles until write in
progress clears. Before sending a program or erase it first waits the same way, so a flash still
busy after an earlier time-out is not sent a command it would ignore. A time-out sets
``FLASH_STATUS[3]`` and clears busy.

At 31.25 MHz a 256-byte read takes 17.7 us and a page program sends 2,080 clocks (66.6 us) before
the flash's own program time. Checking a 2.19 MB image takes 140 ms. An update of that size takes
about 5 s of typical erase time and 6.6 s of typical program time, and at most 68 s and 26 s.

Simulation values
-----------------

The unit testbench keeps the 2^17-cycle reboot delay and the 10 ms program time-out, and shortens
the erase time-out to 2 ms (``ERASE_TIMEOUT_US`` = 2,000) so that a flash model with a 3 ms erase
times out.
