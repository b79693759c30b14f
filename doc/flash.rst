Flash layout and update
=======================

The configuration flash is a 128-Mbit quad SPI NOR part with 256-byte pages and 64 KB sectors on
bank 8. It holds two bitstreams, a sector of board settings and the jump table. The shipping image
is written at manufacture and is never erased or programmed from the running design. The primary
slot holds the field update. ``flash_ctrl`` reads, programs and erases the flash on ``ref_clk`` for
the management port, refuses in logic any erase or program in the protected area, checks the
primary image by CRC-32 and pulls ``PROGRAMN`` to boot it. Its registers and ports are in *Unit
interfaces and data formats* (Flash update, Unit ports).

Layout
------

The layout is the one that Project Trellis's ``ecpmulti`` writes for a primary image at address 0
and a golden image at 24'h800000. Every image sits behind 256 bytes of 8'hFF at the start of its
64 KB sector, and the jump bitstream fills the start of the last page of the flash.

.. list-table::
   :header-rows: 1

   * - area
     - addresses
     - sectors
     - contents
     - access from the design
   * - primary slot
     - 24'h000000 to 24'h7FFFFF (8 MB)
     - 0 to 127
     - 256 bytes of 8'hFF, then the primary bitstream as ``ecppack`` writes it
     - erase, program, read, check
   * - shipping image
     - 24'h800000 to 24'hFDFFFF
     - 128 to 253
     - 256 bytes of 8'hFF, then the bitstream as ``ecpmulti`` writes it again
     - read only
   * - board settings
     - 24'hFE0000 to 24'hFEFFFF
     - 254
     - receive-delay taps saved by the host tool, erased at manufacture
     - erase, program, read
   * - jump table
     - 24'hFF0000 to 24'hFFFFFF
     - 255
     - 58-byte jump bitstream at 24'hFFFF00, the rest erased
     - read only

The protected area runs from 24'h800000 (``PROTECT_BASE``) to the end of the flash, less the
settings sector at 24'hFE0000 (``SETTINGS_BASE``). An erase is refused unless its sector lies below
``PROTECT_BASE`` or is the settings sector. A program is refused when its last byte is at or above
``PROTECT_BASE``, unless its first and last bytes both lie in the settings sector. A program that
would run past the end of the flash counts as touching the protected area. A good check must start
at 24'h000000 (``PRIMARY_BASE``).

The settings sector is the second-to-last sector because ``ecpmulti`` writes the jump bitstream
into the last page of the flash. A writable last sector would let one erase remove the fall-back.

Each slot must hold an uncompressed LFE5U-85F bitstream. The configuration frames are 13,294 frames
of 142 bytes, each followed by a CRC-16 and a dummy byte, and the initial contents of all 208 EBRs
add about 479 KB, so we assume at most 2.4 MB. The release bitstream of seed 1 on the tree of
commit c479b56 is 2,194,299 bytes, so its slot file is 2,194,555 bytes in 34 sectors and the
shipping image ends at 24'hA17C76. The primary slot of 8 MB and the shipping area of 126 sectors
leave room for the histogram upgrade and for any later growth of the EBR contents.

Building the image
------------------

The release has one bitstream. ``make bitstream`` packs the routed configuration of the committed
seed as ``top/massicot.bit``, uncompressed, with the quad SPI mode, the MCLK code and a next-boot
address of 0, and that file is the primary image, the content of the update file and the stream
that the boot test loads. Release 1.0 packed a second, compressed bitstream in ``make bitstream``,
which the flash image did not use. It is gone, so that the bitstream named in a release record is
the one that the boards boot, and because the boot model reads no compressed stream.

``make flash-image`` builds an image with ``top/massicot.bit``, or the file named by ``FLASH_BIT``,
in both slots. The field-update image below takes release 1.0's bitstream as the shipping input
instead. The steps are:

1. ``ecppack --spimode qspi --freq 19.4 --bootaddr 0x000000`` packs the configuration as
   ``top/massicot.bit`` (``make bitstream``).
2. ``ecpmulti --input massicot.bit --input <shipping> --address 0x800000 --flashsize 128`` writes
   both images. Only the shipping image is taken from its output.
3. ``ecpmulti --input massicot.bit --golden <shipping> --goldenaddr 0x800000 --input massicot.bit
   --address 0xC00000 --flashsize 128`` writes the jump bitstream. Only the last page is taken.
4. ``flow/flash_image.py`` checks each part and writes ``massicot_flash.bin`` (16,777,018 bytes,
   up to the end of the jump bitstream), ``primary_slot.bin``, the file that a field update
   writes, and ``shipping.bit``, the shipping bitstream as ``ecpmulti`` wrote it.

We read what the tools write from their source and from the bytes they produced:

- ``ecppack`` writes a ``.bit`` header (8'hFF 8'h00, the part name string and its 8'h00, 8'hFF), the
  preamble FF FF BD B3 and four dummy bytes. ``--spimode`` adds the SPI mode command (8'h79 with
  8'h49 for fast read, 8'h51 for dual and 8'h59 for quad). ``--freq`` sets the low byte of the
  control word (command 8'h22) to 8'h00, 8'h01, 8'h20, 8'h30, 8'h38 or 8'h3B for 2.4, 4.8, 9.7,
  19.4, 38.8 or 62.0 MHz. ``--bootaddr`` sets bit 20 of the control word (multi-boot) and writes the
  sector number into the ``BOOTADDR`` word of tile ``EFB1_PICB1``, which is configuration data that
  ``ecpunpack`` shows.
- ``ecpmulti`` decodes every input and writes it again with only the multi-boot option. The SPI
  mode command is lost and a compressed input comes out uncompressed, while the control word and
  its MCLK code are kept. Each image's ``BOOTADDR`` names the next image, and the last one names 0.
- With ``--golden``, ``ecpmulti`` puts the golden image second and writes the jump bitstream at the
  last page of the given flash size: 16 dummy bytes, the preamble, four dummy bytes, a zero
  control word, and the jump command 8'h7E with the read command 8'h03 and a 24-bit address.
  The installed version (1.4-12-ge821bcb) stops with ``std::out_of_range`` unless a further
  ``--address`` is given, and the further image then becomes the golden image's next boot.

We keep ``ecppack``'s primary because ``ecpmulti``'s copy would boot from one data line and would
send a ``PROGRAMN`` pulse to the shipping image. The shipping image comes from ``ecpmulti`` without
its SPI mode command, so it is read from one data line. ``flow/flash_image.py`` fails when the
primary lacks the quad mode, the MCLK code or a next-boot address of 0, when the shipping image has
another MCLK code or next-boot address, when the jump bitstream does not name 24'h800000, or when
anything is written in the settings sector or in the last sector outside the jump page.

Field-update image
------------------

Boards shipped with release 1.0 hold release 1.0 in both slots, and they keep its shipping image,
settings sector and jump page for good. An upgrade reaches them only through the primary slot and
the update procedure below. ``make field-update-image`` builds the flash as it stands on such a
board after the update: this tree's ``top/massicot.bit`` as the primary, and from 24'h800000 to the
end the bytes of release 1.0's own image. Boards built from release 1.1 on are written with this
image too, so that every board in the field has the same shipping image and takes the same updates.

Release 1.0 is built again from its recorded commit (7439d33) by its own ``make release``, in a
git worktree under the build folder that is kept between runs. Its netlist, routed netlist,
configuration, compressed bitstream, slot file, flash image and pin list must have the SHA-256 of
*Release 1.0* (Clean-checkout run), which ``flow/release_1.0.sha256`` repeats. Its ``primary.bit``,
which ``ecppack`` packed from that configuration, is the shipping input of ``ecpmulti``. The
assembled image must then equal release 1.0's image byte for byte from 24'h800000 to its end
(``flow/flash_image.py --shipping-reference``), so the shipping area is exactly what the boards
hold, not a rebuild that merely decodes to the same design.

``make field-update-boot`` runs the full boot test on this image and names the bitstream that each
boot loaded by its bytes. The boot model keeps every byte it read from the start of the last stream,
the testbench writes them out after each boot, and ``flow/boot_identity.py`` compares them from the
preamble to the ``DONE`` command with the same span of ``top/massicot.bit`` and of the shipping
bitstream. A boot passes only when its stream equals the expected one and no other. ``make release``
runs both targets and records the SHA-256 of the field-update image and its slot file.

Boot rule
---------

The scheme of a golden image in protected sectors beside a primary image that is replaced in the
field is the one of *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot
Feature* (Lattice technical note, Introduction). We could not read its ECP5 sections, nor the dual
boot part of *ECP5 and ECP5-5G sysCONFIG Usage Guide* (Lattice technical note). The items marked
assumed follow the way the Trellis tools build ECP5 dual-boot images and must be confirmed on a
board.

- At power-up and on a falling ``PROGRAMN`` the device reads from address 0 with command 03h at
  2.4 MHz and skips bytes until it finds the preamble, so the pad and the ``.bit`` header are
  passed over (assumed).
- The SPI mode command makes it read on with quad output read 6Bh, and the control word sets MCLK
  to 19.4 MHz (assumed).
- The load fails on a missing preamble, another device ID, or a CRC-16 error in a frame or in a
  checked command. The device then runs the jump bitstream at 24'hFFFF00, the last page of any
  flash with 24-bit addresses, and loads the shipping image with command 03h (assumed).
- On ``PROGRAMN`` the device loads from the next-boot address of the running image (assumed). Both
  images name address 0, so a ``REBOOT`` always starts the primary, with the same fall-back as at
  power-up.
- ``PROGRAMN`` low clears the configuration, so the design stops driving the pin and the board
  pull-up releases it (assumed).

The golden image is protected by the controller's refusal, not by the flash's own block protection
bits, which the controller never writes. A host with JTAG can still rewrite the whole flash.

Configuration clock
-------------------

We pack with ``--spimode qspi --freq 19.4``. The device samples the flash data on its rising MCLK
edge (assumed) and the flash drives it from the falling edge, so half a period must cover the flash
output time, the board delay and the input setup.

.. list-table:: MCLK read timing
   :header-rows: 1

   * - item
     - 19.4 MHz
     - 38.8 MHz
     - 62.0 MHz
     - source
   * - half period at 50% duty
     - 25.8 ns
     - 12.9 ns
     - 8.1 ns
     - duty assumed
   * - flash clock low to output valid, tCLQV
     - 9 ns
     - 9 ns
     - 9 ns
     - assumed, generic part at 30 pF
   * - board delay, clock out and data back
     - 1 ns
     - 1 ns
     - 1 ns
     - assumed
   * - ECP5 input setup to MCLK
     - 5 ns
     - 5 ns
     - 5 ns
     - assumed
   * - setup margin
     - 10.8 ns
     - -2.1 ns
     - -6.9 ns
     -

The hold side has half a period plus the flash's output hold of at least 1 ns (assumed). 19.4 MHz is
the fastest code with a positive margin. It is also below the 50 MHz limit of command 03h (assumed,
generic part), which reads the jump page and the whole shipping image, and below the 100 MHz limit
of 6Bh. At 19.4 MHz the primary of 2,194,299 bytes loads in about 0.23 s at two clocks a byte and
the shipping image in about 0.91 s at eight clocks a byte, after the failed primary.

Quad output read needs the quad enable bit on parts that have one. The controller's own reads use
the same bit, so we assume it is set at manufacture.

Update procedure
----------------

A host updates the primary slot over UDP with the commands of *Unit interfaces and data formats*
(Command protocol). It writes the slot file ``primary_slot.bin`` that ``make flash-image`` builds,
which is the pad and the primary bitstream. It waits for each reply and uses a new sequence number
for every command. A retry of the same sequence number is answered from the stored reply and not
carried out again.

1. ``FLASH_ID`` confirms that the part answers. The capacity byte, [7:0] of the result, is 8'h18
   for 128 Mbit.
2. ``FLASH_ERASE`` for each sector the slot file covers, from sector 0 up (34 sectors for the
   release). Each reply comes after the erase, up to the 4 s time-out, so the host waits at least
   5 s before it retries.
3. ``FLASH_PROGRAM`` for each 256-byte page (count 64), from the last page down to page 0. The
   last page is padded with 8'hFF. The preamble sits in page 1, so it is written after every
   page of frames.
4. ``FLASH_CHECK`` at address 0 with the slot file's length as argument and its CRC-32 as data
   word 0. Status 0 sets check good. Status 6 means a page differs and the host programs the file
   again from step 2.
5. ``REBOOT``. The reply is sent first, and ``PROGRAMN`` falls 2^17 ``ref_clk`` cycles (1.05 ms)
   after the command. The device then boots the new primary image.

When power or the link is lost part way, the next boot falls back to the shipping image:

- A cut during the erases leaves sector 0 erased or part-erased, so no preamble is found.
- A cut during programming leaves pages 0 and 1 erased, because they are written last.
- A page that arrived corrupted fails the check, and ``REBOOT`` is refused (status 4). If the board
  is power-cycled anyway, the frame CRC-16 fails at boot.

The shipping image contains the same management port and flash controller, so the host can repeat
the update after a fallback. A bitstream that is valid but does not bring up the management port
would boot and could not be replaced over the network. The check only guards against a damaged or
partial image.

Board settings
--------------

The host tool keeps the receive-delay taps of the nine ports (``RX_DELAY``) in the settings sector.
It saves them with ``FLASH_ERASE`` at 24'hFE0000 and ``FLASH_PROGRAM`` of the pages it needs, and
after every boot it reads them back with ``FLASH_READ`` and writes the ``RX_DELAY`` registers. The
design never reads the sector itself, and the record format belongs to the host tool. An erased
sector means that the taps after a reference reset are kept. An update of the primary slot and a
fall-back leave the sector untouched.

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
- The controller takes a write into a register stage of its own and acts on it one cycle after
  ``lb_req``, as in release 1.0. The stage holds the write already decoded (a start flag for
  command codes 1 to 5, a reboot flag, the reboot key compare, a page window flag and a one-hot
  register select from address bits [4:2]). A read is taken into a second stage of its own (the
  request, a page window flag, a one-hot register select and the window index from bits [7:2]),
  and the window word or register is selected from that stage, so ``lb_rdata`` holds the word two
  cycles after ``lb_req`` instead of one.
- A bus write to the page window lands at the end of the write stage, so a read of the same word
  in the next cycle returns the new word. Each byte that a read command stores reaches the window
  through a register, one cycle after ``rx_valid``, so a window word read while the command is
  still busy can show its bytes one cycle later than in release 1.0. After busy falls the window
  is the same.
- The read latency and the byte stores above are the only changes since release 1.0. Commands,
  window writes, program, erase, check and reboot act on the same cycles at the register bus and
  at the flash pins as before, so a board updated from release 1.0 goes through the same sequence.

Fixed and free timing
~~~~~~~~~~~~~~~~~~~~~

*Unit interfaces and data formats* (Register bus, Flash update) and the serial timing below fix
the following cycles. Cycle 0 is the cycle in which ``lb_req`` is high.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - a write acts: a register or window word is written, a command is taken
     - 1
   * - ``lb_rdata`` holds the read word, the register as it stands in cycle 1
     - 2
   * - earliest next access after a write
     - 2
   * - ``FLASH_STATUS[0]`` reads busy
     - from the next access after a ``FLASH_COMMAND`` write until the command ends
   * - ``PROGRAMN`` falls after an accepted reboot
     - 2^17 cycles after the edge that takes the command
   * - serial clock, outputs and input sample
     - every fourth ``ref_clk`` cycle, as in Serial timing

The order of opcodes, address bytes, data and deselects at the pins follows from the controller
rules and the flash's command set. The specification leaves these free:

- the cycles from the write stage of a command to its first chip select, and between its steps;
- the spacing of status polls (about 80 cycles);
- the cycles from the last pin event of a command to the fall of busy;
- the cycle in which a byte of a running read command appears in the window.

Apart from the window bytes, the controller keeps each free cycle as release 1.0 has it, so that
the flash sees the same sequence. ``make flash-trace-compare FLASH_TRACE_REF=<commit>`` checks
this against the controller of another commit. It runs the slow unit test on both controllers with
the same testbench and requires the bus answer and the flash pins to be equal in every cycle, which
is stricter than the table. The testbench changes the bus inputs and the release of ``ref_rst``
1 ns after a rising edge, and the comparison fails when an input changes at an edge or when the
inputs of the two runs part before their answers do, so the two controllers are driven alike. The
testbench reads no window word while a read command is busy, so the one difference that the rules
allow does not arise in it.

Serial timing
-------------

The serial clock is ``ref_clk``/4, 31.25 MHz, in SPI mode 0. Chip select and outputs change with the
falling edge, and the flash samples on the rising edge 16 ns later. We read with the quad output
fast read (6Bh, 8 dummy clocks) and sample each bit on the ``ref_clk`` edge that also launches the
next falling edge, 32 ns after the edge that launched the bit. The flash holds a bit from one
falling edge until after the next, so this late sample gives the whole clock period to the clock
path through ``USRMCLK``, the flash's output time and the input path.

The read sample and the timing at the flash for program and commands are budgeted, with their
assumed figures and the unit testbench that runs them, in *Interface timing budgets*, QSPI flash.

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

The boot test loads the built image into the flash model and boots it through the boot model,
which reads the bitstream bit by bit and checks every CRC-16. The flash model drives data 9 ns
after its falling clock edge and the boot model samples 6 ns before its rising edge, the figures of
the MCLK table. The update steps act on the flash array directly, with the page order of the update
procedure. The test has six boots:

- power-up loads the primary in quad mode at 19.4 MHz;
- an update cut after the upper half of the pages loads the shipping image through the jump page;
- the completed update loads the primary;
- an update cut after the first erase loads the shipping image;
- one flipped bit in the frames loads the shipping image;
- without the jump page, a failed primary leaves no image loaded.

CI builds the image from a small routed design, whose frames are as many as the release's, and
runs the first two boots and the last (``make flashmodel-test``). ``make flash-image-boot`` runs
all six on the release image, outside CI.

The unit testbench of the controller keeps the 2^17-cycle reboot delay and the 10 ms program
time-out, and shortens the erase time-out to 2 ms (``ERASE_TIMEOUT_US`` = 2,000) so that a flash
model with a 3 ms erase times out.
