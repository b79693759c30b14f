Host tool
=========

``tools/massicot.py`` is the program that network operations use to talk to a board. It speaks the
command protocol of *Unit interfaces and data formats* (Command protocol) over UDP, and it needs
Python 3 with its standard library only. Each job is a subcommand, and every subcommand
is also a function that other Python programs can call after importing the file as a module.

Running it
----------

The board is named with ``--board`` or the ``MASSICOT_BOARD`` environment variable.

.. list-table::
   :header-rows: 1

   * - option
     - default
     - meaning
   * - ``--board``
     - 192.168.1.200
     - IPv4 address or host name of the board
   * - ``--udp-port``
     - 19779
     - the board's command port (``MGMT_UDP_PORT``)
   * - ``--timeout``
     - 1 s
     - wait for a reply before the command is sent again
   * - ``--retries``
     - 3
     - resends of a command that got no reply
   * - ``--quiet``
     - off
     - no note on standard error for each resend

.. list-table::
   :header-rows: 1

   * - subcommand
     - what it does
   * - ``read ADDRESS [COUNT]``
     - reads COUNT registers from ADDRESS on
   * - ``write ADDRESS VALUE...``
     - writes the values to consecutive registers
   * - ``counters [--rate SECONDS]``
     - every counter through one snapshot, or rates from two snapshots
   * - ``identity``
     - ``ID``, ``RELEASE`` and ``COMMIT``
   * - ``status``
     - cell status, free count, ports down, link status and credit
   * - ``mdio PHY REGISTER [VALUE]``
     - reads or writes a PHY register over MDIO
   * - ``time [--increment N] [--discipline on|off]``
     - time base and PPS status, after the optional writes
   * - ``delay-centre PORTS``
     - sweeps the receive delay of capture ports and sets and saves each centre
   * - ``settings``
     - prints the taps saved in the board settings sector
   * - ``apply-settings [--if-needed]``
     - writes the saved taps into ``RX_DELAY``
   * - ``hist [--clear] [--csv FILE]``
     - freezes and reads the 16 per-port histograms, prints their range sums and flags
   * - ``update IMAGE``
     - writes an image into the primary slot, checks it and boots it

Addresses and values take any Python integer form (``0x1024``, ``4132``). The program exits with 0
on success, 1 when the board refused a command, gave no reply or failed a check, and 2 when its
socket could not be opened. The message on standard error names the opcode and the reply status.

Commands and retries
--------------------

Every command gets a new 32-bit sequence number. The first number of a session is random, because
the board keeps its last reply under the requester's address, UDP port and sequence number, and a
session that started at a fixed number from the same port would be answered from an earlier
session's stored reply without its command being performed.

A command that gets no reply within ``--timeout`` is sent again unchanged, with the same sequence
number, up to ``--retries`` times. The board answers a retry from its stored reply, so a retried
write or flash operation is performed once. A reply is taken only when its magic, its opcode (with
bit 7 set) and its sequence number match the command. Replies to earlier attempts or commands that
arrive late are dropped. The tool waits for each reply before it sends the next command, as the
board holds two received frames at a time.

``read`` and ``write`` of more than 64 words are split into commands of 64 words. A read across an
unmapped address stops there with status 3, as the protocol specifies, so a burst must stay inside
one block of the register map.

Counters
--------

``counters`` writes ``COUNTER_CONTROL`` with [0] set, reads it until the copy bit [8] is clear, and
then reads the 64-bit counters of the eight ports from the snapshot copy, one burst of 24 words a
port. It reads in the same command sequence the 15 management counters, ``FREE_COUNT``,
``FREE_LOW``, ``LT_CORRECTED``, ``LT_UNCORRECTABLE``, ``BUF_PARITY``, ``CREDIT``, ``RECORDS_SENT``,
``RECORDS_FILLED`` and ``RESTARTS``. Only the port counters come from the snapshot. The others are
read live a few milliseconds later, and the management counters and link counters are 32 bits and
wrap. Note that a read of ``FREE_LOW`` starts its next lowest-value window.

With ``--rate SECONDS`` the tool takes two such sets that far apart and prints each counter's
difference divided by the time between the two snapshot writes as the host measured it. A wrapped
32-bit counter is taken modulo 2^32. The host's timing adds an error of about the command round trip
to the interval.

MDIO
----

``mdio PHY REGISTER`` waits until ``MDIO_STATUS`` shows the master idle, writes ``MDIO_COMMAND``
for a clause 22 read and reads ``MDIO_STATUS`` until busy clears, then prints [15:0]. With a value
it writes instead. PHY and register are 0 to 31. The bus addresses of the nine PHYs are set by the
board's strapping, and the register map does not name them. A frame takes 32.8 us, so a few status
reads are enough.

Time and PPS
------------

``time`` reads ``TIME_SEC``, ``TIME_NS``, ``TIME_INCREMENT``, ``PPS_CONTROL``, ``PPS_STATUS`` and
``PPS_ERROR`` in one burst, so the nanoseconds are those latched by the seconds read. It prints the
increment as a rate offset from 8 ns a cycle, the discipline and lock state and the signed error of
the last PPS edge. Reading ``PPS_STATUS`` clears its early-pulse and time-stepped flags, so a second
reader will not see them.

The map allows no write of the time itself, because ``TIME_SEC`` and ``TIME_NS`` are read only. The
time is set by the PPS discipline, which steps a time base that is behind and slews one that is
ahead. ``--increment`` writes ``TIME_INCREMENT`` and ``--discipline`` writes ``PPS_CONTROL`` [0].

Receive delay centring
----------------------

``delay-centre`` follows *Specification* (Centring at manufacture). For each tap, the tool writes
the tap into ``RX_DELAY`` of every named port, reads each until [16] is clear and [14:8] equals the
tap, takes a snapshot, lets frames arrive, takes a second snapshot and compares ``FRAMES_QUEUED``
and ``DROP_CRC`` of each port. A tap is error-free for a port when ``DROP_CRC`` did not change and
frames were queued. With ``--frames N`` it must have queued exactly N frames. The frames arrive
either during ``--dwell`` seconds or while the ``--generate`` command runs, which lets a fixture
send a fixed burst at each tap (``{tap}`` in the command is replaced by the tap).

A port's window is its longest run of consecutive error-free taps, and its centre is the run's
middle tap, the first tap plus half the length rounded down with the default step of one. A window
shorter than ``--min-window`` taps (16) fails the port, and its tap is set back to the value it had.
Otherwise the centre is written and, unless ``--no-save`` is given, saved in the board settings
sector. A limit flag ([17]) seen during the sweep is reported and does not stop it.

The sweep moves the delay while frames may arrive, which the specification accepts. The management
port's own delay is not swept, because a tap outside its window cuts the command path.

Board settings
--------------

The taps are kept in sector 254 (24'hFE0000), the writable sector of the protected area, in the 20-byte
record of *Specification* (Centring at manufacture). We store its CRC-32 most significant byte
first, as ``FLASH_PROGRAM`` orders the bytes of a data word.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 3
     - ``MCRD``
   * - 4 to 12
     - taps of ports 0 to 7 and of the management port
   * - 13 to 15
     - zero
   * - 16 to 19
     - CRC-32 of bytes 0 to 15

A save reads the existing record, replaces the taps of the ports just centred and keeps the others.
Without a good record it takes the other ports' taps from their ``RX_DELAY`` targets. It erases the
sector, programs the record and reads it back.

``apply-settings`` reads the record with ``FLASH_READ`` and checks the marker and the CRC. It
writes the taps of ports 0 to 7, waiting for each to arrive, then the management port's tap, waits
1 ms and writes 1 into ``SCRATCH``. With ``--if-needed`` it does nothing while ``SCRATCH`` is not
zero, since a reference reset returns every tap to its budget setting and ``SCRATCH`` to zero. A
record that fails its CRC is refused and no tap is written. Without a record every port keeps its
budget setting.

Histograms
----------

Each capture port has a frame length histogram and an inter-arrival histogram, 16 in all, kept by
release 1.1 and later (*Specification*, Histograms). Histogram h belongs to port h / 2 and is the
length histogram when h is even and the inter-arrival histogram when h is odd. The CSV and the
messages name them ``port0_length``, ``port0_interval`` and so on. Hosts read a frozen copy that a
``COUNTER_CONTROL`` write takes at the same cell cycle as the counter snapshot, while the live bins
go on counting.

Identity check
^^^^^^^^^^^^^^

``hist`` first reads ``ID``, ``RELEASE`` and ``COMMIT`` and then ``HIST_LAYOUT``, and writes
nothing before both have answered. Boards in the field keep release 1.0 as their shipping image,
and a board whose update failed boots it again, so a board may well run an image without
histograms. Release 1.0 answers every access to target 5 with status 3, and ``HIST_READ`` with
status 1, since its command engine has no such opcode.

.. list-table::
   :header-rows: 1

   * - ``RELEASE``
     - ``HIST_LAYOUT`` read
     - the tool
   * - below 1.1
     - status 3
     - stops with ``the board runs release 1.0 commit 0c479b50, an image without histograms``
       (release and commit as read) and exit status 1
   * - 1.1 or later
     - status 3
     - stops, because target 5 refuses accesses while the cell domain is in reset and until the
       bins have been cleared after it
   * - any
     - 32'h4849_0001
     - reads the histograms. Below 1.1 it notes that the image was built before its ``RELEASE``
       file moved to 1.1, as a development image or the simulation's default identity is
   * - any
     - another value
     - stops, because the bin bounds below would not apply

Reading
^^^^^^^

1. Read ``COUNTER_CONTROL`` until [8] is clear, since a write while it is set is ignored.
2. Write ``COUNTER_CONTROL`` with [0] set, or with [0] and [2] set for ``--clear``.
3. Read ``COUNTER_CONTROL`` until [8] is clear again. The sweep that fills the frozen copy takes up
   to 4,096 cell cycles (45.5 us), and a bin read before it ends returns an undefined value.
4. Four ``HIST_READ`` commands a histogram, first bins 0, 64, 128 and 192 with 64 bins each, 64
   commands with replies of 336 bytes. A bin arrives as 5 bytes, most significant first.
5. ``HIST_FLAGS``, ``HIST_MISSED`` and the port counters of the same snapshot.
6. ``COUNTER_CONTROL`` once more. [8] set there means that another host froze the copy during the
   read, and the tool fails rather than print bins of two intervals.

Note that ``counters`` writes the same snapshot bit, so it also refreshes the frozen histograms, and
two hosts that freeze in turn read each other's intervals. A snapshot that another host takes and
completes between two of the tool's reads is not detected, so one host at a time should freeze.

Length bins
^^^^^^^^^^^

A histogram counts the good frames of its port (good FCS, 64 to 9,018 bytes), whether or not the
frame then found a cell and a descriptor, so it describes the link rather than the buffer. The
length counts every byte after the SFD, the FCS included. The bins are 1 byte wide at 64, 8 bytes
wide up to 127, 16 bytes wide up to 1,518 and 64 bytes wide up to 9,018. Bins 214 to 255 stay zero.
The table gives the RMON size ranges, each a sum of whole bins.

.. list-table::
   :header-rows: 1

   * - range (bytes)
     - bins
   * - 64
     - 0
   * - 65 to 127
     - 1 to 8
   * - 128 to 255
     - 9 to 16
   * - 256 to 511
     - 17 to 32
   * - 512 to 1,023
     - 33 to 64
   * - 1,024 to 1,518
     - 65 to 95
   * - 1,519 to 9,018
     - 96 to 213

The column ``counters`` is ``FRAMES_QUEUED + DROP_NO_CELL + DROP_NO_DESCRIPTOR`` from the snapshot
of the same write. The length bins sum to the growth of these three counters since the latest clear
of the histograms, load of zero or cell reset. ``total`` therefore equals ``counters`` only while
both started together, after a cell reset or a load of zero, which sets the counters and the live
bins alike. After a ``--clear`` compare the growth of the counters instead.

Inter-arrival bins
^^^^^^^^^^^^^^^^^^

The interval of a counted frame is its start stamp less that of the port's previous counted frame.
The bins are log-linear, eight an octave from 512 ns, so bin i of 1 to 168 starts at (8 + m) x 2^(e -
3) ns with e = 9 + (i - 1) / 8 and m = (i - 1) mod 8. Bins below 1,024 ns are 64 ns wide, and the
widest, just below 2^30 ns, is 67 ms wide. Back-to-back 64-byte frames fall in bin 3 (640 to 703
ns). The table prints the number of intervals, the two end bins and the lower bound of the bin that
holds the median interval.

- Bin 0 (underflow) counts intervals below 512 ns. Two real frames never start that close, so it
  stays at zero on a healthy port. A count there means stamps closer than the wire allows, for
  example from a time base that was slewed back.
- Bin 169 (overflow) counts intervals of 2^30 ns (1.074 s) and more, which are pauses of the
  traffic. A forward step of the time base also lands in one interval of every busy port.
- The first counted frame after a cell reset or after its port was down has no interval, so a
  port's interval total is its length total less one for each such start.

Saturation
^^^^^^^^^^

A bin is a 35-bit count and stops at 2^35 - 1 (34,359,738,367), which one bin of a port at line
rate with 64-byte frames reaches after 6.4 hours. The event that finds its bin full is lost and
sets the live flag of its histogram (``HIST_FLAGS`` [31:16]). A freeze copies the live flag into the
frozen flag ([15:0]), a clear or load clears the live flag and a freeze alone keeps it. The table's
``saturated`` column is the frozen flag. ``yes`` means that the frozen bins have lost events since
the live bins were last cleared, so their sums are lower bounds. Histograms whose live flag is set
are listed under the table. A port kept busy for hours should therefore be read with ``--clear`` at
intervals well below 6.4 hours.

``HIST_MISSED`` counts events that arrived while the unit cleared its bins after a cell reset. It is
zero in normal operation, because the writers take no word until the free list is ready, and the
tool prints it only when it is not.

Freeze-and-clear intervals
^^^^^^^^^^^^^^^^^^^^^^^^^^

``hist --clear`` sets [0] and [2] in one write, so the freeze and the clear fall at the same cell
cycle. The frozen copy holds every frame counted up to that cycle since the previous clear, and the
live bins count every frame from the next cycle on. No frame is lost between two intervals and none
is counted in both, so the bins of consecutive intervals add up to the counters' growth over the
same span. With a freeze and a clear as two writes, the frames counted between them would belong
to neither interval.

CSV
^^^

``--csv FILE`` saves one row a bin, 256 rows after a header row, with these columns:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``bin``
     - 0 to 255
   * - ``length_low_bytes``, ``length_high_bytes``
     - the lengths of the length bin, both included, empty from bin 214
   * - ``interval_low_ns``, ``interval_high_ns``
     - the intervals of the inter-arrival bin in ns, both included, empty from bin 170. Bin 0
       starts at 0 and bin 169 has no upper bound
   * - ``port0_length`` to ``port7_interval``
     - the frozen count of each of the 16 histograms, in histogram order

Field update
------------

``update IMAGE`` follows *Flash layout and update* (Update procedure):

1. It reads the identity of the running image, as a note only.
2. ``FLASH_ID`` must give the capacity code 8'h18.
3. ``FLASH_ERASE`` of each sector the image covers, from sector 0 up. Each erase reply is awaited
   for ``--erase-timeout`` seconds (5 s), longer than the controller's 4 s erase time-out, so an
   erase is not sent again while it runs.
4. ``FLASH_PROGRAM`` of each 256-byte page, from the last page down to page 0, the last page
   padded with 8'hFF.
5. ``FLASH_READ`` of every page and a comparison with the image.
6. ``FLASH_CHECK`` from address 0 over the image length with the image's CRC-32.
7. ``REBOOT``, and after ``--reboot-wait`` seconds (10 s) a read of ``ID``, ``RELEASE`` and
   ``COMMIT``. ``--expect-release`` and ``--expect-commit`` make a difference an error.

An erase or program answered with status 5 (flash timed out) is sent again as a new command, up to
three times in all, since programming the same bytes again leaves a NOR page unchanged. When the
read-back or the check fails, the tool starts again from the erases, up to ``--attempts`` times (2).
An image that still fails is not booted.

The tool refuses, before any command is sent, an image that would reach 24'h800000, and any erase or
program that would touch 24'h800000 or above, the shipping image's area, except in the settings
sector. The controller
refuses these as well, and the tool does not rely on it.

``REBOOT`` is sent once. A resend would reach a board that is already reloading, or one that has
come up with an empty retry store and no good check and answers status 4. A lost reply is
therefore settled by the identity read after the wait.

Testing
-------

``make host-test`` builds ``refmodel/server/mgmt_server.cpp``, a UDP server that answers each
datagram as the management model of the reference model does, and runs the unit tests in
``tests/host/`` against it. The server puts a stand-in register file behind the model's bus, with
the counter snapshot rule, receive delays with a simulated eye, nine PHYs and a time base, and a
flash from the model. On request it drops, delays, garbles or repeats replies, answers a chosen
command with an error status, and reboots with a given identity. It starts as a board of release
1.0 without histograms unless ``--release 1.1`` is given, and an update reboots it into release 1.1
with histograms. ``make host-plants`` plants faults in copies of the tool and fails unless the tests
catch each, and ``make host-model-plants`` does the same with faults in the management model and in
the server.

The server's histograms are a stand-in for target 5 with live and frozen bins. ``COUNTER_CONTROL``
freezes, clears and loads them as *Specification* (Freeze, clear and load) states, and [8] then
reads 1 for six register accesses, during which the frozen bins read an undefined value. The live
bins are filled from a test-set file, given with ``--histograms FILE`` or the control word
``histograms FILE``, whose lines are ``HISTOGRAM BIN COUNT`` (decimal) or ``flags MASK`` (hex, the
live flags), with ``#`` for a comment. Control words also set one bin (``bin H B COUNT``), add N
events to a bin at every register access (``events H B N``), dump the frozen or live bins (``frozen
H``, ``live H``), give the events added so far (``added H B``) and make target 5 refuse the next N
accesses (``refuse N``). ``make host-rtl`` runs the tool against
the RTL top level through the testbench's relay mode (``tb_top --relay PORT``), which passes
datagrams between a localhost port and the management pins and checks every reply against the model.
Its session includes a freeze-and-clear interval and two ``hist`` runs, whose length totals must
equal the growth of ``FRAMES_QUEUED + DROP_NO_CELL + DROP_NO_DESCRIPTOR`` over the same span.
