Management port
===============

The network layer sits between the management RGMII I/O registers and the command engine. The
receive side (``mgmt_rx``) runs on ``mgmt_rx_clk``, takes each byte after the SFD from the IDDRX1F
outputs and writes it into the management receive FIFO, an ``async_fifo`` of 16 words of 10 bits in
distributed RAM, so the receive clock drives no block RAM. Everything after the FIFO runs on
``ref_clk``: the frame checks and parsing (``mgmt_net``), two receive frame slots of 2 KB, the
512-byte reply area and the transmit MAC (``mgmt_tx``). The settings ports, command hand-off and
register map are in *Unit interfaces and data formats* (Management port).

We read the FIFO every cycle except the five cycles after a frame end, in which the frame is
judged. Frames are at least 20 byte times apart on the wire, so the FIFO holds only the few words
in flight across it while both clocks are within +/-100 ppm. Each frame is
written into a free slot while it arrives. A frame that needs a reply keeps its slot until the
reply has been sent, and a command keeps it until the engine gives ``cmd_done``. The engine reads
its payload from that slot and the transmitter reads an echo request from the other, so the two
never meet on one RAM port.

Received frames
---------------

A frame is every byte after the SFD up to and including the FCS. A burst whose RX_DV falls right
after its SFD holds no frame and is not counted, even with RX_ER in it. The checks are made in the
order of the table, and the first that applies decides. Each frame gives exactly one of
``RX_FRAMES``, ``RX_CRC_ERRORS`` or ``RX_LENGTH_ERRORS``, and a frame counted in ``RX_FRAMES`` is
either kept or counted in exactly one drop counter as well.

.. list-table::
   :header-rows: 1

   * - frame
     - result
     - counters
   * - RX_ER on any byte of the burst, the preamble and the SFD included
     - dropped
     - ``RX_CRC_ERRORS``
   * - a byte lost because the receive FIFO was full
     - dropped
     - ``RX_DROP_BUSY``
   * - under 64 or over 1,518 bytes
     - dropped
     - ``RX_LENGTH_ERRORS``
   * - FCS wrong
     - dropped
     - ``RX_CRC_ERRORS``
   * - ARP to another unicast address
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_ADDRESS``
   * - ARP that is not an Ethernet/IPv4 request (hardware type 1, protocol 16'h0800, lengths 6 and
       4, operation 1)
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_PROTOCOL``
   * - ARP request for another IPv4 address
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_ADDRESS``
   * - ARP request for our address, to us or broadcast
     - ARP reply
     - ``RX_FRAMES``, ``ARP_REPLIES`` when sent
   * - any other frame not to our MAC address (broadcast and multicast included)
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_ADDRESS``
   * - EtherType other than 16'h0800, or the first IPv4 byte not 8'h45 (options, other version)
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_PROTOCOL``
   * - IPv4 header checksum wrong
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_CHECKSUM``
   * - IPv4 to another address
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_ADDRESS``
   * - total length under 28 or past the frame's end, more-fragments set or a fragment offset
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_PROTOCOL``
   * - ICMP other than an echo request (type 8, code 0)
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_PROTOCOL``
   * - ICMP checksum wrong
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_CHECKSUM``
   * - ICMP echo request
     - echo reply
     - ``RX_FRAMES``, ``ICMP_REPLIES`` when sent
   * - UDP length not the IPv4 total length less 20
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_PROTOCOL``
   * - UDP checksum not zero and wrong
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_CHECKSUM``
   * - UDP to another port
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_PORT``
   * - UDP to the command port
     - payload handed to the engine
     - ``RX_FRAMES``
   * - any other IPv4 protocol
     - dropped
     - ``RX_FRAMES``, ``RX_DROP_PROTOCOL``

A frame that would be kept (ARP request, echo request or command) but found both slots held when
its first byte arrived is dropped and counted in ``RX_FRAMES`` and ``RX_DROP_BUSY``. Frames that
are dropped for another reason are counted as the table says, even while both slots are held. The
Ethernet padding after the IPv4 total length is ignored, and so are the IPv4 DF flag, TOS and TTL.
Settings written to the management registers apply from the next frame's first byte.

A frame that starts without a preamble byte is taken from its SFD. A burst whose first byte is
neither 8'h55 nor 8'hD5, or whose 8'h55 bytes are followed by another byte, is ignored up to the
fall of RX_DV and not counted.

Replies
-------

Every reply is an Ethernet II frame from our MAC address. IPv4 replies carry version 4 with a
20-byte header, TOS 0, flags and fragment offset 0, TTL 64, a generated header checksum, and an
identification that starts at 0 after a reference reset and goes up by one for every IPv4 reply
sent.

.. list-table::
   :header-rows: 1

   * - reply
     - Ethernet destination
     - content
   * - ARP reply
     - the request's sender hardware address
     - operation 2, sender our MAC and IPv4 address, target the request's sender MAC and IPv4
       address, 42 bytes padded to 60
   * - echo reply
     - the request's Ethernet source
     - IPv4 protocol 1 to the request's source address with the request's total length, ICMP type
       0, code 0, the checksum adjusted from the request's (RFC 1624, eqn. 3) and every byte after
       the checksum copied from the request
   * - command reply
     - the command frame's Ethernet source
     - IPv4 protocol 17 to the command's source address, UDP from the command port to the
       command's source port, UDP length 8 + ``reply_length``, UDP checksum 0, then the first
       ``reply_length`` bytes of the reply area

We answer every echo request that passes the checks, up to the 1,518-byte frame limit (1,472 data
bytes after the ICMP header), because the reply is read straight from the request's slot. No echo
is dropped for its size, and an echo never touches the reply area.

Transmit
--------

A frame leaves as seven bytes of 8'h55, 8'hD5, the frame padded with zeros to 60 bytes, and the
FCS. TX_EN is low for at least 12 cycles between frames. Each byte goes out as its low nibble on
``txd_rise`` and its high nibble on ``txd_fall``, with ``tx_ctl_rise`` and ``tx_ctl_fall`` both
TX_EN. A command reply is sent before waiting ARP and echo replies, and those go in the order their
requests arrived. ``TX_FRAMES`` counts every frame sent.

The engine sees ``cmd_valid`` only once the previous command reply has left the reply area, and the
net never writes the reply area, so a retry sends its bytes again unchanged. ARP and echo replies
are sent while the engine works on a command.

Command hand-off
----------------

The hand-off follows *Unit interfaces and data formats* (``mgmt_net`` to ``mgmt_command``), with
one addition:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``net_event[10]``
     - net to engine
     - 1
     - one-cycle pulse when a frame has been sent, for ``TX_FRAMES``

``cmd_length``, ``cmd_source_ip`` and ``cmd_source_port`` hold from ``cmd_valid`` until
``cmd_done``. The engine may read the payload from the cycle of ``cmd_take`` on. ``cmd_rd_data``
is the byte at ``cmd_rd_addr`` two cycles earlier. It leaves the slot's DP16KD through the block's
output register and passes only the slot select, so the engine uses it without a register of its
own.

Resets and a stopped receive clock
----------------------------------

The receive FIFO is reset as a unit by ``mgmt_rx_rst`` or ``ref_rst``.

.. list-table::
   :header-rows: 1

   * - event
     - what happens
   * - ``mgmt_rx_rst`` alone, inside a frame
     - the frame is dropped and counted once in ``RX_CRC_ERRORS``. A frame counts as inside when the
       reset comes in or after the cycle in which its second byte is on the IDDRX1F outputs. If the
       reset comes after the frame end but before its end has crossed the FIFO, the frame is counted
       the same way, so every frame is either received or counted.
   * - ``mgmt_rx_rst`` alone, outside a frame or in a preamble
     - nothing is counted
   * - ``mgmt_rx_rst`` released in mid frame
     - the rest of that burst is ignored up to the fall of RX_DV
   * - a frame whose preamble starts in the first cycle after ``mgmt_rx_rst`` ends
     - received normally when its SFD is in the fifth ``mgmt_rx_clk`` cycle after the reset ends or
       later, which a preamble of four bytes or more gives. An earlier SFD is ignored with its
       burst, because the FIFO and the report of a cut frame take that long to start.
   * - ``ref_rst``
     - the whole reference side restarts: slots free, no command offered, transmit idle, IPv4
       identification 0. A frame on the wire during the reset and the rest of its burst are lost
       without a count. The reply area keeps its bytes.
   * - no FIFO word for 64 ``ref_clk`` cycles (512 ns) inside a frame
     - the frame is dropped and counted in ``RX_CRC_ERRORS``. The rest of it, when the receive
       clock comes back, is ignored, and a later receive reset does not count it again.

A frame cut by the receive reset is counted in two ways. The receive side keeps a flag through
the reset that says it was inside a frame, and after the reset writes a cut word into the FIFO.
The reference side counts a frame whose start it has read when it sees the FIFO held. A frame
counted once is marked, so the cut word does not count it again.

Limits
------

- Frames of 64 to 1,518 bytes, FCS included. Longer bursts are counted but not stored past 2,047
  bytes.
- Two frames held at once, so a host must wait for each command reply, as the *Command protocol*
  says.
- Command replies of up to 511 bytes (``reply_length`` is 9 bits). The longest reply of the command
  protocol is 272 bytes.
- The receive FIFO cannot overflow while both clocks run within +/-100 ppm, as shown above. The
  overflow path is kept for safety and has not been exercised.
- A burst of fewer than about ten bytes, shorter than the FIFO's crossing delay, can be lost
  without a count when a receive reset comes just after its end.

Resources: three DP16KD (two slots and the reply area).

Command engine
--------------

The command engine (``mgmt_command``) performs one command at a time. It takes the held payload,
reads its 16 header bytes, checks them, and turns the command into register-bus accesses, one at a
time and in the order below. It then writes the reply into the reply area, data words first and
the header last, and releases the payload with ``cmd_done``. It is the only master of the register
bus, so no two accesses ever overlap.

A command is checked in this order, and the first rule that applies decides:

- a payload under 16 bytes or without the magic is dropped (no reply, ``CMD_DROPPED``);
- a retry gets the stored reply (``CMD_REPLAYED``);
- an unknown opcode gets status 1 and a malformed command status 2 (``CMD_REJECTED``);
- every other command is performed and answered, whatever its status (``CMD_EXECUTED``).

Each payload taken is counted in exactly one of these four counters.

.. list-table:: well-formed commands
   :header-rows: 1

   * - opcode
     - count
     - payload bytes
     - address
   * - ``READ``
     - 1 to 64
     - 16
     - [1:0] = 0
   * - ``WRITE``
     - 1 to 64
     - 16 + 4 x count
     - [1:0] = 0
   * - ``HIST_READ``
     - 1 to 64
     - 16
     - [31:4] = 0, the argument below 256 and argument + count at most 256
   * - ``FLASH_ID``, ``REBOOT``
     - 0
     - 16
     - any
   * - ``FLASH_READ``
     - 1 to 64
     - 16
     - any
   * - ``FLASH_ERASE``
     - 0
     - 16
     - [15:0] = 0
   * - ``FLASH_PROGRAM``
     - 1 to 64
     - 16 + 4 x count
     - [7:0] + 4 x count at most 256
   * - ``FLASH_CHECK``
     - 1
     - 20
     - any, and the argument below 2^24

So a command carries data words only when it writes them. ``READ`` and ``WRITE`` use address
[15:0], and consecutive addresses are formed in 16 bits. The flash commands use address [23:0].
The unused upper bits are ignored and echoed in the reply. ``HIST_READ`` is the exception, and
refuses a histogram number above 15 as malformed.

Accesses
^^^^^^^^

``READ`` and ``WRITE`` access address, address + 4 and so on, in ascending order. ``HIST_READ``
writes address [3:0] to ``HIST_SELECT`` (16'h5000), then reads the low word (16'h5800 + 8 b) and
the high word (16'h5804 + 8 b) of each bin b from the argument on, in ascending order. A flash command
first reads ``FLASH_STATUS`` until busy is clear, so that a controller still busy from an earlier
command never ignores a write. It then makes these accesses on target 4:

.. list-table::
   :header-rows: 1

   * - opcode
     - writes, in order
     - then
   * - ``FLASH_ID``
     - ``FLASH_COMMAND`` = 1
     - poll, read ``FLASH_ID``
   * - ``FLASH_READ``
     - ``FLASH_ADDRESS``, ``FLASH_LENGTH`` = 4 x count, ``FLASH_COMMAND`` = 2
     - poll, read ``FLASH_PAGE`` words 0 to count - 1
   * - ``FLASH_ERASE``
     - ``FLASH_ADDRESS``, ``FLASH_COMMAND`` = 4
     - poll
   * - ``FLASH_PROGRAM``
     - ``FLASH_PAGE`` words 0 to count - 1, ``FLASH_ADDRESS``, ``FLASH_LENGTH`` = 4 x count,
       ``FLASH_COMMAND`` = 3
     - poll
   * - ``FLASH_CHECK``
     - ``FLASH_ADDRESS``, ``FLASH_LENGTH`` = argument, ``FLASH_EXPECTED`` = data word 0,
       ``FLASH_COMMAND`` = 5
     - poll, read ``FLASH_CRC``
   * - ``REBOOT``
     - ``FLASH_COMMAND`` = 32'hB007_0006
     - poll

To poll is to read ``FLASH_STATUS`` until busy [0] is clear. The controller must show busy from
the access after the ``FLASH_COMMAND`` write until the command has ended, and its refused and
timed-out bits must then describe that command. The status is taken from ``FLASH_STATUS`` when
busy clears: refused [2] gives status 4, timed out [3] gives status 5. A ``FLASH_CHECK`` whose CRC
differs from data word 0 gives status 6. A check can also end with status 0 and leave
``FLASH_STATUS[1]`` clear, when it does not start at the primary image. If busy stays set for
2^30 ``ref_clk`` cycles (8.6 s), longer than any erase, the engine stops polling and answers
status 5. A flash command that finds a reboot pending gets status 4 and writes nothing, because
the controller ignores every command from then on.

Reply
^^^^^

.. list-table::
   :header-rows: 1

   * - opcode
     - result
     - data words
   * - ``READ``, ``FLASH_READ``
     - words read
     - the words read
   * - ``HIST_READ``
     - bins read
     - 5 bytes a bin
   * - ``WRITE``
     - words written
     - none
   * - ``FLASH_ID``
     - ID in [23:0], zero unless status 0
     - none
   * - ``FLASH_CHECK``
     - the CRC read back, zero if none was read
     - none
   * - others, and status 1 or 2
     - zero
     - none

The reply is 16 + 4 x (data words) bytes, at most 272, or 16 + 5 x (bins read) for ``HIST_READ``,
at most 336. A bin leaves as 40 bits, most significant byte first: five zero bits, then count
[34:32] from the high word, then the low word. Bits [31:3] of the high word are not sent.

Register errors
^^^^^^^^^^^^^^^

An access answered with ``rb_err`` ends the command with status 3. Nothing after it is accessed.
The words before it stay written, and a ``READ`` or ``FLASH_READ`` returns the words read before
it, with their number in the result. A ``HIST_READ`` returns the bins whose two words were both
read, so an error on the high word of a bin drops that bin's low word. An error on the
``HIST_SELECT`` write returns no bin, which is the answer of a board without histograms. A flash
command stopped this way may leave the controller busy, and the next flash command waits for it.

Retry store
^^^^^^^^^^^

The store holds the requester's IPv4 address, UDP port and sequence number, and the length of the
last reply sent, which stays in the reply area. It is written when a reply is sent for a performed
or rejected command. A dropped payload and a replayed reply leave it unchanged. A reference reset
empties it. A retry is found before the opcode and fields are checked, so a command with the
stored requester and sequence number gets the stored reply whatever it contains. Only the last
reply is kept, so a retry of an earlier command is performed again.

Timing
^^^^^^

The time base (target 0) and the management and flash targets (3 and 4) all acknowledge in the
sixth cycle of a request. At that speed the engine takes from ``cmd_valid`` to ``cmd_done``:

.. list-table::
   :header-rows: 1

   * - command
     - ``ref_clk`` cycles
   * - ``READ`` of n words
     - 50 + 13 n (882 for 64 words, 7.1 us)
   * - ``WRITE`` of n words
     - 50 + 16 n
   * - ``HIST_READ`` of n bins
     - 59 + 23 n, with every access answered as fast as the time base (a bridged target adds its
       crossing time to each of the 2 n + 1 accesses). The command engine's testbench measured
       57 + 19 n before the registered read path added two cycles to each access, and the new
       figure is derived from it, not measured
   * - rejected
     - 40
   * - retry
     - 23

The ``READ`` figure is measured on target 3 in the engine's testbench on the real decoder. The
``WRITE`` figure follows from it and the ack cycles and is not measured.

The engine takes a bus answer into registers in the cycle after ``rb_ack``, because the answer is a
select across the register bus that reaches most of the engine. In the following cycle it takes the
answer's data (read word, result, bin) and registers a decision: the next state, whether the step
advances, and the status to set. It applies the decision one cycle later, so the answer decode and
the check compare stay off the enables of its state, step and status registers. The engine is
therefore in its next state three cycles after ``rb_ack``, and no command time changed with this
split. A bridged target (cell or link) adds its crossing time to every access. A flash command adds
the flash's own busy time.

``REBOOT``
^^^^^^^^^^

With a good check, the controller sets reboot pending and the engine answers status 0 at once.
The reply leaves well within the 2^17 ``ref_clk`` cycles (1.05 ms) before ``programn_out`` falls.
Commands are still answered in that time, but every flash command gets status 4. Without a good
check the answer is status 4 and nothing else happens.

MDIO
^^^^

A frame lasts 64 bits of 64 ``ref_clk`` cycles. MDC is low for the first 32 cycles of a bit and
high for the last 32. MDIO changes at the falling edge, and read data are sampled at the rising
edge through a two-flop synchronizer, so the sample is taken 16 ns before the rising edge at the
pin. The master releases MDIO from the turnaround of a read to the end of the frame and between
frames, and MDC stays low between frames. ``MDIO_STATUS`` shows busy from the access after the
``MDIO_COMMAND`` write, and a frame takes 4,096 cycles (32.8 us).

``TX_FRAMES`` reaches the management registers as bit 10 of ``net_event``.
