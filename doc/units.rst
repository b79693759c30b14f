Unit interfaces and data formats
================================

The units of the appliance and its testbench are built against the formats and unit boundaries
below. A number given here is not repeated elsewhere, and the specification derives its sizes and
margins from these. Bit 0 is the least significant bit. A multi-byte field on the link is
little-endian, so byte k of a 64-bit word is bits [8k+7:8k].

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - frequency
     - reset
   * - receive n (0 to 7)
     - ``rx_clk[n]``
     - 125 MHz, +/-100 ppm
     - ``rx_rst[n]``
   * - management receive
     - ``mgmt_rx_clk``
     - 125 MHz
     - ``mgmt_rx_rst``
   * - reference
     - ``ref_clk``
     - 125 MHz
     - ``ref_rst``
   * - cell
     - ``cell_clk``
     - 90 MHz
     - ``cell_rst``
   * - link system
     - ``link_sclk``
     - 150 MHz
     - ``link_rst``
   * - link edge
     - ``link_eclk``
     - 300 MHz
     - ODDRX2F ``RST`` from ``link_gear_rst``, released while the edge clock is stopped

Each reset is active high, asserted asynchronously and released synchronously on its own clock by
``reset_sync``. A unit's ``rst`` input is the released form for its clock. A receive domain is also
held in reset from 640 ``cell_clk`` cycles after its port goes down until the port comes back (see
Lost clock).

Time format
-----------

A time or stamp is 64 bits, with seconds in [63:32] and nanoseconds in [31:0]. Nanoseconds are always
below 1,000,000,000, so two times compare as plain 64-bit unsigned numbers.

The time base adds ``TIME_INCREMENT`` to the time every ``ref_clk`` cycle. Every 16 ``ref_clk``
cycles it loads the current time plus a compensation of 128 ns into a shared holding register
``time_hold[63:0]`` and flips ``time_toggle``. The holding register then stays stable for 16 cycles.

Each receive domain keeps two registers, an estimate and the copy. The estimate loads ``time_hold``
ten ``rx_clk`` cycles after the port sees a synchronized flip of ``time_toggle``, and otherwise
advances by 8 ns each ``rx_clk`` cycle. The copy takes max(copy, estimate) one cycle after the
estimate. It therefore never goes backwards, and it stands still while a reload is below it. Stamps
and horizon words come from the copy only. After a receive reset the port takes no stamp and writes
no horizon word until its first reload has reached the copy.

Crossing FIFO word
------------------

Each capture port writes 72-bit words into its 512 x 72 crossing FIFO (``rx_clk[n]`` to
``cell_clk``).

The crossing FIFO is a ``crossing_buffer``. A 16-word distributed-RAM stage with Gray-code pointers
carries the words across the clocks, and a 512-word block-RAM FIFO behind it runs on ``cell_clk``
alone, so the receive clocks drive no block RAM. It holds 529 words (511 in the block RAM, 16 in the
stage and 2 in the output registers), and ``wr_free`` counts the free words of the stage only.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [71:70]
     - kind (0 data, 1 start, 2 end, 3 horizon)
   * - [69:64]
     - frames skipped on this port and not yet reported, at most 63
   * - [63:0]
     - payload, by kind

.. list-table::
   :header-rows: 1

   * - kind
     - payload
   * - start
     - the frame's 64-bit start stamp
   * - data
     - eight frame bytes, the earliest in [7:0], with bytes past the frame end zero
   * - end
     - frame length in bytes with the FCS in [13:0], CRC error in [16], runt in [17], oversize in
       [18] and aborted in [19], other bits zero
   * - horizon
     - the port's copy of the time

A frame is every byte after the SFD up to and including the FCS. A start word is followed by
``ceil(length/8)`` data words and one end word. A frame is good when its end word has no status bit
set. When several apply, the priority is aborted, oversize, runt, CRC error. A runt is a frame below
64 bytes.

The specification's maximum frame length is 9,018 bytes, so a frame of 9,018 bytes is good. Its
record is 1,130 link words long and it holds 141 cells. A frame is closed at once when its 9,019th
byte arrives. The end word then carries length 9,018 and the oversize bit, and the rest of the burst
is skipped while horizon words resume. RX_ER sets the aborted bit on any byte of the burst from its
first through the SFD, and after the SFD only on a byte the port takes, one of the first 9,018.

The capture port writes a data word only while two or more words are free, so the end word always
fits. A frame that runs out of room after its start word is closed early. Its end word has the
aborted bit and a length of 8 times the data words written. A frame that finds fewer than three
words free at its SFD is skipped whole and counted in the skip field, as is a frame cut at the
capture port by a cell-side reset of the FIFO. The port keeps a 32-bit count of skipped frames not
yet reported. Each word it writes carries min(count, 63) and takes that much off the count, so a
run of more than 63 is reported over several words and every skipped frame is counted. Horizon
words are written every 16 ``rx_clk`` cycles between frames while three or more words are free.

When an SFD falls in the cycle in which the previous frame's end word is written, the start word is
written one cycle later and still carries the stamp of the SFD cycle.

Cell buffer
-----------

The buffer holds 2,048 cells of 64 bytes, numbered 0 to 2,047 (11 bits). A cell holds four 128-bit
buffer words. Cell c lives in bank c mod 16, bank rows 4(c div 16) to 4(c div 16)+3. A bank is four
DP16KD in 512 x 36 pseudo-dual-port mode (128 data bits and 16 byte-parity bits). Byte i of a cell
is in word i div 16, bits [8(i mod 16)+7 : 8(i mod 16)]. A buffer address is
``{cell[10:0], word[1:0]}``.

The first cell of a frame holds frame bytes 0 to 63, the next cell bytes 64 to 127, and so on. Bytes
after the frame end in its last word are zero.

Descriptor
----------

A good frame has one 108-bit descriptor in the port's 512 x 108 descriptor FIFO.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - start stamp
   * - [74:64]
     - first cell
   * - [88:75]
     - frame length in bytes
   * - [107:89]
     - zero

The frame occupies ``ceil(length/64)`` cells, linked through the link table.

Link table
----------

The link table is 2,048 x 18 bits. Entry c holds the cell that follows cell c in its chain. The next
cell is in [10:0], the SECDED check bits (Hamming over the 11 bits plus an overall parity bit) in
[15:11], and [17:16] are zero.

Each read of the table is decoded, whether it comes from reassembly's chain walk or from the discard
walker. A single-bit error is corrected and counted. A double-bit error is counted, raises the
link-table alarm and is reported to the reader, which stops following that chain.

The discard walker never reads the link of a chain's last cell. When it meets a double-bit error it
gives the current cell back and loses the cells after it, which leave the free count one cycle
later. Only a flush or a cell reset recovers them.

Record
------

A released frame leaves as one record, made of a 16-byte header, the frame bytes, and zero bytes up
to the next multiple of 8. On the link a record is ``2 + ceil(length/8)`` 64-bit words.

.. list-table:: header word 0
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - sync, 16'hC35A
   * - [18:16]
     - port
   * - [19]
     - previous record error, set when the record before this one was padded after a link-table
       double-bit error
   * - [20]
     - zero
   * - [31:21]
     - record length in 64-bit words, header included
   * - [45:32]
     - frame length in bytes
   * - [47:46]
     - zero
   * - [63:48]
     - record sequence number, one more than the record before, and 0 for the first record after a
       cell reset

Header word 1 is the 64-bit start stamp.

A link-table double-bit error does not shorten the record. When the error is found while walking to
cell k of the chain (k of 1 or more), every byte from payload offset 64k to the end of the record,
padding included, is the filler 8'hE7. The next record carries the previous-record-error bit.

In the buffer word that carries it, the header is one 128-bit word, with word 0 in [63:0] and word 1
in [127:64]. The payload follows in buffer words read straight from the cells.

Output FIFO word
----------------

The output FIFO is 512 x 144 (``cell_clk`` to ``link_sclk``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:0]
     - two link words, the earlier in [63:0]
   * - [128]
     - upper link word valid (0 only in the last word of a record with an odd word count)
   * - [129]
     - first word of a record (the header)
   * - [130]
     - last word of a record
   * - [143:131]
     - zero

Link
----

The link carries one 64-bit word a ``link_sclk`` cycle (9.6 Gb/s). Each lane, the clock pair and the
frame pair is driven by an ODDRX2F, which sends D0, D1, D2 and D3 in that order during one
``link_sclk`` cycle, each for one bit time of 1.667 ns. Lane L sends word bit ``16k + L`` in bit
time k (k = 0 to 3). All of them sit on the left side on one edge clock. Bank 7 carries lanes 0 to 5
and frame pair 1, and bank 6 carries lanes 6 to 15, the clock pair and frame pair 0. The credit pair
is on the right, in bank 3.

Both frame pairs send the same pattern. The far end must cut the lanes of each bank into words on
that bank's own frame pair and join the two banks word by word, because the ODDRX2F of bank 7 may
load their words one edge-clock cycle (two bit times) away from those of bank 6. The clock pair keeps
its phase to frame pair 0.

.. list-table::
   :header-rows: 1

   * - pair
     - D0, D1, D2, D3
     - meaning
   * - clock
     - 1, 0, 1, 0
     - forwarded 300 MHz clock, edge-aligned with the data
   * - frame
     - 1, 1, 0, 0
     - a word starts here
   * - frame
     - 1, 0, 1, 0
     - restart word

When no record is being sent the lanes carry the idle word 64'hBC1D_BC1D_BC1D_BC1D, whose low 16
bits differ from the sync field. A record is sent as consecutive words with no idle word inside it.
The link takes the record length W from header word 0, and a length below 2 counts as 2.

Credit is counted in units of 64 bytes of the far end's buffer. A record of W words holds
``ceil(W/8)`` units, and the far end returns them as the record's bytes drain from its buffer. It
returns one unit by toggling the level of the credit pair and holds each level for at least four
``link_sclk`` cycles. The credit counter is 16 bits and saturates at 65,535 on grants and toggles.
A write of ``CREDIT_GRANT`` adds the written value to it once.

A record is started only when the credit covers it and the output FIFO holds the whole record or at
least 384 FIFO words. These are 144-bit output-FIFO words, so the threshold is 768 link words.

A link reset, power-up included, clears the credit to zero and sends 64 restart words, with idle on
the lanes and the restart pattern on the frame pair. Credit toggles are ignored during these words.
The far end then drops any partial record, treats its whole free buffer as unreturned, and returns it
as credit toggles after the last restart word. Reassembly skips the rest of a record cut by the
reset. ``CREDIT_GRANT`` is meant for a far end that does not follow this restart rule, because using
both would count the far buffer twice.

If the cell domain is reset, or the output FIFO runs empty inside a record for any other reason, the
link completes the record with filler words of 64'hE7E7_E7E7_E7E7_E7E7 up to its declared length and
counts it in ``RECORDS_FILLED``. Words of that record that arrive later are discarded, and so is any
data beyond a record's declared length.

Merge keys
----------

Each port has a key ``(stamp, port, kind)``, with kind real, placeholder or infinity. Keys are
ordered by stamp, then by port, and infinity is above everything. The merge releases the minimum key
only if it is real. A port's key is chosen by the first rule that applies:

* The head register holds a descriptor. The key is real, at the head's stamp.
* No head, and a descriptor is on its way to the head register (pushed into an empty FIFO, or the
  next one being loaded after a pop). The key is a placeholder at that descriptor's stamp, or at the
  popped stamp while the next one is being loaded.
* The port is down or in reset. The key is infinity.
* Otherwise the key is a placeholder at the port's horizon. The horizon is the stamp of the frame in
  progress in the port's ingress writer or, between frames, the payload of the latest horizon word
  (or the latest start stamp, if that is later). The writer moves a start stamp or a horizon word
  into its horizon one cycle after it takes the word.

A release invalidates every result still in the compare tree. The merge must be able to release one
descriptor every 6 ``cell_clk`` cycles, from one port or from different ports.

Drop causes
-----------

Every frame that reaches a crossing FIFO's write side either leaves as a record or is counted once
in one of the port's drop counters.

.. list-table::
   :header-rows: 1

   * - counter
     - cause
   * - ``DROP_CRC``
     - CRC error
   * - ``DROP_RUNT``
     - shorter than 64 bytes
   * - ``DROP_OVERSIZE``
     - longer than 9,018 bytes (an oversize or jabbering frame)
   * - ``DROP_ABORT``
     - RX_ER in the frame's burst (*Interface*, Capture ports), or the crossing FIFO ran out of room
       inside the frame
   * - ``DROP_NO_CELL``
     - no free cell when the writer needed one
   * - ``DROP_NO_DESCRIPTOR``
     - descriptor FIFO full at the end word
   * - ``DROP_LOST_CLOCK``
     - in progress or still in the crossing FIFO when the port went down, or cut by a receive reset
   * - ``DROP_OVERFLOW``
     - skipped at the capture port (skip field)
   * - ``DROP_FLUSH``
     - in progress in the writer, queued for the merge, or released but not yet started by
       reassembly when a flush came

A writer never waits for a cell or a descriptor slot. A frame that cannot get one is dropped whole.
Its cells go to the discard path, its remaining words are consumed up to the end word, and its
horizon advances as for a good frame.

A flush (``CELL_CONTROL`` bit 0) drops the frame in progress in each writer, if its start word was
taken and it was neither dropped nor queued, and every descriptor in the descriptor FIFOs (head
register included), in the merge's release queue and in reassembly's next-descriptor register. Each
is counted once in its port's ``DROP_FLUSH``. A queued frame was already counted in
``FRAMES_QUEUED``, so a queued frame that a flush drops is in both counters. The record that
reassembly is sending when the flush comes is completed to its declared length, with the filler
8'hE7 from the flush on, and is not counted as a drop. The rest of a cut frame is consumed up to its
end word without a count.

The cell registers raise ``flush`` for one cycle, the cycle after the write, and ``ready`` falls in
that same cycle. Each writer with its descriptor FIFO, the allocator, the merge and reassembly take
their own registered copy of the pulse, so all of them flush together one cycle later. In the cycle
between, no writer takes a word or pushes a descriptor and reassembly returns no cell, while the
allocator, the merge and reassembly's reads go on. The frames and descriptors that a flush drops are
those in place in the cycle of the copies.

Lost clock
----------

Each capture port flips a flag every 16 ``rx_clk`` cycles. The cell domain synchronizes it and marks
the port down after 45 ``cell_clk`` cycles (0.5 us) without a flip. ``port_down`` also rises one
cycle after ``PORT_RESET[n]`` is set. A port that goes down stops writing words at once and cuts any
frame in progress. The ingress writer sends that frame to the discard path and reads and drops the
frames still in the crossing FIFO, each counted. The key becomes infinity once no descriptor is on
its way to the head, while queued descriptors keep their keys and leave in order.

The receive reset, and with it the crossing FIFO's unit reset, is asserted 640 ``cell_clk`` cycles
after the port goes down, once the writer has drained the FIFO at one word a cycle. It is held until
``PORT_RESET[n]`` is clear and the flag has flipped regularly for 1,024 ``cell_clk`` cycles
(11.4 us). ``port_down`` falls once the FIFO's read side has left the unit reset. Frames whose SFD
falls while the port is down or in reset do not reach the crossing FIFO and are not counted.

Register bus
------------

The register bus runs on ``ref_clk`` with a 16-bit byte address, 32-bit data and word accesses only.
The master holds ``rb_req``, ``rb_we``, ``rb_addr`` and ``rb_wdata`` until ``rb_ack`` pulses for one
cycle with ``rb_rdata`` and ``rb_err``. It may raise the next request in the cycle after ``rb_ack``.
Bits [15:12] of the address select the target.

.. list-table::
   :header-rows: 1

   * - [15:12]
     - target
     - domain
   * - 0
     - identity, scratch, time base
     - reference
   * - 1
     - cell buffer, allocator, merge, per-port counters
     - cell (bridge)
   * - 2
     - link
     - link system (bridge)
   * - 3
     - management port
     - reference
   * - 4
     - flash update
     - reference
   * - 5
     - histograms
     - cell (bridge of its own)

The time base, the receive delay control, the management port and the flash controller each take a
local bus on ``ref_clk`` of their own. ``lb_req`` is high for one cycle with ``lb_we``,
``lb_addr[11:0]`` and ``lb_wdata``, which stay unchanged until the next access of that unit. The
decoder drives each unit's bus from a registered decode of ``rb_addr`` and loads it only for that
unit's accesses, so every address and data register of the bus drives one unit. Each unit takes its
bus into registers beside itself and decodes it from them, because the decoder sits across the die
from the management port and the flash controller. A write therefore acts one cycle after
``lb_req``, and ``lb_rdata`` holds the read word two cycles after ``lb_req``. The word is the
register as it stands one cycle after ``lb_req``, except that the receive delay control keeps each
port's word in a register and answers with the word of the ``lb_req`` cycle. The decoder takes
``lb_rdata`` two cycles after ``lb_req`` and acknowledges in the next cycle. The flash controller
acts on writes from the same register stage, so its bus must leave at least one idle cycle after a
write. The decoder leaves at least five idle cycles between two accesses of one unit.

An unmapped address reads zero and is acknowledged with ``rb_err`` set. The decoder holds the cell,
link and histogram maps itself, so an unmapped offset in those targets is refused without crossing.
A write to a read-only register is ignored and acknowledged without error. A read of a write-only
register returns zero without error.

A bridge flips a request toggle and holds the address and data. The far side acts on the request
once it has been pending for three far cycles, performs one local access and flips the acknowledge
toggle. It refuses the request, acknowledging without the access, when the far domain is not ready
or the near side has abandoned the request after a time-out. The near side answers with ``rb_err``
at once while it sees the far domain in reset or not ready, and after 1,024 ``ref_clk`` cycles
without an acknowledge. A request in flight when the far domain is reset is acknowledged as refused
by the far side's reset. After a time-out it keeps its request toggle, raises an abandon level to the
far side and answers every access with an error, until the late acknowledge arrives or the bridge is
reset as a unit.

In a far domain the bridge drives a local bus. ``lb_req`` is high for one cycle with ``lb_we``,
``lb_addr[11:0]`` and ``lb_wdata``, which stay unchanged until the next access. The bridge takes
``lb_rdata`` a fixed number of cycles after ``lb_req`` (its ``READ_LATENCY``). The link registers
answer two cycles later, because the link takes the bus into registers first. The cell registers
answer three cycles later, because a port counter is read from the snapshot RAM through its output
register and then selected. A cell register keeps its read side effect and its value in the cycle
of ``lb_req``. A port counter word is read from the snapshot copy as it stands at the end of that
cycle, and the copy changes only while ``COUNTER_CONTROL`` [8] is set.

Reference registers (base 16'h0000):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - meaning
   * - 16'h000
     - ``ID``
     - RO
     - 32'h4D43_0001
   * - 16'h004
     - ``SCRATCH``
     - RW
     - read and write, no effect
   * - 16'h008
     - ``RELEASE``
     - RO
     - [31:24] major and [23:16] minor release number, [15:1] zero, [0] set when the image was
       built from a tree with uncommitted changes
   * - 16'h00C
     - ``COMMIT``
     - RO
     - the first eight hexadecimal digits of the commit the image was built from, the first digit
       in [31:28]
   * - 16'h010
     - ``TIME_SEC``
     - RO
     - seconds of the time base, and a read latches ``TIME_NS``
   * - 16'h014
     - ``TIME_NS``
     - RO
     - nanoseconds latched by the last ``TIME_SEC`` read
   * - 16'h018
     - ``TIME_INCREMENT``
     - RW
     - added to the time every ``ref_clk`` cycle, in units of 2^-24 ns, and 32'h0800_0000 (8 ns)
       after a reference reset. Reads the increment in use, which the PPS loop sets at each edge it
       uses. A write sets it, and the loop continues from the written value
   * - 16'h01C
     - ``PPS_CONTROL``
     - RW
     - [0] discipline enabled, 1 after a reference reset
   * - 16'h020
     - ``PPS_STATUS``
     - RO
     - [0] locked, set after 4 edges in a row with ``PPS_ERROR`` within +/-12 ns while the loop's
       integrator is in use and cleared at the first edge outside, within 40 s of the first edge at
       +/-50 ppm, [1] PPS missing (no edge used for 1.5 s, cleared by the next), [2] early or extra
       pulse seen, [3] time stepped. A read clears [3:2]
   * - 16'h024
     - ``PPS_ERROR``
     - RO
     - error measured at the last PPS edge used, in ns, signed, the nearest whole second less the
       time base, so positive while the time base is behind. Zero after a reference reset
   * - 16'h040 + 4 n
     - ``RX_DELAY`` of capture port n (n = 0 to 7)
     - RW
     - [6:0] target tap of the port's receive delay, its ``DEL_VALUE`` after a reference reset.
       Reads [6:0] the target, [14:8] the tap in use, [16] moving and [17] a limit reached
   * - 16'h060
     - ``RX_DELAY`` of the management port
     - RW
     - as for a capture port

``RELEASE`` and ``COMMIT`` are constants of the image, the ``regbus`` parameters of the same names.
Synthesis sets them from the tree being built (*Specification*, Identity). Simulation uses the
defaults, 32'h0100_0000 and 32'h0000_0000.

Each receive port has five DELAYF, on RX_CTL and RXD[3:0], which always hold the same tap. A
reference reset loads every DELAYF with its ``DEL_VALUE`` and sets each target and tap in use to that
value. ``LOADN`` is low during the reset and the first frame after it, and the first step can start
in the third frame. ``DEL_VALUE`` of each port is the budget setting of *Receive and link clock budgets*.

A write of ``RX_DELAY`` sets the target to [6:0] and ignores the other bits. The delay then moves
one tap a step toward the target until the tap in use equals it, so it passes every tap in between.
Steps follow a 16-cycle frame of ``ref_clk`` that all nine ports share. The frame counts from the end
of the reference reset. A port whose tap in use differs from its target in the last cycle of a frame
steps in the next frame. In the table a cycle is the one in which the output of ``rx_delay_ctrl``
holds the value, and the DELAYF sees it one cycle later.

.. list-table::
   :header-rows: 1

   * - frame cycle
     - a port that steps
   * - 0
     - ``delay_direction`` set, 0 to add a tap and 1 to remove one
   * - 1 to 4
     - ``delay_move`` high
   * - 5
     - the tap in use counts the step
   * - 15
     - [17] takes the synchronized ``CFLAG``, and the step ends

A step takes 128 ns, so a move across the whole range of 127 taps takes 16.3 us. A port that does
not step keeps ``delay_direction`` at its last value and ``delay_move`` low. [16] reads 1 while the
tap in use differs from the target or a step is in progress. A write during a move sets a new target,
and the step under way completes. [17] holds the ``CFLAG`` of the last step and is zero after a
reference reset. The tap in use is the count of steps made, not a value read back from the DELAYF.
The write that moves the management port's own delay is acknowledged before its first step.

Cell registers (base 16'h1000):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - meaning
   * - 16'h000
     - ``CELL_STATUS``
     - RO
     - [0] free list initialized, [1] link-table alarm, [2] buffer parity alarm, [15:8] ports down
   * - 16'h004
     - ``FREE_COUNT``
     - RO
     - [11:0] free cells, as ``free_count`` of the allocator
   * - 16'h008
     - ``ALARM_CLEAR``
     - WO
     - writing 1 clears the matching alarm bit of ``CELL_STATUS``
   * - 16'h00C
     - ``CELL_CONTROL``
     - RW
     - [0] flush (self-clearing), [15:8] ``PORT_RESET``
   * - 16'h010
     - ``LT_CORRECTED``
     - RO
     - single-bit errors corrected on any link-table read
   * - 16'h014
     - ``LT_UNCORRECTABLE``
     - RO
     - double-bit errors found on any link-table read
   * - 16'h018
     - ``BUF_PARITY``
     - RO
     - buffer words read with a parity error
   * - 16'h01C
     - ``LT_INJECT``
     - RW
     - test only, see below
   * - 16'h020
     - ``FREE_LOW``
     - RO
     - lowest free count since the last read
   * - 16'h024
     - ``COUNTER_CONTROL``
     - RW
     - [0] snapshot, [1] load and [2] histogram clear, each self-clearing. Reads [8] copy or
       histogram sweep in progress
   * - 16'h028
     - ``COUNTER_LOAD_LOW``
     - RW
     - [31:0] of the value a load writes into every port counter, zero after a cell reset
   * - 16'h02C
     - ``COUNTER_LOAD_HIGH``
     - RW
     - [63:32] of that value
   * - 16'h100 + 16'h80 n
     - port n counters
     - RO
     - snapshot copy, see below

``LT_INJECT`` flips stored bits of one link-table write. Bit 0 flips link data bit 0 and bit 1 flips
check bit 0 (stored bit 11), so 2'b11 gives a double-bit error. Writing bit 2 arms the injection,
which then applies to the first link write from the next cycle on, and the armed flag clears itself.
The pattern in [1:0] stays as written. A read returns the armed flag in bit 2 and the pattern in
[1:0].

Every port counter is 64 bits wide and does not wrap in service (``BYTES_QUEUED`` at line rate
takes over 4,000 years). Hosts read the counters from a snapshot copy. A write of
``COUNTER_CONTROL`` with [0] set copies every counter of every port as it stands at one cell cycle,
the cycle after the write reaches the cell registers. Every event counted before that cycle is in
the copy and no later event is, so the difference of two snapshots counts every event once. The
copy is complete within 128 ``cell_clk`` cycles (1.43 us), and [8] reads 1 until then. A read of
the copy while [8] is set returns an undefined value. The copy reads zero after a cell reset until
the first snapshot.

A write with [1] set loads every port counter with the value of ``COUNTER_LOAD_HIGH`` and
``COUNTER_LOAD_LOW`` at the same cycle, so that events from that cycle on count up from it. A load
of zero clears the counters. A write with both bits set takes the snapshot first and then loads. A
write while [8] is set is ignored. The cycle rules of the snapshot and the load are given in the
*Specification*, Port counters.

The same write freezes the histograms at the same cycle ([0]), loads their live bins with
``COUNTER_LOAD_LOW`` and [2:0] of ``COUNTER_LOAD_HIGH`` ([1]), or clears their live bins and leaves
the counters alone ([2]). [8] then reads 1 until the histogram sweep has ended too, which can take
up to 4,096 ``cell_clk`` cycles (*Specification*, Histograms).

Port counters, at offset 16'h100 + 16'h80 n + 8 k, with the low word at +0 and the high word at +4
of each counter:

.. list-table::
   :header-rows: 1

   * - 8 k
     - counter
   * - 16'h00
     - ``FRAMES_QUEUED`` (good frames given a descriptor)
   * - 16'h08
     - ``BYTES_QUEUED``
   * - 16'h10
     - ``DROP_CRC``
   * - 16'h18
     - ``DROP_RUNT``
   * - 16'h20
     - ``DROP_OVERSIZE``
   * - 16'h28
     - ``DROP_ABORT``
   * - 16'h30
     - ``DROP_NO_CELL``
   * - 16'h38
     - ``DROP_NO_DESCRIPTOR``
   * - 16'h40
     - ``DROP_LOST_CLOCK``
   * - 16'h48
     - ``DROP_OVERFLOW``
   * - 16'h50
     - ``LOST_CLOCK_EVENTS`` (times the port went down, for a lost clock or ``PORT_RESET``)
   * - 16'h58
     - ``DROP_FLUSH``

Histogram registers (base 16'h5000):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - meaning
   * - 16'h000
     - ``HIST_SELECT``
     - RW
     - [3:0] histogram shown in the window, zero after a cell reset
   * - 16'h004
     - ``HIST_FLAGS``
     - RO
     - [15:0] saturation flag of each histogram in the frozen copy, [31:16] the same flags of the
       live bins, bit h (or 16 + h) for histogram h
   * - 16'h008
     - ``HIST_STATUS``
     - RO
     - [0] sweep in progress
   * - 16'h00C
     - ``HIST_MISSED``
     - RO
     - events not counted since the cell reset because the bins were being cleared
   * - 16'h010
     - ``HIST_LAYOUT``
     - RO
     - 32'h4849_0001, the bin layout of the *Specification*, Histograms
   * - 16'h800 + 8 b
     - bin b of the selected histogram
     - RO
     - frozen copy, [31:0] of the count at +0 and [34:32] at +4

Histogram h is the frame length histogram of port h / 2 when h is even and the inter-arrival
histogram of port (h - 1) / 2 when h is odd. Bins are 35-bit counts. Every histogram has 256 bins,
of which the layout uses the first 214 (length) or 170 (inter-arrival), and the rest read zero.
Hosts read the frozen copy only, which changes only while ``COUNTER_CONTROL`` [8] is set, and a read
while [8] is set returns an undefined value. The window reads zero after a cell reset until the
first freeze. An access to target 5 is refused with ``rb_err`` while the cell domain is in reset,
until the free list is initialized and until the bins have been cleared after the reset.

Link registers (base 16'h2000):

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - meaning
   * - 16'h000
     - ``LINK_STATUS``
     - RO
     - [0] restart in progress, [1] inside a record
   * - 16'h004
     - ``CREDIT``
     - RO
     - current credit units
   * - 16'h008
     - ``CREDIT_GRANT``
     - WO
     - adds the written value [15:0] to the credit
   * - 16'h00C
     - ``RECORDS_SENT``
     - RO
     - records started on the link
   * - 16'h010
     - ``RECORDS_FILLED``
     - RO
     - records that the link completes with filler words. A record that a flush completes in
       reassembly is not counted.
   * - 16'h014
     - ``RESTARTS``
     - RO
     - restart sequences sent

``RECORDS_SENT``, ``RECORDS_FILLED`` and ``RESTARTS`` start at zero at configuration and are not
cleared by a link reset.

Management port
---------------

The management port is a full-duplex RGMII port on the ninth PHY. Its receive side runs on
``mgmt_rx_clk`` (``mgmt_rxc`` through IDDRX1F) and crosses into ``ref_clk`` through the management
receive FIFO, a 16-word ``async_fifo`` in distributed RAM. Everything after the FIFO, the transmit side included, runs on
``ref_clk``. Transmit data leaves through ODDRX1F on ``ref_clk`` with TXC forwarded edge-aligned,
because the PHY's transmit internal delay is assumed on.

The port takes Ethernet II frames of 64 to 1,518 bytes (FCS included) addressed to the board's MAC
address or, for ARP only, to the broadcast address. It answers ARP requests for its IPv4 address,
ICMP echo requests, and UDP commands to its command port. IPv4 packets with options or fragments
are dropped. A received UDP checksum is checked when it is not zero. Replies carry a UDP checksum of
zero, which IPv4 allows. Replies go to the requester's MAC and IPv4 address and UDP port, so the
port keeps no ARP cache.

.. list-table:: management settings after a reference reset
   :header-rows: 1

   * - setting
     - value
   * - MAC address
     - 02:4D:43:00:00:01
   * - IPv4 address
     - 192.168.1.200
   * - UDP command port
     - 19,779 (16'h4D43)

Command protocol
^^^^^^^^^^^^^^^^

A command is one UDP payload and its reply is one UDP payload, both in network byte order
(big-endian). A register word on the wire is its 32-bit value with bit 31 first.

.. list-table:: command and reply header
   :header-rows: 1

   * - bytes
     - command
     - reply
   * - 0 to 1
     - magic 16'h4D43
     - magic 16'h4D43
   * - 2
     - opcode
     - opcode with bit 7 set
   * - 3
     - word count, 0 to 64
     - status
   * - 4 to 7
     - sequence number
     - the command's sequence number
   * - 8 to 11
     - address
     - the command's address
   * - 12 to 15
     - argument
     - result
   * - 16 on
     - data words
     - data words

.. list-table:: opcodes
   :header-rows: 1

   * - opcode
     - name
     - command
     - reply
   * - 8'h01
     - ``READ``
     - read count words (1 to 64) from consecutive register addresses, from address [15:0]
     - result is the number of words read, data the words
   * - 8'h02
     - ``WRITE``
     - write count words (1 to 64) from the data to consecutive register addresses
     - result is the number of words written
   * - 8'h03
     - ``HIST_READ``
     - write address [3:0] to ``HIST_SELECT``, then read count bins (1 to 64) of that histogram's
       frozen copy from bin argument [7:0] on
     - result is the number of bins read, data 5 bytes a bin
   * - 8'h10
     - ``FLASH_ID``
     - read the flash JEDEC ID
     - result is the ID in [23:0]
   * - 8'h11
     - ``FLASH_READ``
     - read 4 x count bytes (count 1 to 64) of flash from address [23:0]
     - data are the bytes, in flash order
   * - 8'h12
     - ``FLASH_ERASE``
     - erase the 64 KB sector at address [23:0], which must be sector-aligned
     - status only
   * - 8'h13
     - ``FLASH_PROGRAM``
     - program the 4 x count data bytes (count 1 to 64) at address [23:0], inside one 256-byte
       page
     - status only
   * - 8'h14
     - ``FLASH_CHECK``
     - CRC-32 over argument bytes of flash from address [23:0], compared with data word 0 (count 1)
     - result is the CRC read back
   * - 8'h15
     - ``REBOOT``
     - reboot from flash, allowed only after a good check of the primary image
     - status only, sent before the reboot

.. list-table:: reply status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - unknown opcode
   * - 2
     - malformed: count out of range, a payload length other than 16 + 4 x count for ``WRITE`` and
       ``FLASH_PROGRAM``, 20 for ``FLASH_CHECK`` and 16 for the others, a ``FLASH_CHECK`` argument
       with [31:24] set, a program that leaves its page, or an address that is not aligned
   * - 3
     - register error: an access was answered with ``rb_err``, and the access stopped there
   * - 4
     - refused: an erase or program in the shipping image's area, or a reboot without a good check
   * - 5
     - flash timed out
   * - 6
     - check failed: the CRC read back differs from the expected one

A ``HIST_READ`` reply carries each bin as 5 bytes, the 35-bit count right-aligned in a 40-bit
big-endian field, so its payload is 16 + 5 x count bytes. It is malformed when address [31:4] is not
zero, when argument [31:8] is not zero, or when argument [7:0] plus count exceeds 256. A whole
histogram takes four commands (first bins 0, 64, 128 and 192, count 64), each reply 336 bytes, and
the frozen copy does not change between them unless a snapshot is written. A ``HIST_READ`` that
meets ``rb_err`` stops there and returns the bins read before it with status 3, so a
``HIST_READ`` while target 5 refuses accesses, as after a cell reset until the bins are cleared,
answers status 3 with no bin. A board running release 1.0 answers ``HIST_READ`` with
status 1, because its command engine has no such opcode, and answers every access to target 5 with
``rb_err``.

A payload shorter than 16 bytes or without the magic is dropped without a reply and counted in
``CMD_DROPPED``. The reply to a command with status 1 or 2 has no data and is counted in
``CMD_REJECTED`` only. A ``READ`` that stops at an error returns the words read before it.
A command carries data words only when it writes them. The count is 0 for ``FLASH_ID``,
``FLASH_ERASE`` and ``REBOOT``. ``FLASH_READ`` takes any byte address, and its result is the number
of words returned. Commands that answer with a status only return a result of zero. Each payload
is counted in exactly one of ``CMD_EXECUTED``, ``CMD_REPLAYED``, ``CMD_REJECTED`` and
``CMD_DROPPED``.

The port keeps the last reply it sent with the requester's IPv4 address, UDP port and sequence
number. A command from the same requester with the same sequence number is a retry. It gets the
stored reply again and is not performed a second time, so a retried write or flash operation
happens once. A host therefore uses a new sequence number for every new command.

A command is performed while the port holds its payload. The port holds two received frames.
Frames that arrive while both are held are dropped and counted in ``RX_DROP_BUSY``, so a host
waits for each reply, or retries after a time-out. Flash commands reply after the flash has
finished, which for an erase can take the flash's full erase time.

Management registers
^^^^^^^^^^^^^^^^^^^^

Base 16'h3000, on ``ref_clk``. A settings change applies from the next received frame and to every
reply that starts after the write, so the reply to the command that made it already comes from the
new MAC address, IPv4 address and UDP port.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - meaning
   * - 16'h000
     - ``MGMT_MAC_HIGH``
     - RW
     - [15:0] first two bytes of the MAC address, 16'h024D after a reset
   * - 16'h004
     - ``MGMT_MAC_LOW``
     - RW
     - last four bytes of the MAC address, 32'h4300_0001 after a reset
   * - 16'h008
     - ``MGMT_IP``
     - RW
     - IPv4 address, 32'hC0A8_01C8 after a reset
   * - 16'h00C
     - ``MGMT_UDP_PORT``
     - RW
     - [15:0] command port, 16'h4D43 after a reset
   * - 16'h010
     - ``PHY_CONTROL``
     - RW
     - [0] holds ``phy_rst_n`` low while set
   * - 16'h014
     - ``MDIO_COMMAND``
     - WO
     - a write starts a clause 22 frame: [26] write, [25:21] PHY address, [20:16] register,
       [15:0] data to write. A write while busy is ignored.
   * - 16'h018
     - ``MDIO_STATUS``
     - RO
     - [31] busy, [15:0] data of the last read
   * - 16'h040 + 4 i
     - counters
     - RO
     - see below, 32 bits, wrapping

.. list-table:: management counters
   :header-rows: 1

   * - i
     - counter
     - counts
   * - 0
     - ``RX_FRAMES``
     - frames received with a good FCS and length
   * - 1
     - ``RX_CRC_ERRORS``
     - frames with a bad FCS, frames with RX_ER on any byte of their burst from the first through the
       FCS (the preamble and the SFD included), and frames cut by ``mgmt_rx_rst`` or left without a
       byte for 64 ``ref_clk`` cycles, each counted once
   * - 2
     - ``RX_LENGTH_ERRORS``
     - frames under 64 or over 1,518 bytes
   * - 3
     - ``RX_DROP_ADDRESS``
     - frames for another MAC address, or ARP and IPv4 for another IPv4 address
   * - 4
     - ``RX_DROP_PROTOCOL``
     - other EtherTypes, IPv4 with options or fragments, another protocol, IPv4 or UDP lengths that
       do not fit the frame, ICMP other than an echo request, ARP other than a request
   * - 5
     - ``RX_DROP_CHECKSUM``
     - a bad IPv4 header, ICMP or UDP checksum
   * - 6
     - ``RX_DROP_PORT``
     - UDP to another port
   * - 7
     - ``RX_DROP_BUSY``
     - no free receive buffer, or the receive FIFO overflowed. A frame that would be kept but finds
       both frame slots held is counted here and in ``RX_FRAMES``
   * - 8
     - ``ARP_REPLIES``
     - ARP replies sent
   * - 9
     - ``ICMP_REPLIES``
     - echo replies sent
   * - 10
     - ``CMD_EXECUTED``
     - commands performed and answered, whatever their status. A command that reads this counter
       does not count itself.
   * - 11
     - ``CMD_REPLAYED``
     - retries answered with the stored reply
   * - 12
     - ``CMD_REJECTED``
     - commands answered with status 1 or 2
   * - 13
     - ``CMD_DROPPED``
     - payloads dropped for a missing magic or a short header
   * - 14
     - ``TX_FRAMES``
     - frames sent

The MDIO master runs MDC at ``ref_clk``/64 (1.95 MHz) and reaches all nine PHYs on the shared
``phy_mdio`` line.

Flash update
------------

The flash controller runs on ``ref_clk`` and drives the configuration flash in quad SPI mode on bank
8, with its clock through USRMCLK. It reads the ID, reads, programs pages, erases 64 KB sectors and
polls the flash status. Erase and program anywhere in the shipping image's area or the jump table
sector are refused in logic, counted in ``FLASH_REFUSED`` and never sent to the flash. The board
settings sector between them stays writable. The flash layout and the boot rule are in
the *Specification*.

Flash registers, base 16'h4000:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - meaning
   * - 16'h000
     - ``FLASH_STATUS``
     - RO
     - [0] busy, [1] check good, [2] last command refused, [3] last command timed out, [4] reboot
       pending
   * - 16'h004
     - ``FLASH_ADDRESS``
     - RW
     - [23:0] flash byte address
   * - 16'h008
     - ``FLASH_LENGTH``
     - RW
     - [23:0] bytes, 1 to 256 for a read or a program, up to the slot size for a check
   * - 16'h00C
     - ``FLASH_COMMAND``
     - WO
     - [3:0] 1 read ID, 2 read into the page window, 3 program from the page window, 4 erase sector,
       5 check, 6 reboot. A reboot needs [31:16] = 16'hB007. A write while busy is ignored.
   * - 16'h010
     - ``FLASH_ID``
     - RO
     - [23:0] JEDEC ID from the last read ID
   * - 16'h014
     - ``FLASH_CRC``
     - RO
     - CRC-32 of the last check
   * - 16'h018
     - ``FLASH_EXPECTED``
     - RW
     - CRC-32 that the next check must match
   * - 16'h01C
     - ``FLASH_REFUSED``
     - RO
     - erase and program commands refused for the shipping image's area
   * - 16'h100 + 4 k
     - ``FLASH_PAGE``
     - RW
     - page window, 64 words, flash byte 4k in [31:24] of word k

``FLASH_STATUS`` shows busy from the access after a ``FLASH_COMMAND`` write until the command
ends, and its refused and timed-out bits then describe that command.

A check is good when it starts at the primary image's first byte and its CRC equals
``FLASH_EXPECTED``. Any erase, any program and any failed check clear the flag. A reboot command
with the flag set is acknowledged, and ``programn_out`` is pulled low 2^17 ``ref_clk`` cycles
(1.05 ms) later, so that the reply leaves first. Without the flag the reboot is refused.

The ``FLASH_*`` commands of the command protocol are carried out through these registers. The CRC is
the Ethernet CRC-32 (reflected, initial value all ones, final inversion) over the bytes in flash
order.

Unit ports
----------

Top level (``massicot_top``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``ref_clk``
     - in
     - 1
     - 125 MHz board reference
   * - ``board_rst_n``
     - in
     - 1
     - board reset
   * - ``cap_rxc``, ``cap_rx_ctl``
     - in
     - 8, 8
     - capture RGMII clock and control, bit n is port n
   * - ``cap_rxd``
     - in
     - 32
     - capture RGMII data, port n in [4n+3:4n]
   * - ``mgmt_rxc``, ``mgmt_rx_ctl``, ``mgmt_rxd``
     - in
     - 1, 1, 4
     - management RGMII receive
   * - ``mgmt_txc``, ``mgmt_tx_ctl``, ``mgmt_txd``
     - out
     - 1, 1, 4
     - management RGMII transmit
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 1, 1
     - shared management interface of the nine PHYs
   * - ``phy_rst_n``
     - out
     - 1
     - PHY reset
   * - ``pps_in``
     - in
     - 1
     - pulse per second
   * - ``link_data``
     - out
     - 16
     - LVDS lanes (true differential, the pin named is the A side)
   * - ``link_clk``, ``link_frame``
     - out
     - 1, 2
     - forwarded clock pair, frame pairs 0 (bank 6) and 1 (bank 7)
   * - ``link_credit``
     - in
     - 1
     - LVDS credit return pair
   * - ``qspi_cs_n``, ``qspi_dq``
     - out, inout
     - 1, 4
     - configuration flash (clock through USRMCLK)
   * - ``programn_out``
     - out
     - 1
     - drives the device's PROGRAMN to reboot

The units below are all on ``cell_clk``.

``cell_buffer`` (``RD_LATENCY`` = 6, ``WR_TO_RD`` = 2):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``wr_req``, ``wr_addr``, ``wr_data``
     - in
     - 8, 8 x 13, 8 x 128
     - a writer holds its request, address and word until granted
   * - ``wr_gnt``
     - out
     - 8
     - one-hot and registered, in the cycle the word is taken, at the earliest one cycle after
       the request
   * - ``rd_req``, ``rd_addr``
     - in
     - 1, 13
     - one read a cycle, with no back-pressure
   * - ``rd_valid``, ``rd_data``, ``rd_parity_error``
     - out
     - 1, 128, 1
     - exactly ``RD_LATENCY`` cycles after the read

A word granted in cycle t is returned by any read issued in cycle t + ``WR_TO_RD`` or later.

The arbiter chooses in one cycle and grants in the next. A writer still requests in its grant cycle
and is left out of that cycle's choice, so one writer is granted at most every other cycle.

``cell_allocator`` (``WALK_LATENCY`` = 3):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``alloc_req``, ``alloc_prev``
     - in
     - 8, 8 x 12
     - a writer asks for a cell and gives ``{valid, cell}``, its chain's previous cell
   * - ``alloc_gnt``, ``alloc_cell``
     - out
     - 8, 11
     - one-hot grant, registered, at the earliest one cycle after the request, and the cell granted
   * - ``alloc_empty``
     - out
     - 8
     - bit n is high one cycle after writer n asked while no cell could be offered, and the writer
       drops its frame
   * - ``discard_req``, ``discard_head``, ``discard_count``
     - in
     - 8, 8 x 11, 8 x 8
     - a chain to discard, by first cell and number of cells
   * - ``discard_gnt``
     - out
     - 8
     - one-hot and registered, at the earliest one cycle after the request, and the whole chain is
       taken in that cycle
   * - ``free_valid``, ``free_cell``
     - in
     - 1, 11
     - reassembly frees one cell a cycle
   * - ``walk_req``, ``walk_cell``
     - in
     - 1, 11
     - link-table read for reassembly, taken when ``walk_ready`` is high
   * - ``walk_ready``
     - out
     - 1
     - registered, low only in reset and in the cycle after the discard walker was refused
   * - ``walk_valid``, ``walk_next``, ``walk_corrected``, ``walk_uncorrectable``
     - out
     - 1, 11, 1, 1
     - the answer, ``WALK_LATENCY`` cycles after the walk was taken
   * - ``free_count``, ``init_done``
     - out
     - 12, 1
     - free cells, and the free list is initialized
   * - ``flush``
     - in
     - 1
     - restarts the free list as a reset does
   * - ``inject_bits``, ``inject_arm``
     - in
     - 2, 1
     - from ``LT_INJECT``
   * - ``lt_corrected``, ``lt_uncorrectable``, ``lt_alarm``
     - out
     - 1, 1, 1
     - one pulse for each event on any link-table read

A grant also writes link entry ``prev`` to point at the new cell.

Both arbiters choose in one cycle and grant in the next, as the buffer's write arbiter does. A cell
is offered only if one is left for the grant cycle, counting the prefetch entry that the grant then
pops and a free-FIFO read that lands then. A writer still asks in the cycle of its grant or refusal
and is left out of that cycle's choice. No grant is shown in a cycle with reset or flush, and a
writer ignores a refusal then, since it leaves its request with the flush.

A reset or flush writes cells 0 to 2,047 into the free FIFO, one a cycle, and ``init_done`` rises
2,049 cycles after the last cycle with reset or flush high. The prefetch queue fills during
initialization.

``free_count`` counts the free FIFO, the free-FIFO reads in flight, the prefetch queue and the cells
of discarded chains that have not yet gone back to the free FIFO. A discard of 0 cells is granted and
ignored.

``counter_store`` keeps the 96 port counters for ``cell_regs``, which passes its event inputs
through unchanged.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``event_valid``, ``event_code``, ``event_length``, ``event_skipped``
     - in
     - 8, 8 x 3, 8 x 14, 8 x 6
     - the writers' events, as at ``cell_regs``
   * - ``flush_frame``, ``flush_queued``, ``flush_released``, ``flush_waiting``
     - in
     - 8, 8 x 10, 8 x 3, 8
     - the one-cycle counts of a flush
   * - ``port_down``
     - in
     - 8
     - the first cycle high counts in ``LOST_CLOCK_EVENTS``
   * - ``snapshot``, ``load``
     - in
     - 1, 1
     - one-cycle strobes in cycle W + 1 of a ``COUNTER_CONTROL`` write
   * - ``load_value``
     - in
     - 64
     - ``COUNTER_LOAD_HIGH`` and ``COUNTER_LOAD_LOW``, taken with ``load``
   * - ``busy``
     - out
     - 1
     - ``COUNTER_CONTROL`` [8]
   * - ``read_address``
     - in
     - 7
     - snapshot word 16 n + k, in the cycle of ``lb_req``
   * - ``read_data``
     - out
     - 64
     - that word two cycles later

Each ``ingress_writer`` also gives its histogram event, in the cycle of its ``event_valid`` for
``EV_QUEUED``, ``EV_NO_CELL`` and ``EV_NO_DESCRIPTOR``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``hist_valid``
     - out
     - 1
     - a counted frame
   * - ``hist_length_bin``
     - out
     - 8
     - its length bin
   * - ``hist_interval_valid``
     - out
     - 1
     - it has an interval
   * - ``hist_interval_bin``
     - out
     - 8
     - its inter-arrival bin

``cell_regs`` gives the histogram strobes in cycle W + 1 of a ``COUNTER_CONTROL`` write that is
not ignored, the cycle of ``counter_snapshot``. Its parameter ``HIST_RETURN`` (4) is the number of
cycles from the strobes until the unit's busy can be seen at ``hist_busy``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``hist_freeze``
     - out
     - 1
     - [0] written
   * - ``hist_rewrite``
     - out
     - 1
     - [1] or [2] written
   * - ``hist_rewrite_value``
     - out
     - 35
     - zero if [2] was written, otherwise [2:0] of ``COUNTER_LOAD_HIGH`` and ``COUNTER_LOAD_LOW``
   * - ``hist_busy``
     - in
     - 1
     - the unit's ``busy`` after its two return stages, part of ``COUNTER_CONTROL`` [8]

``hist_unit`` sits inside the histogram area on ``cell_clk`` (``clk``) and the cell reset
(``rst``). It registers every input once, and its events and strobes come through the two register
stages of ``cell_core`` (``hist_send`` and ``hist_stage``), equal in depth (*Specification*,
Histograms):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``event_valid``, ``event_interval_valid``
     - in
     - 8, 8
     - the writers' histogram events, bit n is port n
   * - ``event_length_bin``, ``event_interval_bin``
     - in
     - 8 x 8, 8 x 8
     - their bins, port n in [8n+7:8n]
   * - ``freeze``, ``rewrite``
     - in
     - 1, 1
     - one-cycle strobes. The boundary falls before the events of the strobe's cycle
   * - ``rewrite_value``
     - in
     - 35
     - the value a rewrite writes into every live bin of the layout, zero for a clear
   * - ``busy``
     - out
     - 1
     - a marker or sweep still pending, high from the cycle after a strobe. A strobe while it is
       high, or while ``ready`` is low, is ignored.
   * - ``ready``
     - out
     - 1
     - every bin cleared after the reset, 512 cycles after ``rst`` falls
   * - ``lb_req``, ``lb_we``, ``lb_addr``, ``lb_wdata``
     - in
     - 1, 1, 12, 32
     - local bus of target 5, as for a far domain
   * - ``lb_rdata``
     - out
     - 32
     - read data four cycles after ``lb_req``, held until the next read

``rewrite_value`` takes ``COUNTER_LOAD_LOW`` and [2:0] of ``COUNTER_LOAD_HIGH`` for a load and zero
for a clear. The unit's carry chains are CCU2C cells instantiated in the RTL, so a simulation of it
needs ``sim/ecp5/CCU2C.v`` beside ``sim/ecp5/DP16KD.v``.

``cell_core`` brings out ``hist_lb_req``, ``hist_lb_we``, ``hist_lb_addr[11:0]``,
``hist_lb_wdata[31:0]``, ``hist_lb_rdata[31:0]`` and ``hist_ready`` for the target 5 bridge of
``regbus``, which takes ``hist_ready`` as its ``far_ready``. ``hist_ready`` is registered and high
once the free list has been initialized after the cell reset and the unit's ``ready`` has come
back through two register stages. A flush does not lower it. The local bus goes to the unit
without a stage, and the unit answers in the fourth cycle after ``lb_req``.

``desc_fifo``, ``merge`` and ``reassembly`` connect inside ``cell_core``. Reassembly writes the
output FIFO through ``of_wr`` and ``of_data[143:0]``. It reads ``of_free[9:0]``, the free words as
the write side sees them, and ``of_reset``, which is high while the FIFO is being reset as a unit.

``async_fifo`` is used for the crossing FIFOs and the output FIFO, with parameters ``WIDTH``,
``DEPTH_LOG2`` and ``OUTPUT_REGISTER``. The output FIFO sets ``OUTPUT_REGISTER`` and reads through
the EBR output register, which needs a depth of 512 and a width that is a multiple of 36.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - notes
   * - write
     - ``wr_clk``, ``wr_rst``, ``wr_en``, ``wr_data``, ``wr_free``, ``wr_in_reset``
     - ``wr_free`` counts the free memory words and reads 0 while the side is held
   * - read
     - ``rd_clk``, ``rd_rst``, ``rd_en``, ``rd_data``, ``rd_valid``, ``rd_count``, ``rd_in_reset``
     - first-word fall-through, and ``rd_count`` counts a new word two cycles after its write
       pointer has crossed, or three with ``COUNT_STAGE``, which the link's output FIFO sets and
       which needs ``OUTPUT_REGISTER``

``crossing_buffer`` has the same ports and reset rule, with the block RAM on the read clock. An
``async_fifo`` of depth D (2 to the power ``DEPTH_LOG2``) holds D + 2 words, because the EBR output word
and a fabric output register hold one each, and D + 3 with ``OUTPUT_REGISTER``. A reset of either side holds both sides, clears both
pointers and keeps the read side empty until both sides are released. The other side is held
from the third or fourth of its own clock edges after the reset (*Specification*, Clock
crossings).

The units below are on ``ref_clk`` unless a port says otherwise.

``mgmt_port`` holds the receive side, the network layer, the command engine with the register-bus
master, the MDIO master and the management registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``mgmt_rx_clk``, ``mgmt_rx_rst``
     - in
     - 1, 1
     - receive clock and its reset
   * - ``rxd_rise``, ``rxd_fall``, ``ctl_rise``, ``ctl_fall``
     - in
     - 4, 4, 1, 1
     - from the IDDRX1F on ``mgmt_rx_clk``
   * - ``txd_rise``, ``txd_fall``, ``tx_ctl_rise``, ``tx_ctl_fall``
     - out
     - 4, 4, 1, 1
     - to the ODDRX1F, low nibble and TX_EN on the rising edge
   * - ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata``
     - out
     - 1, 1, 16, 32
     - register-bus master
   * - ``rb_ack``, ``rb_rdata``, ``rb_err``
     - in
     - 1, 32, 1
     - register-bus answer
   * - ``lb_req``, ``lb_we``, ``lb_addr``, ``lb_wdata``, ``lb_rdata``
     - in, out
     - 1, 1, 12, 32, 32
     - local bus of target 3
   * - ``mdc``, ``mdio_out``, ``mdio_drive``, ``mdio_in``
     - out, in
     - 1, 1, 1, 1
     - to ``mgmt_io``
   * - ``phy_reset``
     - out
     - 1
     - ``PHY_CONTROL[0]``

Inside ``mgmt_port``, ``mgmt_net`` (receive, ARP, IPv4, ICMP, UDP, transmit) hands each command
payload to ``mgmt_command`` (engine, register-bus master, retry store).

.. list-table:: ``mgmt_net`` to ``mgmt_command``
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``cmd_valid``
     - net to engine
     - 1
     - a command payload is held, high until ``cmd_take``
   * - ``cmd_length``
     - net to engine
     - 11
     - UDP payload bytes
   * - ``cmd_source_ip``, ``cmd_source_port``
     - net to engine
     - 32, 16
     - requester
   * - ``cmd_take``
     - engine to net
     - 1
     - one cycle, the engine starts on the held payload
   * - ``cmd_rd_addr``, ``cmd_rd_data``
     - engine to net, net to engine
     - 11, 8
     - payload byte at offset ``cmd_rd_addr``, two cycles later
   * - ``reply_wr``, ``reply_wr_addr``, ``reply_wr_data``
     - engine to net
     - 1, 9, 8
     - writes reply payload byte ``reply_wr_addr`` into the reply area
   * - ``cmd_done``
     - engine to net
     - 1
     - one cycle, the payload is released
   * - ``reply_send``, ``reply_length``
     - engine to net
     - 1, 9
     - with ``cmd_done``, send the reply area's first ``reply_length`` bytes to the requester
   * - ``net_event``
     - net to engine
     - 11
     - one-cycle pulses for counters 0 to 9, and for ``TX_FRAMES`` in bit 10

The net raises ``cmd_valid`` only after the previous reply has left the reply area, and the reply
area keeps its bytes between commands, so a retry sends it again without rewriting it.

``flash_ctrl``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``lb_req``, ``lb_we``, ``lb_addr``, ``lb_wdata``, ``lb_rdata``
     - in, out
     - 1, 1, 12, 32, 32
     - local bus of target 4
   * - ``flash_clk``
     - out
     - 1
     - to ``USRMCLKI``
   * - ``flash_cs_n``
     - out
     - 1
     - chip select
   * - ``flash_dq_out``, ``flash_dq_drive``, ``flash_dq_in``
     - out, out, in
     - 4, 4, 4
     - the four data lines and their output enables
   * - ``programn``
     - out
     - 1
     - low to reboot the device

``time_base`` keeps its ports and takes ``pps_in`` from the pin, synchronized inside.

``rx_delay_ctrl`` (``DEFAULT_TAPS``, nine bytes as ``RX_DELAY_TAPS`` of the top level, port 8 in the
top byte):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``lb_req``, ``lb_we``, ``lb_addr``, ``lb_wdata``, ``lb_rdata``
     - in, out
     - 1, 1, 12, 32, 32
     - local bus of the ``RX_DELAY`` registers, offsets 16'h040 to 16'h060 of target 0
   * - ``delay_loadn``, ``delay_move``, ``delay_direction``
     - out
     - 9, 9, 9
     - registered, bit n to the five DELAYF of port n, bit 8 to the management port
   * - ``delay_cflag``
     - in
     - 9
     - ``CFLAG`` of each port's RX_CTL DELAYF, synchronized inside

``rgmii_rx_io`` and ``mgmt_io`` take ``ref_clk`` and their port's ``delay_move`` and
``delay_direction`` into a register stage of their own before the DELAYF, which delays both by one
cycle. ``delay_loadn`` goes to the DELAYF without a stage. Each returns ``CFLAG`` of the RX_CTL
DELAYF as ``delay_cflag``.
