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

The taps are kept in sector 127 (24'h7F0000), the last sector of the primary slot, in the 20-byte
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

Field update
------------

``update IMAGE`` follows *Flash layout and update* (Update procedure):

1. It reads the identity of the running image, as a note only.
2. ``FLASH_ID`` must give the capacity code 8'h18.
3. ``FLASH_ERASE`` of each sector the image covers, from sector 0 up. Each erase reply is awaited
   for ``--erase-timeout`` seconds (5 s), longer than the controller's 4 s erase time-out, so an
   erase is not sent again while it runs.
4. ``FLASH_PROGRAM`` of each 256-byte page, page 1 to the last first and page 0 last, the last page
   padded with 8'hFF.
5. ``FLASH_READ`` of every page and a comparison with the image.
6. ``FLASH_CHECK`` from address 0 over the image length with the image's CRC-32.
7. ``REBOOT``, and after ``--reboot-wait`` seconds (10 s) a read of ``ID``, ``RELEASE`` and
   ``COMMIT``. ``--expect-release`` and ``--expect-commit`` make a difference an error.

An erase or program answered with status 5 (flash timed out) is sent again as a new command, up to
three times in all, since programming the same bytes again leaves a NOR page unchanged. When the
read-back or the check fails, the tool starts again from the erases, up to ``--attempts`` times (2).
An image that still fails is not booted.

The tool refuses, before any command is sent, an image that would reach the settings sector, and any
erase or program that would touch 24'h800000 or above, the shipping image's area. The controller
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
command with an error status, and reboots with a given identity. ``make host-plants`` plants faults
in copies of the tool and fails unless the tests catch each. ``make host-rtl`` runs the tool against
the RTL top level through the testbench's relay mode (``tb_top --relay PORT``), which passes
datagrams between a localhost port and the management pins and checks every reply against the model.
