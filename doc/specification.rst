Specification
=============

The appliance taps eight gigabit links and sends one merged record stream to the analysis card. Each
capture port receives RGMII on its own clock, checks the frame, stamps it at the SFD from a local copy
of the time base, and writes start, data, end and horizon words into a crossing FIFO. In the 90 MHz
cell clock an ingress writer for each port cuts the frame into 64-byte cells of a shared 2,048-cell
buffer and queues a descriptor for every good frame. A merge releases descriptors in order of (start
stamp, port) once no port can still present an earlier start. Reassembly reads each released frame
along its cell chain, frees every cell after its last word has come back, and writes the record into
the output FIFO. The link sends records on 16 LVDS lanes at 600 Mb/s with a forwarded clock and
two frame pairs, and starts a record only when the far end's credit covers it.

The device is an LFE5U-85F, speed grade 8, in the CABGA554 package. Formats, registers and unit
ports are fixed in *Unit interfaces and data formats*, and what is seen at the pins and registers is
given in *Interface*.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - memories
     - state
   * - capture port (x8)
     - ``rx_clk[n]``, watchdog on ``cell_clk``
     - crossing FIFO 512 x 72 (2 EBR on ``cell_clk``, 16-word crossing stage)
     - built
   * - cell buffer
     - ``cell_clk``
     - 16 banks of 4 DP16KD (64 EBR)
     - built
   * - cell allocator
     - ``cell_clk``
     - free FIFO 2,048 x 11 (2 EBR), link table 2,048 x 18 (2 EBR)
     - built
   * - ingress writers, descriptor FIFOs, merge
     - ``cell_clk``
     - 8 x 512 x 108 (24 EBR)
     - built
   * - reassembly
     - ``cell_clk``
     - none
     - built
   * - LVDS link
     - ``link_sclk``, ``link_eclk``
     - output FIFO 512 x 144 (4 EBR)
     - built
   * - time base
     - ``ref_clk``
     - none
     - built, with PPS discipline
   * - register bus and bridges
     - ``ref_clk``, far domains
     - none
     - built, driven by the management port's command engine
   * - receive delay control
     - ``ref_clk``
     - none
     - built
   * - management port
     - ``mgmt_rx_clk``, ``ref_clk``
     - two frame slots and the reply area (3 EBR), receive FIFO in distributed RAM
     - built
   * - flash update
     - ``ref_clk``
     - page window in distributed RAM
     - built
   * - per-port counters
     - ``cell_clk``
     - totals and snapshot copy, 2 x 512 x 72 (4 EBR)
     - built
   * - histograms (upgrade)
     - ``cell_clk``
     - 16 x 512 x 36 (16 EBR), live and frozen bins of one histogram in each
     - built

There are twelve global clocks. They are the eight capture receive clocks, the management receive
clock, the board reference, the cell clock and the link system clock. The ten clocks from pins enter
on PCLKT pins. The link edge clock runs on the edge-clock wires of banks 6 and 7 on the left, from one
ECLKSYNCB. The PLLs, edge clocks and reset synchronizers are described in *Clock and reset
plan*.

Pin and bank plan
-----------------

The pin table is generated with the pin file and kept in *Pin and bank plan*. The package has twelve
PCLKT pins, four each on the top, left and right sides and none on the bottom. Nine RXC and
``ref_clk`` make ten clocks from pins, so once the four top PCLKT pins carry receive clocks, five RXC
and ``ref_clk`` enter on side banks, while every RGMII data and control pin stays on the top and
bottom.

Rates and budgets
-----------------

Line rate
^^^^^^^^^

A gigabit port sends 125 MB/s. A frame of L bytes (FCS included) takes L + 20 bytes of line time with
the preamble, SFD and minimum gap, so 64-byte frames arrive at 1.488 M/s a port and 11.90 M/s in all,
and 65-byte frames at 1.471 M/s a port. A maximum-length frame of 9,018 bytes occupies the line for
72.3 us.

A full-length run lasts long enough for ports at +100 and -100 ppm to slip several frames against
each other. A 64-byte frame holds a line slot of 84 bytes (672 ns), which a 200 ppm difference
slips in 3.36 ms, so we take 20 ms of traffic as full length (about six slots). The full-length
cases are in tests/cases/full/ and run outside CI (`make tb-full`).

Link load
^^^^^^^^^

A record is 16 + 8 ceil(L/8) bytes. The link carries 64 bits at 150 MHz, 1.2 GB/s (9.6 Gb/s).

.. list-table::
   :header-rows: 1

   * - frame
     - record
     - records a second, 8 ports
     - link load
   * - 64 bytes
     - 80 bytes (10 words)
     - 11.90 M
     - 952 MB/s, 7.62 Gb/s, 79%
   * - 65 bytes
     - 88 bytes (11 words)
     - 11.76 M
     - 1,035 MB/s, 8.28 Gb/s, 86%
   * - 9,000 bytes
     - 9,016 bytes
     - 110.9 k
     - 1,000 MB/s, 8.00 Gb/s, 83%

The 65-byte case is the worst because it carries seven bytes of padding. The link's best record rate
is one 80-byte record every 10 link cycles, 15 M/s, which is one record every 6 cell cycles. The merge
must therefore release one descriptor every 6 cell cycles.

Write and read slots
^^^^^^^^^^^^^^^^^^^^

A frame of L bytes needs ceil(L/16) write slots. Frames of 16k + 1 bytes are the worst, and as k grows
a port approaches one 16-byte word every 128 ns, 7.81 M/s. Eight ports need 62.5 M/s, 69% of the 90 M
write slots a second. Allocation is one cell every four slots or fewer, 23.5 M/s at most (65-byte
frames), well below one grant a cycle.

The read slot carries payload only, because reassembly builds the header itself. The link drains
75 M buffer words a second at most, 83% of the read slots. Reassembly writes up to 90 M words a second
into the output FIFO, so it outruns the link whenever the chain walk keeps up.

Buffer occupancy
^^^^^^^^^^^^^^^^

A record can leave only after every frame that started before it has ended, so one port can hold the
merge for at most one maximum-length frame, 72.3 us, plus the pipeline.

* Eight simultaneous 9,000-byte jumbos take 8 x ceil(9,000/64) = 8 x 141 = 1,128 cells.
* One jumbo that started first holds back seven ports of 65-byte frames. In 72.3 us each of the seven
  ports queues 72.3/0.68 = 106 frames of 2 cells, so the buffer holds 7 x 106 x 2 + 141 = 1,625 of
  2,048 cells and each descriptor FIFO about 106 of 512 entries.
* With 64-byte frames the same hold gives 108 descriptors a port and 7 x 108 + 141 = 897 cells.

A far end that withholds credit for 150 us, which the link allows, fills the buffer. Eight ports of
65-byte frames take 23.5 cells/us and use up 2,048 cells in 87 us. The writers then drop whole frames
(``DROP_NO_CELL``), and the buffer does not deadlock, because a writer never waits for a cell.

Latency bound
^^^^^^^^^^^^^

A record must reach the link within 100 us of the later of its frame's last byte and the last
byte of every frame that started before it, while the link has credit. Call that later time R. All
records ahead of this one in the merged order started earlier, so at R all of them are complete and in
the buffer or already sent. The link can be idle before R only while the merge is held by a frame in
progress, which lasts at most 72.3 us. In that time the other seven ports bring at most
72.3 us x 7 x 1,035/8 MB/s = 65.5 KB of records. With the 9,040-byte record of the maximum-length
frame that held them, at most 74.5 KB lie ahead at R, and the link sends them in 62 us. The pipeline
from the last byte to the output FIFO (crossing FIFO, writer, merge, reassembly) adds under 2 us, so
the bound holds with about 36 us to spare. *Interface* gives the rules by which the bound is judged.

Lost clock
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - time after the last receive clock edge
     - limit
   * - port marked down
     - 45 cell cycles, 0.50 us
     -
   * - key becomes infinity, merge released
     - under 0.6 us
     - 1 us
   * - partial frame's chain taken whole by the discard path, free count restored
     - under 0.6 us, and under 0.7 us for all eight ports at once
     - 5 us
   * - crossing FIFO drained
     - at most 531 cycles after down, 6.4 us
     -
   * - receive reset asserted
     - 640 cycles after down, 7.6 us
     -

The discard path takes a whole chain in one cycle and adds its count to the free count at once, so
returning cells depends neither on the chain's length nor on how many ports stop together. The
walker then gives the cells back to the free FIFO one by one, reading the link table in the cycles
that reassembly leaves free. A four-entry give queue sits between the walker and the free-FIFO write
port, where reassembly's frees go first. The walker stops issuing link reads while the queue holds
more than two cells. It fills the prefetch queue directly only when the free FIFO is empty, no
free-FIFO read is in flight and the prefetch queue holds fewer than four cells.

.. list-table:: allocator unit testbench
   :header-rows: 1

   * - discard
     - free count restored
     - every cell back in the free FIFO
   * - one 141-cell chain
     - 2 cycles
     - 426 cycles (4.7 us)
   * - eight 141-cell chains in one cycle
     - 9 cycles
     - 3,387 cycles (37.6 us)

Lost clock at the far end
^^^^^^^^^^^^^^^^^^^^^^^^^

The far end sees a lost clock only through the records that the stopped port held back. We judge the
first record on the link whose frame started after the stopped port's cut frame, or after its last
horizon, ended before the stop, and was held back by no port that kept running. Its last word must
reach the far end within 5 us of the stop, the requirement's limit for letting go of the merge, plus
the transfer from the merge release to that word. A record of n link words (n = 2 + ceil(L/8) for L
frame bytes) fills ceil(n/2) output FIFO words.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - port's key set to infinity, key copy, three compare levels, release queue
     - 6 cell cycles
   * - reassembly takes the descriptor and starts the record
     - 2 cell cycles
   * - header through the read pipeline (``RD_LATENCY`` 6) into the output FIFO
     - 7 cell cycles
   * - payload words into the output FIFO, one a cell cycle
     - ceil(n/2) - 1 cell cycles
   * - write pointer across to ``link_sclk``, FIFO count, fill and credit rule, start
     - 7 link cycles
   * - link register, ODDRX2F and the far end's word assembly
     - 3 link cycles
   * - the n - 1 words after the header at 9.6 Gb/s
     - n - 1 link cycles

The link starts a record of fewer than 768 words only once the whole record is in the output FIFO,
so the fill and the link's words follow one another. Apart from one cell cycle a FIFO word and one
link cycle a word after the header, the steps come to 14 cell cycles and 10 link cycles, 222 ns. We
take 0.3 us for them, so the transfer is 0.3 us + 11.1 ns x ceil(n/2) + 6.67 ns x (n - 1). That is 0.416 us for a 64-byte frame and 1.64 us for 1,518 bytes. Records that
left the merge before the stop and reach the far end after it add 6.67 ns a word, because they are
ahead on the link. The testbench does not judge a stop whose bound overlaps a credit stall or its
backlog.

After the stop a ``FREE_COUNT`` read through the management port must show the cut frames' cells
back. The read lands a command's round trip after the 12 us window of the lost-clock checks. Under
traffic other frames hold cells at that moment, so the value must lie between 2,048 less the cells
lost to link-table errors and that figure less every cell another frame may hold during the access.
A frame may hold its cells from its SFD until its record's last word reaches the far end, or until
2 us after its end if it leaves no record, and never more cells than have arrived. A cut frame is
allowed the 5 us limit. With no other traffic the read must show exactly 2,048.

Link skew budget
^^^^^^^^^^^^^^^^

All 16 lanes, the clock pair and both frame pairs go through ODDRX2F on one edge clock, with
identical register stages behind them. Lanes 0 to 5 and frame pair 1 take the edge clock in bank 7
through the neighbour input, and the others take it in bank 6 (*Clock and reset plan*). The forwarded
clock sits in bank 6, so the budget of the bank 7 lanes runs to a clock in the other bank. The
forwarded clock is edge-aligned with the data, and the far end shifts it to mid-bit.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - bit time
     - 1.667 ns
     - 600 Mb/s
   * - FPGA output data-invalid window around the forwarded clock edge
     - +/-0.16 ns (0.32 ns)
     - assumed, from the aligned transmit example (400 MHz) under DDR Clock to Out Constraints for
       Transmit Interfaces in *ECP5 and ECP5-5G High-Speed I/O Interface* (Lattice technical note),
       to be confirmed for speed grade 8 and LVDS25
   * - board pair-to-pair match, +/-5 mm
     - +/-35 ps (0.07 ns)
     - assumed
   * - far-end setup plus hold
     - 0.30 ns
     - assumed
   * - far-end clock shift to mid-bit
     - 0.83 ns
     - assumed
   * - left before jitter
     - about 0.98 ns, 0.49 ns each side of the shifted edge
     - 1.667 - 0.32 - 0.07 - 0.30
   * - bank 7 pins late against the forwarded clock, within a bit time
     - 0.40 ns
     - assumed, no published figure for the neighbour input (*Interface timing budgets*,
       Link clocks)
   * - left for jitter, bank 7 lanes, late side
     - about 0.09 ns
     - 0.49 - 0.40

The bank 6 lanes keep 0.49 ns on each side. The bank 7 lanes keep 0.49 ns on the early side and
0.09 ns on the late side, so the bank 7 allowance cannot grow without a far end that centres its
sampling point on each bank. The link unit testbench delays the bank 7 pins by the 0.40 ns of the
table (``BANK7_SKEW``).

A second condition is kept apart from this table. Every ODDRX2F loads its word on the edge-clock edge
that it picks from the ``link_sclk`` phase it sees, and an ODDRX2F that picks the other edge sends the
whole word one edge-clock cycle (two bit times) early or late. No sub-bit figure covers that. We
assume that the ODDRX2F within one bank all load on the same edge, because they share the bank's
edge-clock wire and the divider's output on the global network. Between banks 6 and 7 the load edge
is not assumed. Each bank has its own frame pair and the far end realigns the bank 7 lanes on frame
pair 1, so a whole-word shift of bank 7 is absorbed. The link unit testbench checks this with the
bank 7 edge clock 0, 0.1, 0.4 and 0.9 ns behind bank 6 (``ECLK7_DELAY``). These delays also move the
bank 7 pins, so they test the realignment and not the sub-bit margin.

Receive delay at run time
^^^^^^^^^^^^^^^^^^^^^^^^^

Every RGMII data and control input passes a DELAYF. It starts at the port's budget setting
(``DEL_VALUE``, *Receive and link clock budgets*) and can be moved through ``RX_DELAY`` while the
image runs, so a board can be centred on its own PHYs and traces. nextpnr packs each DELAYF into the
I/O logic of its pin beside the IDDRX1F, as it does a DELAYG.

The tap runs from 0 to 127. At the assumed step of 25 ps the delay spans 0 to 3.18 ns, and each port
can move from its budget setting by the amounts below.

.. list-table::
   :header-rows: 1

   * - ports
     - ``DEL_VALUE``
     - earliest, ns
     - latest, ns
   * - 0, 1, 6, 7
     - 59
     - -1.48
     - +1.70
   * - 4, management
     - 55
     - -1.38
     - +1.80
   * - 5
     - 44
     - -1.10
     - +2.08
   * - 3
     - 36
     - -0.90
     - +2.28
   * - 2
     - 34
     - -0.85
     - +2.33

The nominal error-free window of the budget is about 0.85 ns (34 taps), so every port can reach
either edge of its window from the budget setting. Three figures of the DELAYF are assumed, because
we found them in no stored document: the 25 ps step, ``DIRECTION`` 0 adding delay and 1 removing it,
and a ``MOVE`` pulse of 32 ns with 88 ns low after it being long enough. The centring below finds the
window in taps as ``RX_DELAY`` counts them, so a wrong step size or a reversed ``DIRECTION`` moves
the window in that count but still gives its centre.

A step while a frame arrives can shift the sampling point inside that frame, so the frame can fail
its FCS (``DROP_CRC``) or lose its SFD and not be counted. Settings are therefore moved while the
ports are idle, or the loss is accepted.

Centring at manufacture
^^^^^^^^^^^^^^^^^^^^^^^

A manufacturing fixture drives frames into every capture port and talks to the management port. The
link is connected to a sink that grants credit, so no frame is dropped for lack of a cell. The eight
capture ports are swept together, since each has its own delay and counters and one snapshot copies
them all. For each tap t from 0 to 127:

1. With the generators idle, write t into ``RX_DELAY`` of ports 0 to 7 and read each until [16] is 0.
2. Take a counter snapshot and read ``FRAMES_QUEUED`` and ``DROP_CRC`` of every port.
3. Send 10,000 frames of 64 to 1,518 bytes with random payload at line rate into every port.
4. Take a snapshot again. Tap t is error-free for a port when its ``DROP_CRC`` did not change and its
   ``FRAMES_QUEUED`` grew by exactly 10,000.

A port's window is the longest run of consecutive error-free taps, and its centre is the first tap of
the run plus half its length, rounded down. A port whose window is shorter than 16 taps fails the
board. A sweep takes about 10 s.

The management port carries the commands, so its own sweep is different. The host writes t into
``RX_DELAY`` at 16'h060, waits 20 us, and sends 1,000 ICMP echo requests. Tap t is error-free when
every request is answered. A tap outside the window cuts the command path, so the host then pulses
the board reset, which returns the delay to ``DEL_VALUE``, and goes on with the next tap. Inside the
window the host writes ``DEL_VALUE`` back before the next tap.

The image never reads the settings by itself. The host tool saves the nine centred taps in the board
settings sector of the flash, sector 254 (24'hFE0000 to 24'hFEFFFF, *Flash layout and update*,
Layout), as a 20-byte record at its start:

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 3
     - ``MCRD`` in ASCII
   * - 4 to 12
     - centred taps of ports 0 to 7 and of the management port, one a byte
   * - 13 to 15
     - zero
   * - 16 to 19
     - CRC-32 of bytes 0 to 15, computed as ``FLASH_CHECK`` computes it

After every boot the host reads the record with ``FLASH_READ``, checks the marker and the CRC, and
writes each port's ``RX_DELAY``. It writes the management port last and waits 20 us before its next
command. The management port's budget setting and its centre both lie in its window, so the move
passes only taps of the window, though a frame that arrives during a step can still be lost and is
then retried. The host then writes a nonzero ``SCRATCH``. Since a reference reset returns every delay
to ``DEL_VALUE`` and ``SCRATCH`` to zero, a ``SCRATCH`` that reads zero tells the host to apply the
record again. Without a good record every port stays at its budget setting.

Time and stamps
---------------

The time base on ``ref_clk`` adds ``TIME_INCREMENT`` to the time every cycle. The PPS discipline
below sets the increment and can step the time forward, and a register write also sets it. Every 16
cycles (128 ns) the time base publishes the time plus the 128 ns compensation through the holding
register, and each receive domain reloads its estimate from it. The copy follows the estimate without
going backwards. The stamp of a frame is the copy in the receive cycle that takes the SFD.

PPS discipline
^^^^^^^^^^^^^^

The time base steers itself to the ``pps_in`` pin. The pin is synchronized on ``ref_clk`` by two
flops, and the rising edge is detected a cycle later, when the nanoseconds are sampled. The sample
is taken 8 to 16 ns after the pin edge, so a fixed latency of 12 ns is taken off and the measured
error is within 4 ns of the error at the pin (8 ns lower when the first flop resolves late). The
error is the nearest whole second less the time base, so it is positive while the time is behind
and lies between -0.5 s and 0.5 s. It is kept in ``PPS_ERROR``.

At each edge it uses, the loop sets the trim (``TIME_INCREMENT`` less the nominal 32'h0800_0000) to a
frequency term plus a proportional term.

* The proportional term is 2^-4 increment units per ns of error. One unit moves the time by 7.45 ns
  in a second, so each second removes 47% of the error.
* While the loop is not tracking, the frequency term is loaded at each edge with an estimate: the trim
  of the last second plus the drift seen over it (the error less the error left after the previous
  edge), at 2^24 / 125,000,000 units per ns. That factor is a sum of six shifts and is 0.001% low.
* The loop is tracking from the fourth edge in a row with an error below 1,000 ns. While tracking,
  the frequency term integrates 2^-7 units per ns of error instead, with 8 fraction bits. The loop
  then has its poles at 0.84 and 0.64 a second, so the error shrinks by about 16% a second, a time
  constant of about 6 s. The trim cannot reach its limit while tracking, because an error that large
  ends the tracking, so the integral needs no guard.
* The frequency term is limited to +/-16,384 units (+/-122 ppm) and the trim to -65,536 to 65,535
  units (+/-488 ppm).

The arithmetic of an edge takes one step a cycle, about 20 cycles in all, and uses no multiplier.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - reason
   * - capture range
     - board reference within +/-122 ppm
     - frequency term limit, against the +/-50 ppm required
   * - slew rate while ahead
     - 438 to 538 ppm slower than true time
     - trim limit of 488 ppm, with the reference 50 ppm fast or slow
   * - step threshold
     - more than 131,072 ns behind
     - over twice the 50 us a reference at 50 ppm drifts in the second after a step or a reset
   * - early pulse
     - under 124,877,930 cycles (0.999 s) after the last edge used
     - a reference 50 ppm off moves an edge by only 6,250 cycles
   * - missing pulse
     - 187,500,000 cycles (1.5 s) without an edge used
     - halfway to the second expected edge
   * - tracking (integrator in use)
     - 4 edges in a row with an error below 1,000 ns
     - well above the 8 ns sampling window and the jitter of a receiver's PPS output
   * - lock (``PPS_STATUS[0]``)
     - 4 tracking edges in a row with a ``PPS_ERROR`` of -12 to 12 ns, lost at the first edge outside
       that window
     - the stamp bound of 16 ns less the 4 ns between the measured error and the error at the pin
   * - time to lock at +/-50 ppm
     - within 40 s of the first edge
     - 11 s to tracking, at most 26 s for the integrator to take 1,000 ns down to 12 ns, and 3 more
       edges

Normal operation goes as follows.

* At the first edge after configuration the time is far off. If it is behind by more than the
  threshold, the time base adds the error to the time in one cycle, the trim is set to the frequency
  term alone, and ``PPS_STATUS[3]`` is set. No drift has been seen at the first edge after
  configuration or a reference reset, so the frequency term stays zero there (the trim is the
  proportional term alone, or zero after a step).
* The next second shows the drift of the reference, at most 50 us inside the capture range, and the
  estimate sets the frequency term from it to within a few units. The proportional term then takes
  50 us down to 1 us in 7 s, and the loop is tracking 3 edges later, about 11 s after the step.
* The integrator then removes the rest of the error at the slower pole. Lock is reported 4 edges
  after the error has come within 12 ns, within 40 s of the first edge. Over real seconds the loop
  locked 28 s (+50 ppm) and 31 s (-50 ppm) after the first edge (``make time-base-long`` on commit
  77777a0).
* While locked the time stays within the stamp bound of true time, as derived below.

We chose the lock window from the sampling and from the drift between edges. The measured error is
within 4 ns of the error at the pin, so an edge with a ``PPS_ERROR`` of at most 12 ns finds the time
within 16 ns of the pin. The increment is constant from one edge's arithmetic to the next, so the
error moves in a straight line over the second, and its largest value lies at one of the two edges.
Every second that starts and ends with a locked edge therefore keeps the time within 16 ns. The drift
between edges is the part the window cannot cover. At the locked rate the trim is the frequency
term's whole units plus a proportional term of 0 or -1 unit, within 2 units of the ideal, so the
error moves by under 15 ns in a second, and an edge at 12 ns may be followed by one near 27 ns. Lock
is then cleared at that edge. The flag can only report a second after its end, so the second that
ends at the edge which clears lock may already have left the bound. We use one window for setting
and clearing lock, because a wider clearing threshold would keep lock set through further seconds
outside the bound. An edge at which the first synchronizer flop resolves late reads 8 ns low, and
the window does not cover that edge. Where a second is not a whole number of ``ref_clk`` cycles, the sampling
phase moves from edge to edge and the measured error spreads over up to 8 ns, so an edge near the
window's limit can restart the count and delay lock by a few edges.

A time ahead of the pin is never stepped back. Beyond about 1 ms the proportional term asks for more
than the trim limit, so the time runs 488 ppm below nominal until the error has come down to that.
Time therefore never goes back, and the worst case of 0.5 s ahead takes about 1,140 s to remove. A
positive error below the threshold is removed by the proportional term, which is 61 ppm at the
threshold.

Special cases:

* An edge less than 0.999 s after the last edge used sets ``PPS_STATUS[2]`` and is not used. The
  edge after it is judged against the same last edge, so a source whose pulse moves more than
  0.98 ms earlier is followed from its second pulse on.
* After 1.5 s without an edge used, ``PPS_STATUS[1]`` is set and lock is lost. The trim is kept, so
  the time runs on at the last rate. The next edge clears the flag and is used, and the frequency
  estimate waits for the edge after it.
* Tracking and lock are lost on a missing pulse, on a step, on an edge with an error of 1,000 ns or
  more, and when ``PPS_CONTROL[0]`` is cleared. Lock alone is lost on an edge outside 12 ns. A
  disabled loop still updates ``PPS_ERROR`` and flags early and missing pulses, but it neither trims
  nor steps.
* A write of ``TIME_INCREMENT`` takes effect at once, and the frequency term is set to the written
  trim (within its limit), so the loop continues from it at the next edge. A write during the
  arithmetic of an edge takes precedence over the result.
* A reference reset leaves the time running and returns ``TIME_INCREMENT`` to 8 ns and
  ``PPS_CONTROL`` to 1. The rest of the loop state (frequency term, lock count, flags, ``PPS_ERROR``
  and the count since the last edge) is cleared, so the first edge after the reset is used without
  the early check. A loop that was locked has drifted by at most 50 us by then, below the
  threshold, so it tracks and locks again without a step.

The PPS testbench and the PPS run of the capture testbench use a period of 1/512 s (``PERIOD_SHIFT`` =
9, 0 by default). The period boundaries, the step threshold and the early and missing counts are divided by 512, and the
error is multiplied by 512 before the gains, so a period behaves as a second does. The tracking and
lock windows are not scaled, which makes both come sooner in these runs. The real figures are
checked in the time base testbench by moving the cycle counter near each limit and by setting the
time before an edge, and over real seconds by ``make time-base-long``.

The top-level testbench uses 1/1,024 s, a period of 976,562.5 ns. The time base therefore keeps the
phase of an edge within its period in units of 2^-``PERIOD_SHIFT`` ns, in which every period is
exactly 10^9 units long and the boundaries stay on the whole seconds. At a boundary that falls on a
half ns, ``PPS_ERROR`` is the exact error rounded down, so it can read up to 4.5 ns below the error
at the pin instead of 4 ns. The windows are applied to the rounded error, as the registers show it.
With ``PERIOD_SHIFT`` at 0 the units are whole ns. A second PPS testbench places edges about a whole
second at the device's period, and about and inside a second at 1/1,024 s, where it also runs 64
edges at 0 ppm, 24 of them across a whole second.

.. list-table::
   :header-rows: 1

   * - check, ``ref_clk`` at
     - +50 ppm
     - -50 ppm
   * - edges to lock after the first step
     - 8
     - 8
   * - frequency term when locked, against the ideal trim
     - -6,719 (-6,710.6)
     - 6,743 (6,711.2)
   * - largest error over 12 locked periods
     - 8 ns
     - 9 ns
   * - slew from 6,144 ns ahead (3.1 ms at full scale)
     - 437.8 to 441.3 ppm
     - 535.6 to 540.2 ppm
   * - missing flagged after the last edge
     - 1.4999 periods
     - 1.5001 periods
   * - edges to lock after a reference reset, without a step
     - 10
     - 10

Every cycle of these runs is checked for time going back, every 4,096 cycles for a rate more than
488 ppm off nominal outside a step, and every edge for the error against the time base at the pin.
The figures above come from ``make capture-test`` on the tree of commit 016b084.

Stamp error bound
^^^^^^^^^^^^^^^^^

The stamp error E is the stamp less the time base at the SFD, taken at the ``rx_clk`` edge that
samples the SFD at the capture port's input registers. A fixed pipeline offset P from the pins to
that edge is excluded from E, because it does not vary with the clocks (Stamp offset below). The
compensation removes the rest of the crossing delay. We derive E for a time base at 8 ns a cycle and
a receive clock within 200 ppm of it. Both clocks are taken at their pins, and the insertion of each
into the fabric is folded into d below.

* At a ``ref_clk`` edge e0 the time base loads ``time_hold`` and flips ``time_toggle``. The value
  loaded is the time of the cycle before e0 plus C = 128 ns, so it stands for the time at e0 less
  8 ns plus C.
* The flip reaches the first synchronizer flop d after e0, where d is the routed delay from the
  toggle flop to that flop, clock skew included. The first ``rx_clk`` edge r1 that takes it lies in
  (e0 + d, e0 + d + 8 ns]. A first flop that resolves late does so only for a flip that reaches it
  within its aperture of an edge, and r1 is then the next edge, d + 8 ns after e0, still in the
  window.
* The port waits ten ``rx_clk`` cycles after it sees the flip before it uses ``time_hold``. With the
  second synchronizer stage, the flip detector and the reload register, the estimate loads
  ``time_hold`` 13 edges after r1, and the copy takes it one edge later, at r1 + 112 ns.
* The copy then holds the time base's value for the instant e0 + 120 ns, while the edge itself
  falls at r1 + 112 ns, and it advances 8 ns a cycle from there. At any later edge it is the time
  base plus E = 8 ns - (r1 - e0), which lies in [-d, 8 - d) ns.
* The crossing takes 14 ``rx_clk`` cycles and the reload interval 16 ``ref_clk`` cycles, both counted
  at 8 ns a cycle, so a frequency difference of 200 ppm adds at most 0.05 ns.
* The copy takes the larger of itself and the estimate, so it stays inside the same window.

The derivation above takes the increment at exactly 8 ns. With the PPS loop running, the trim t is
up to 488 ppm either way, and two more terms enter.

* Rate. The time base runs at 8(1 + t) ns a cycle while the copy still adds 8 ns a receive cycle.
  The value loaded then stands for the time at e0 + 120 ns less 128t ns, the toggle delay r1 - e0
  (under 32 ns) is scaled by t, and over the up to 30 receive cycles until the next reload the copy
  drifts by 240(p - t) ns, where p is the receive clock's offset against ``ref_clk``. Together this
  is at most 280|t| + 240|p| ns, which is 0.19 ns at the trim limit with p at 200 ppm. A slew runs
  at that limit, so the figure covers it.
* Rounding. The time registers hold whole nanoseconds and leave the rest in the fraction
  accumulator. With a trimmed increment the fraction dropped when ``time_hold`` is loaded and the one
  dropped in the time base at the SFD differ by up to 1 ns either way. At exactly 8 ns the fraction
  stays zero.

E then lies between -1.19 - d and 9.19 - d ns while the loop runs. While the time base slews, a
copy that has run ahead of a reload stands still until the reload passes it, so no stamp goes back.

Stamp offset
^^^^^^^^^^^^

The stamp is the time base at the SFD's first edge at the pins, the RXC rising edge t0 that carries
the low nibble of 8'hD5, plus 20 ns, within the stamp bound of +/-16 ns. One constant serves every
capture port. It follows from the receive pipeline.

.. list-table::
   :header-rows: 1

   * - stage
     - what it adds after t0
   * - DELAYG of RXD and RX_CTL (``RX_DELAY_TAPS``, or the run-time ``RX_DELAY`` tap)
     - nothing. The delay centres the data on the RXC edge at the IDDRX1F and never changes which
       edge samples the SFD, so a port's setting does not enter the constant.
   * - IDDRX1F
     - 8 ns. The edge at t0 takes the low nibble, the falling edge the high nibble, and both leave
       together at the next rising edge.
   * - input stage (``in_byte``, ``in_sfd``)
     - 8 ns. The register takes the SFD at t0 + 16 ns, and the start word takes the copy as it
       stands in the cycle after that edge.
   * - time copy at that edge
     - 8 ns - (r1 - e0), from 8 - d down to -d ns. The hold carries the time at e0 - 8 ns plus the
       128 ns compensation, the estimate loads it and the copy takes the larger of itself and the
       estimate 112 ns after r1 (*Unit interfaces and data formats*, Time format), and the copy
       advances 8 ns a cycle from there (Stamp error bound).

The stamp therefore lies from 16 - d to 24 - d ns after the time base at t0, and from 14.81 - d to
25.19 - d ns while the PPS loop trims the rate. In our simulation models no clock or route has a
delay, so d is zero, the window is 16 to 24 ns, and its centre is the constant of 20 ns. The routed
d cannot be derived from the design. It has not been measured, because no script reads the routed
delay of ``time_toggle`` yet, so the constant is taken at d = 0 and confirmed by measurement below.
On the device the window moves down by d, and the +/-16 ns bound around 20 ns holds for d up to
10.81 ns (Clock crossings). The reload alone needs d under 16 ns, so that the last use of
``time_hold`` falls inside its 128 ns stable time.

The side ports take 59 or 55 DELAYG taps and the top ports 34 to 44 (*Receive and link clock
budgets*), because their receive clocks reach the I/O logic up to 0.62 ns later. The taps follow that
insertion, so they add nothing to the stamp, but the later clock makes d of a side port up to
0.62 ns smaller for the same route, and its stamps sit up to 0.62 ns later. Both figures rest on the
assumed clock wire rate of that note. In simulation the DELAYG model delays the data by 0.85 to
1.48 ns and the clock not at all, and every port measures the same middle.

A forward step of S ns lands at a ``ref_clk`` edge es. Every hold loaded from es + 8 ns on carries
it, the first at most 128 ns after es, and that hold reaches every copy at most 144 ns later (d under
16 ns, a late synchronizer and the 112 ns of the reload). The bound therefore applies to every
stamp of an SFD sampled before es or from es + 272 ns on. In between, a stamp can lie up to S below
the window. No copy goes back at a step, so the stamps of one port stay in order, but in those
272 ns a frame on a port not yet reloaded can get a smaller stamp than a frame that started before
it on a port already reloaded.

.. list-table::
   :header-rows: 1

   * - run
     - d
     - derived window of E
     - measured
   * - capture unit testbench, +100 ppm, synchronizer late on half the flips
     - 0.3 ns (modelled)
     - -8.35 to 7.75 ns
     - -8.267 to 7.697 ns
   * - capture unit testbench, -100 ppm
     - 0.3 ns (modelled)
     - -0.35 to 7.75 ns
     - -0.308 to 7.680 ns
   * - capture unit testbench, +100 ppm, late synchronizer, PPS loop slewing at its limit
     - 0.3 ns (modelled)
     - -9.46 to 8.86 ns
     - -8.269 to 8.692 ns
   * - the same run, one SFD sampled just after a step of 682,786 ns
     - 0.3 ns (modelled)
     - -682,795 to 8.86 ns
     - -682,788.7 ns

The capture unit testbench delays half the flips by a cycle whatever their arrival, which widens
the window by 8 ns beyond what a real flop does, so those rows are a harder test than the device
needs.

The top-level testbench judges every stamp of every case against the time base at t0 plus 20 ns,
within +/-16 ns, and prints the middle and spread of the stamp errors of the run and of each port.
The measured middles on the tree of commit 6fe746c confirm the constant:

.. list-table::
   :header-rows: 1

   * - case
     - records
     - middle of all stamps
     - spread
     - middles of the eight ports
     - around 20 ns
   * - ``short``, ports at -100 to +100 ppm
     - 5,987
     - 20.00 ns
     - 8.03 ns
     - 19.97 to 20.02 ns
     - -4.02 to +4.02 ns
   * - ``ppm_drift``, four ports at +100 ppm and four at -100 ppm
     - 2,449
     - 20.00 ns
     - 8.01 ns
     - 19.97 to 20.03 ns
     - -4.01 to +4.01 ns
   * - ``pps_lock_fast``, board reference at +50 ppm, PPS loop trimming
     - 853
     - 20.23 ns
     - 8.43 ns
     - 19.98 to 20.29 ns
     - -3.98 to +4.45 ns

A case whose ports all start in phase with ``ref_clk`` and at its rate sees a single value,
22.00 ns, inside the window (``lost_clock_last_cell``). Before this change the offset was taken in
each run from its first 64 records and lay between 19.5 and 22.0 ns over the 34 cases, every stamp
16.0 to 25.0 ns after the time base at t0, inside the window with the PPS terms.

Port counters
-------------

The 96 port counters (12 for each of the eight ports) are 64 bits wide. We keep each total in block
RAM and update it by read-modify-write. Events go into a small delta register for each counter in
fabric, and a sweep adds one delta into its total every cycle. Hosts never read the totals. They
read a snapshot copy in a second block RAM, which a copy sweep fills from the totals.

Structure
^^^^^^^^^

* The totals RAM and the snapshot RAM are each two DP16KD in 512 x 36 pseudo-dual-port mode, with
  the low word in one and the high word in the other, both read through the EBR output register.
  Counter k of port n is word 16 n + k of either RAM.
* Every event input is registered once at the counter store. The registered events are added to the
  deltas in the next cycle.
* The sweep visits the counters in the order port 0 counter 0 to 11, port 1 counter 0 to 11, and so
  on to port 7 counter 11, one a cycle, so each counter is visited every 96 cycles.
* A visit issued in cycle c takes the counter's delta together with that cycle's registered events,
  and the delta restarts from zero. The total is read in cycle c, the low halves are added with the
  carry registered in cycle c + 2, the high halves in cycle c + 3, and the sum is written in cycle
  c + 4.
  Two visits of one counter are 96 cycles apart, so a read never meets a pending write of its own
  counter.

Event timing
^^^^^^^^^^^^

An event belongs to the cycle in which it is at the inputs of ``cell_regs``:

* ``event_valid[n]`` with ``event_code`` 7 adds 1 to ``FRAMES_QUEUED`` and ``event_length`` to
  ``BYTES_QUEUED``. Codes 0 to 6 add 1 to the drop counters 2 to 8 in table order.
* ``event_skipped`` is added to ``DROP_OVERFLOW`` in every cycle.
* ``flush_frame``, ``flush_queued``, ``flush_released`` and ``flush_waiting`` are summed into
  ``DROP_FLUSH`` in the cycle they are given.
* ``LOST_CLOCK_EVENTS`` counts the first cycle in which ``port_down[n]`` is high, or the first
  cycle after the cell reset if it is high then.

Snapshot and load
^^^^^^^^^^^^^^^^^

Let W be the cycle of ``lb_req`` for a write of ``COUNTER_CONTROL`` that is not ignored.

* In cycle W + 1, ``counter_snapshot`` is high for one cycle if [0] was written, and
  ``COUNTER_CONTROL`` [8] is set. The load value is taken from ``COUNTER_LOAD_HIGH`` and
  ``COUNTER_LOAD_LOW`` in this cycle.
* In the same cycle every delta moves into a pending register of its own counter together with that
  cycle's registered events, which are the events of cycle W, and restarts from zero. The sweep
  issues no visit in this cycle.
* From cycle W + 2 the sweep makes one copy pass of 96 visits, starting where it stopped. A visit of
  the pass adds the pending value to the total and does not take the delta. With [0] written, it
  writes the sum into the snapshot RAM. It writes the load value into the totals RAM if [1] was
  written and the sum otherwise, so a load without a snapshot drops the pending values.
* The last visit's write lands in cycle W + 101. ``COUNTER_CONTROL`` [8] reads 1 from cycle W + 1 to
  W + 102, 102 cycles, and a write whose ``lb_req`` falls in that span is ignored.

A snapshot written in cycle W therefore holds, for every counter, the value of the latest load
(zero after the cell reset) plus exactly the events of the cycles after that load's write cycle up
to and including W. After a load written in cycle W, the total counts the events from cycle W + 1
on. A port counter read returns a word of the snapshot RAM as it stands at the end of the cycle of
``lb_req``. The copy changes only while [8] is set.

After the cell reset the deltas and pending registers are zero. The store then makes a clear pass,
which visits the 96 counters in the first 96 cycles after the reset, writes zero into both RAMs and
is otherwise a load pass. [8] reads 1 until a cycle after its last write has landed. The cell
registers accept no access until the free list is initialized, long after the clear pass.

Delta widths
^^^^^^^^^^^^

A delta, with the step of the cycle that takes it, collects the events of the cycles after its
restart up to and including the next time it is taken or moved. Between two visits this is 96
cycles. A copy pass visits a counter without taking its delta, so a delta that restarted at a move
is next taken 97 + j cycles later, where j (0 to 95) is the counter's place in the pass. The
longest span is therefore 192 cycles. A pending value holds the events between two moves or from a
visit to the next move, which is at most 192 cycles too. After the cell reset the clear pass runs
first, and every delta is taken within 192 cycles.

We size every delta for 256 cycles of the most its counter can gain in one cycle.

.. list-table::
   :header-rows: 1

   * - counters
     - most in one cycle
     - times 256
     - delta and pending width
   * - ``FRAMES_QUEUED``, drop counters 2 to 8, ``LOST_CLOCK_EVENTS``
     - 1 (one event a port a cycle)
     - 256
     - 9 bits
   * - ``BYTES_QUEUED``
     - 16,383 (the 14-bit ``event_length``)
     - 4,194,048
     - 22 bits
   * - ``DROP_OVERFLOW``
     - 63 (the 6-bit ``event_skipped``)
     - 16,128
     - 14 bits
   * - ``DROP_FLUSH``
     - 1,032 (1 + 1,023 + 7 + 1 from the four flush inputs)
     - 264,192
     - 19 bits

A port takes 136 delta bits and as many pending bits, 2,176 flip-flops for the eight ports. In
simulation an assertion stops the run if a delta would overflow its width.

Resource choice
^^^^^^^^^^^^^^^

Kept in fabric, the 96 totals would take 6,144 flip-flops and 96 adders of 64 bits, about 6,100
LUTs, and the snapshot copy another 6,144 flip-flops with a 96-to-1 read select of 64 bits. Block
RAM takes four EBR for both, one 64-bit adder split in two halves, and the deltas and pending
registers above. We chose block RAM for the following reasons:

* It removes about 10,000 flip-flops and most of the counter LUTs from the cell clock, where the
  design already exceeds its LUT estimate.
* Every path is short. The 64-bit carry is split over two cycles, and the widest delta adder is
  22 bits.
* The snapshot needs a second copy, which costs two EBR in RAM and 6,144 flip-flops in fabric.

The four EBR bring the design to 119 of the 121 block RAMs of the requirements, against two planned
for the time base and per-port counters.

Synthesized alone (yosys ``synth_ecp5 -nowidelut``, tree of commit d838219), the cell registers
with the counter store take 2,704 LUT4, 734 carry cells (4,172 LUT-equivalents), 3,386 flip-flops
and 4 DP16KD. The same run on the cell registers with 32-bit counters in fabric gave 4,203 LUT4,
1,640 carry cells (7,483 LUT-equivalents) and 3,625 flip-flops.

Histograms
----------

Each capture port has two histograms, one of frame length and one of the time between the starts
of frames, 16 in all. They are kept on ``cell_clk`` by read-modify-write in block RAM. Hosts read a
frozen copy that the counter snapshot takes at the same cycle as the counters.

Counted frames
^^^^^^^^^^^^^^

A histogram counts the good frames of its port, good FCS and 64 to 9,018 bytes, whether the frame
then finds a cell and a descriptor or not. These are the frames counted in ``FRAMES_QUEUED``,
``DROP_NO_CELL`` and ``DROP_NO_DESCRIPTOR``. At every snapshot the frozen bins of a port's length
histogram therefore sum to the growth of those three counters from the latest clear of the
histograms, a load of zero or the cell reset, up to the snapshot.

A frame refused a cell is therefore counted at its end word and not at the refusal. The writer
hands its chain to the discard path at the refusal as before, skips its remaining words, and at the
end word counts ``DROP_NO_CELL`` if the status is good and the matching bad cause otherwise. A frame
refused a cell that is cut before its end word (port down, receive reset, a start word without an
end word, or a flush) is counted as such a frame would be without the refusal. This makes
``DROP_NO_CELL`` count good frames only, as *Interface* states, where release 1.0 counted the
refusal.

A histogram event leaves the writer with the counter event of the same frame, the ``FRAMES_QUEUED``
event at the descriptor push or the drop event at the end word. It carries the length bin and the
inter-arrival bin of the frame. Frames dropped for any other cause, frames cut by a flush and frames
lost at a receive reset are not counted.

A frame aborted by RX_ER (``DROP_ABORT``) is one of them, whether RX_ER came before its SFD or after
it. Its start word still carries the stamp of its SFD and moves the port's horizon, but the frame
adds to neither histogram and does not become the port's previous counted frame. The interval of
the next counted frame therefore runs from the counted frame before the aborted one.

Length bins
^^^^^^^^^^^

The length L counts every byte after the SFD, the FCS included, as ``event_length`` does.

.. list-table::
   :header-rows: 1

   * - L
     - bin
     - bins
     - width
   * - 64
     - 0
     - 1
     - 1
   * - 65 to 127
     - 1 + (L - 65) / 8
     - 1 to 8
     - 8, the last 7
   * - 128 to 1,023
     - 9 + (L - 128) / 16
     - 9 to 64
     - 16
   * - 1,024 to 1,518
     - 65 + (L - 1,024) / 16
     - 65 to 95
     - 16, the last 15
   * - 1,519 to 9,018
     - 96 + (L - 1,519) / 64
     - 96 to 213
     - 64, the last 12

Division is integer division. Bins 214 to 255 stay zero. The RMON size ranges are sums of whole
bins.

.. list-table::
   :header-rows: 1

   * - range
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

Inter-arrival bins
^^^^^^^^^^^^^^^^^^

The interval of a counted frame is its start stamp less the start stamp of the port's previous
counted frame. Stamps are 32-bit seconds and 32-bit nanoseconds below 10^9, so the interval is
taken as v = (seconds difference) x 10^9 + (nanoseconds difference), never as one 64-bit
subtraction. A port's stamps never decrease, so v is never negative. A seconds difference of 3 or
more gives the overflow bin without the product being formed, and below that v fits in 32 bits.

.. list-table::
   :header-rows: 1

   * - v in ns
     - bin
   * - below 512
     - 0 (underflow)
   * - 512 to 2^30 - 1
     - 1 + 8 (e - 9) + m, where e is the position of the highest set bit of v (9 to 29) and m is
       the three bits of v below it, bits e - 1 to e - 3
   * - 2^30 (1.074 s) and over
     - 169 (overflow)

Bins 170 to 255 stay zero. Bin i of 1 to 168 starts at (8 + m) x 2^(e - 3) ns with e = 9 + (i - 1)
/ 8 and m = (i - 1) mod 8, so the bins below 1,024 ns are 64 ns wide and each octave has eight.
Back-to-back 64-byte frames start 672 ns apart. A port at +/-100 ppm shows 664 or 680 ns where a
time reload falls between two stamps, still bin 3 (640 to 703 ns), and the stamp bound of +/-16 ns
on each stamp allows 640 to 704 ns, so 704 ns reaches bin 4. The range starts at 512 ns so that
no interval of real frames falls below it.

The first counted frame after a cell reset, the first after its port has been down and the first
after its crossing FIFO has been held in reset have no interval and add nothing to the
inter-arrival histogram. A flush keeps the previous stamp. A forward step of the time base lands
in one interval of every busy port, which grows by the step. A time that is slewed back makes a
port's copy advance by 0 ns instead of 8 ns in some cycles, and shortens the intervals across it by
at most 8 ns a cycle so held.

Events at the writer
^^^^^^^^^^^^^^^^^^^^

Each ingress writer bins its own frames, so only the small event travels to the histogram area.

* The length bin is formed from the end word's length in the cycle after the end word is taken.
* The interval is worked out during the frame in five register stages, from the horizon and the
  stamp of the port's previous counted frame. The horizon holds the frame's start stamp from two
  cycles after the start word is taken until the frame's event. The stages take the two
  differences, form v or the overflow flag, find the highest set bit, and code the bin. A counted
  frame's event comes at least ten cycles after its start word (eight data words and the end word
  at one a cycle, then the cause register), so the bin has settled long before it is taken.
* The previous stamp is loaded from the horizon in the cycle in which the cause of a counted frame
  is registered, one cycle before its event. The next start word can be taken in that cycle at the
  earliest, and its stamp reaches the horizon only a cycle later.
* The previous stamp is forgotten in every cycle in which ``port_down`` or the crossing FIFO's
  ``xf_in_reset`` is high. A flush leaves it alone.
* ``hist_valid`` and the bins are registered and valid only in the cycle of ``event_valid`` for
  ``EV_QUEUED``, ``EV_NO_CELL`` and ``EV_NO_DESCRIPTOR``. A refused frame's ``EV_NO_CELL`` event
  comes two cycles after its end word is taken.

The events and the freeze and rewrite strobes pass the same two register stages of the cell core
(``hist_send``, placed freely, then ``hist_stage``, placed inside the histogram area) and then the
unit's own input register. The strobes leave the cell registers in cycle W + 1 together with
``counter_snapshot``, so an event in cycle W or earlier falls before the boundary and an event in
cycle W + 1 or later falls after it, exactly as for the counters.

``COUNTER_CONTROL`` [8] is the OR of the counter copy's busy, the two strobes, a count that holds
it for four cycles after the strobes, and the unit's busy as it comes back through two register
stages. The unit's busy is high from the cycle after the strobe reaches it (W + 4), so the cell
registers see it from W + 6, and the count covers W + 2 to W + 5. [8] therefore has no gap after any
write that is not ignored, including a clear alone, which starts no counter copy.

Counts and saturation
^^^^^^^^^^^^^^^^^^^^^

A bin is a 35-bit count, which at 1.49 M frames a second (64-byte frames at line rate, all in one
bin) lasts 6.4 hours. A count stops at 2^35 - 1. An event that finds its bin at 2^35 - 1 is not
counted and sets the histogram's live saturation flag, so the flag means that the live bins have
lost an event since they were last cleared or loaded. At a freeze the frozen flag takes the live
flag. A clear or load clears the live flag, and a freeze alone keeps it. The cell reset clears both.

Freeze, clear and load
^^^^^^^^^^^^^^^^^^^^^^

Let W be the cycle of ``lb_req`` for a ``COUNTER_CONTROL`` write that is not ignored.

.. list-table::
   :header-rows: 1

   * - bits written
     - counters
     - histograms
   * - [0]
     - snapshot
     - freeze: frozen bins take the live bins, which keep counting
   * - [1]
     - load
     - load: live bins take the 35-bit load value
   * - [2]
     - unchanged
     - clear: live bins take zero
   * - [0] and [1]
     - snapshot, then load
     - freeze, then load
   * - [0] and [2]
     - snapshot
     - freeze, then clear
   * - [1] and [2]
     - load
     - clear

The boundary is the same as the counters' (*Port counters*, Snapshot and load). The frozen copy
holds exactly the events of frames whose counter events fell in cycles up to and including W, since
the latest load or clear, and the live bins after a clear or load count the events from cycle W + 1
on. Freeze and clear in one write therefore loses no frame between two intervals, and the bins of
two consecutive freeze-and-clear intervals add up to the counters' difference over the same span.
A load writes its value into the bins of the layout only (bins 0 to 213 of a length histogram and
0 to 169 of an inter-arrival histogram), so the other bins read zero after a load too.

Each live word holds its count in [34:0] and a phase bit in [35]. The sequencer of each port (below)
keeps a phase of its own for the port's two histograms, which it flips when it takes the marker of a
freeze, clear or load, so the flip falls at the boundary in the port's own order of events. The
rewrite is lazy: the first touch of a bin whose phase differs from the sequencer's, by an event or
by the sweep, copies the old count to the frozen bin if freezing, writes the old count, the load
value or zero as the live count, sets the bin's phase, and then, for an event, adds one. After that
the bin is an ordinary live bin, so the sweep never overwrites a bin that an event has already
handled. The sweep visits the bins of the layout (0 to 213 of a length histogram, 0 to 169 of an
inter-arrival histogram) in the sequencer cycles that events leave free. Bins outside the layout are
never written after the reset, so they read zero whatever value was loaded. ``COUNTER_CONTROL`` [8]
reads 1 until the counter copy and the sweep of every histogram have both ended, at most 4,096
cycles (45.5 us) after W, and a ``COUNTER_CONTROL`` write whose ``lb_req`` falls while [8] is set is
ignored for counters and histograms alike.

Sequencer and event queue
^^^^^^^^^^^^^^^^^^^^^^^^^

Each histogram has one DP16KD in 512 x 36 pseudo-dual-port mode, live bins at addresses 0 to 255 and
frozen bins at 256 to 511, read through its output register. The two histograms of a port share one
sequencer, which runs every operation on both block RAMs in the same cycles. Its event carries the
length bin and the inter-arrival bin, and a frame without an interval carries inter-arrival bin 255,
which lies outside the layout, so that block RAM is read and not written. ``hist_unit`` registers
every input once before any logic uses it, so a strobe or an event at its ports in cycle X acts in
cycle X + 1. The events and the strobes must reach those ports through the same number of register
stages from the writers and the cell registers, because the boundary at the unit is the cycle of the
strobe at its ports, and the events of that cycle count after it.

The sequencer performs one operation at a time (an event, a sweep step or a marker), and chooses
the next only when the last one has no read in flight. An event or sweep step runs as follows in
each block RAM on its own bin b, counting the cycle in which it is chosen as cycle 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - chosen from the queue, or a sweep step when the queue is empty and no marker is due
   * - 1, 2
     - live word b read twice
   * - 3
     - first copy out of the block RAM, which decides whether the bin is stale and saturated
   * - 4
     - second copy out, counted. The old count is written to frozen bin b when the bin is stale and
       the marker froze.
   * - 5
     - live word b written, for an event always and for a sweep step when the bin was stale. The
       next operation can be chosen in this cycle.

An operation therefore takes 5 cycles, and its next read follows its live write, so two events on
one bin back to back never read a stale count. A sweep step visits one bin of both block RAMs, from
0 to 213, and the inter-arrival block RAM writes only the bins below 170. A register read of a
frozen bin takes the read port of every block RAM for one cycle, and a read in cycle 1 or 2 then
moves to the next cycle, which makes the operation 6 cycles. A marker takes one cycle, in which the
sequencer flips its phase, starts its sweep, copies the live saturation flags of its histograms to
their frozen flags if freezing and clears the live flags if clearing or loading.

An event queue of four entries, each with both bins of a frame, is ahead of each sequencer. A
freeze, clear or load enters every queue as a marker in order with the events, so the events ahead
of the marker belong to the old interval whatever the queue's depth. The marker takes no entry. It
records the queue's tail pointer of its cycle and is due when the head reaches that pointer, which
is enough because one marker at most is pending.

A port ends a counted frame at most once every 10 cell cycles, because the shortest counted frame is
10 crossing-FIFO words and the writer takes at most one a cycle. Register accesses to target 5 are
at least 9 cell cycles apart, since a bridged access takes at least 13 ``ref_clk`` cycles. An event
that enters the queue in cycle p waits at most for the operation in flight, chosen by p and done by
p + 6 with one register read, and for a marker due ahead of it, one cycle. It is chosen by p + 7,
before the next event of its port can enter (p + 10), so one entry at most is ever queued and three
are spare. A simulation assertion stops the run if a queue would overflow.

While the sweep runs, every cycle in which a sequencer is free starts an operation, and register
reads of frozen bins do not take the read port (they return an undefined value, see below). A marker
is taken at most 12 cycles after the strobe reaches the unit, behind the operation in flight (6
cycles with a register read that came just before ``busy``) and at most one queued event. Over the T
cycles from the marker to the last live write of a sweep of 214 steps, the sweep steps take 1,070
cycles and at most T / 10 + 2 events take 5 cycles each, so T is at most 2,160 cycles. ``busy``
falls two cycles after the last live write, so the histograms are busy for at most 2,180 cycles
after the strobe reaches the unit. This leaves over 1,900 cycles of the 4,096 for the register
stages between the cell registers and the unit. With 64-byte frames at line rate, one event every
60.5 cycles, the sweep takes about 1,170 cycles.

A register read of a frozen bin takes the read port of every block RAM in the cycle after
``lb_req``. The selected histogram's block RAM reads the bin and every other one reads frozen bin
255, which is outside every layout and holds zero, so the unit ORs the sixteen outputs. The word
leaves the output registers two cycles later and ``lb_rdata`` is registered in the cycle after, so
the histogram unit answers ``lb_rdata`` four cycles after ``lb_req`` (the bridge's ``READ_LATENCY``
of target 5) and holds it until the next read. While ``busy`` is high a bin read leaves the block
RAMs to the sweep and returns zero, one of the undefined values that the *Unit interfaces and data
formats* allow. Reads of the other registers do not use the block RAMs.

The unit relies on the writers' bins lying inside the layout, because a length event on bin 255
would break the zero word. A simulation assertion stops the run on an event outside the layout.

Reset
^^^^^

After the cell reset the unit writes zero with phase 0 into all 512 words of every EBR, one word a
cycle, and clears ``HIST_SELECT``, the flags and every phase. ``ready`` rises 512 cycles after the
last cycle with the reset high. Until then the unit takes no event and its bridge refuses every
access. Each frame event (a bit of ``event_valid``) at the unit's ports while ``ready`` is low is
counted in ``HIST_MISSED``, which has 13 bits and cannot wrap, since at most 8 x 512 such events
can arrive. The writers take no word until the free list is initialized, 2,048 cycles after the
reset, so in normal operation no event arrives and ``HIST_MISSED`` reads zero. A strobe while
``ready`` is low is ignored. A flush does not touch the histograms.

Resets
------

Each domain has a reset of its own, asserted asynchronously and released on the domain's clock.
Each FIFO and bridge that joins two domains is reset as one unit, so a reset of either side holds
both. No port accepts a transfer while the logic behind it is in reset. A crossing FIFO shows no room
and no words, a bridge answers with an error, and the cell domain accepts no ingress word and no
register access until its free list is initialized. The testbench resets one domain alone by forcing
the input of that domain's reset synchronizer.

.. list-table::
   :header-rows: 1

   * - domain reset alone
     - effect
   * - receive n, by a lost clock or ``PORT_RESET``
     - The port goes down and its frame in progress is dropped (``DROP_LOST_CLOCK``). The writer
       drains the crossing FIFO and counts each frame in it before the receive reset resets the FIFO
       as a unit. The key is infinity until the port is back, and the port writes no stamp or
       horizon word until its first time reload lands. The skip count survives.
   * - receive n, by the board-level receive reset
     - The crossing FIFO is reset as a unit at once, so frames in it are lost and not counted. The
       writer drops a frame in progress (``DROP_LOST_CLOCK``), and the key is infinity while the FIFO
       is held. The skip count is cleared, since only this reset clears it.
   * - cell
     - All buffered frames are dropped and not counted. The crossing FIFOs and the output FIFO are
       reset as units, and all ports return to up. The free list is initialized again, which takes
       22.8 us. The cell and per-port counters restart at zero. A frame cut at a capture port is
       counted in that port's skip field, so it appears in ``DROP_OVERFLOW`` after the reset. A record
       on the link is completed with filler words. Words already staged in the link for that record
       are dropped too, so the filler can start up to about 6 output-FIFO words before the cut.
   * - link
     - The output FIFO is reset as a unit, and reassembly skips the rest of a cut record. The
       forwarded clock stops at a word boundary, and the edge clock is stopped for about 48 ns while
       the divider and gearing are reset (*Clock and reset plan*, Resets). The link then
       sends 64 restart words and starts again from zero credit. ``RECORDS_SENT``,
       ``RECORDS_FILLED`` and ``RESTARTS`` keep their counts.
   * - reference
     - The time keeps running, because the time registers, the reload phase, ``time_hold`` and
       ``time_toggle`` have no reset, so reloads into the receive domains go on. ``TIME_INCREMENT``
       returns to 8 ns and ``SCRATCH`` to zero. The PPS loop starts again from its first edge, as
       under PPS discipline. Both bridges are reset as units and answer with errors while held.
       Every receive delay returns to ``DEL_VALUE`` in one jump, so a frame arriving then can fail
       its FCS.

A flush (``CELL_CONTROL`` bit 0) is not a reset. It restarts the free list as a cell reset does and
keeps every counter. The frames it drops, the frame in progress in each writer and every descriptor
not yet started by reassembly, are each counted once in ``DROP_FLUSH``, and the record that
reassembly is sending is completed with filler. The rule that every frame reaching a crossing FIFO
leaves as a record or is counted once therefore holds across a flush. The units act on the flush
together, two cycles after the write to ``CELL_CONTROL`` and one cycle after ``ready`` has fallen.

What the protocol models settled
--------------------------------

The Murphi models in *Protocol models* forced these rules, which the RTL follows.

* The allocator grants one cell a cycle. Its arbiter, the discard arbiter and the buffer's write
  arbiter each choose in one cycle and grant in the next, and leave out a writer in the cycle of its
  answer. A writer therefore waits at least one cycle for a cell, longer when it loses the round
  robin, and a writer that asked while no cell could be offered is refused a cycle later through its
  own ``alloc_empty`` bit. An offer counts the prefetch entry that the grant pops and a free-FIFO
  read that lands in the grant cycle. These waits are the writer's only stalls besides an empty
  crossing FIFO and a write slot.
* The free count is kept as a counter of cells owned by the allocator, so free-FIFO reads in flight
  are included and it reads exactly 2,048 when idle.
* ``walk_ready`` goes low only in a cycle in which the discard walker holds the read port, and never
  two cycles in a row, which holds because ``WALK_LATENCY`` is 3.
* A frame whose end word was taken but whose descriptor was not yet pushed when its port went down is
  dropped as ``DROP_LOST_CLOCK``. A bad end-word status is counted ahead of ``DROP_NO_CELL``.
* The horizon is kept while a port is down, so a returning port holds the merge until its first word.
  Its first stamp is above every stamp already released, because the port stays down for at least
  11.4 us and a time copy leads the time base by at most 136 ns.
* Frames can be lost without a count at a receive reset in two ways: skips still held at the capture
  port, and frames written after the port was marked down. Both are exceptions to the rule that every
  frame reaching a crossing FIFO is counted once, and the testbench treats frames near a receive reset
  as uncertain.
* The push bypass into the head register is safe only because one port's pushes are at least a frame
  apart.
* The shortest release interval is 6 cycles, the 6 required, with no margin. The key copy stage, the
  three compare levels and one more invalid cycle after each release make it up. The extra cycle
  lets the key registers take the pop a cycle after the release instead of the release itself.

Clock crossings
---------------

Each signal that leaves one clock domain for another goes through one of the structures below.
None of them relies on a timing constraint, because nextpnr does not time paths between unrelated
clocks. Each bound is checked on the routed design of every seed instead, by ``flow/crossings.py``
(``make pnr``).

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - synchronizer
     - bound in routed delay
   * - ``rx_clk[n]``, ``cell_clk``
     - crossing FIFO write pointer
     - Gray code, two flops
     - each pointer bit under one ``cell_clk`` period (11.1 ns), so at most one bit is in flight
   * - ``cell_clk``, ``rx_clk[n]``
     - crossing FIFO read pointer
     - Gray code, two flops
     - each bit under one ``rx_clk`` period (8.0 ns)
   * - ``cell_clk``, ``link_sclk`` and back
     - output FIFO pointers
     - Gray code, two flops
     - each bit under one ``link_sclk`` period (6.67 ns)
   * - FIFO memory read data
     - crossing and output FIFO words
     - none, a word is read only after its write pointer has crossed
     - write data to memory under two destination periods
   * - ``ref_clk``, ``rx_clk[n]``
     - ``time_toggle``
     - two flops
     - d between -10.81 and 10.81 ns, so that every stamp stays within the stamp bound while the PPS
       loop trims the rate (Stamp error bound, Stamp offset). d is taken from the ``ref_clk`` pin
       through the toggle flop and its route to each port's first synchronizer flop, its setup
       included, less the delay of ``rx_clk[n]`` from its pin to that flop, as the SDF of the routed
       design gives them. nextpnr gives the global network no delay, so the clock terms are the
       routes from each pad to its global buffer
   * - ``ref_clk``, ``rx_clk[n]``
     - ``time_hold[63:0]``
     - none, sampled every ``rx_clk`` cycle and used at a reload 88 ns or more after the flip
     - under 88 ns
   * - ``rx_clk[n]``, ``cell_clk``
     - lost-clock flag
     - two flops
     - single bit, no bound
   * - ``cell_clk``, ``rx_clk[n]``
     - stop level, receive reset
     - two flops, and the reset asserted asynchronously and released through ``reset_sync``
     - single bits, no bound
   * - ``ref_clk``, ``cell_clk`` and ``link_sclk``
     - bridge request toggle with held address and data
     - two flops on the toggle
     - address and data under two far-domain periods
   * - ``ref_clk``, ``cell_clk`` and ``link_sclk``
     - bridge abandon level after a time-out
     - two flops
     - single bit, no bound
   * - ``cell_clk`` and ``link_sclk``, ``ref_clk``
     - bridge acknowledge toggle with held read data, far-domain ready level
     - two flops
     - read data under two ``ref_clk`` periods (16 ns)
   * - either side of a FIFO or bridge
     - the other side's reset, as the unit reset and the held flag
     - a catch flop set at once, then two flops, whose output is registered as the side's hold
       (``unit_hold``)
     - none
   * - ``link_credit`` pin, ``link_sclk``
     - credit toggles
     - two flops and an edge detector, with levels held four cycles
     - none
   * - ``mgmt_rx_clk``, ``ref_clk``
     - management receive FIFO
     - Gray code, two flops
     - under one ``ref_clk`` period
   * - ``ref_clk``, ``rx_clk[n]`` and ``mgmt_rx_clk``
     - DELAYF ``MOVE`` and ``DIRECTION``, from a register beside the pins
     - none. The DELAYF has no clock, but nextpnr times these pins against the receive clock of the
       I/O logic. ``DIRECTION`` settles a cycle before ``MOVE`` rises and ``MOVE`` stays high 4 cycles
     - each under one ``ref_clk`` period (8.0 ns)
   * - ``ref_clk``, ``rx_clk[n]`` and ``mgmt_rx_clk``
     - DELAYF ``LOADN``
     - none. It changes only at a reference reset and a 16-cycle frame before the first ``MOVE``
     - under 16 ``ref_clk`` periods (128 ns)
   * - ``rx_clk[n]`` and ``mgmt_rx_clk``, ``ref_clk``
     - DELAYF ``CFLAG``
     - two flops, sampled 10 cycles after ``MOVE`` falls
     - single bit, no bound

A reset level of one domain reaches logic of another only at an asynchronous set or reset pin or
at the first flop of a two-flop synchronizer. A FIFO or bridge side is cleared at once by its own
domain's reset and on its own clock by the other side's:

* The other side's reset sets a catch flop at once, so a pulse of any length is seen, and then
  passes two flops. The hold rises on the third or fourth edge after the reset and clears the
  side's registers through their asynchronous reset just after that edge, so the held flag,
  ``wr_free`` and ``rd_valid`` change together and logic reads them as ordinary registers.
* Before that edge the side runs on. Words written are lost with the FIFO contents, words read
  are whole, and ``wr_free`` and ``rd_count`` keep their values from before the reset. Reassembly
  therefore treats words written before ``of_reset`` rises like words already in the FIFO, and
  cuts the record it is writing when it sees the flag.
* The other side's pointer jumps to zero at its reset, and its synchronized copy can show the jump
  an edge before the hold rises. The copy passes one more register before any output depends on
  it, and the hold clears that register first.
* A side that leaves its own reset stays held until it has seen the other side's held flag, so the
  other side's pointers are zero when it starts.
* The crossing buffer's read side gives the cell core a copy of its held flag from a flop of its
  own, with the same input and reset, because the writer sits far from the buffer's read
  registers. The copy equals the flag in every cycle (``make hold-copy-proof``).
* A bridge keeps its toggle pair through a far reset alone and acknowledges as refused any request
  that the far reset meets. A request in flight is answered by the far side, never by the held
  flag, so an answer always says whether the access was done.

``flow/reset_crossings.py`` checks this rule on the synthesized netlist (``make reset-crossings``).
It finds each flop's clock by tracing its clock net to a pad, PLL output or divider. A reset level
is a flop set or cleared asynchronously whose data input is a constant or the stage before it. A
level set only by reset requests and by levels of its own clock is that clock's domain reset, and
what it resets belongs to its own clock. Every other load, through any logic, of a level that another clock
sets is judged. It passes as an asynchronous set or reset pin, as the only load of a first
synchronizer flop whose own only load is a second flop of the same clock, or when the loading flop
is reset by the same level. A capture port releases its receive reset only once the crossing FIFO's
read side shows the hold, so that ``port_down`` falls after the unit reset and not before it.

Register bus timing
-------------------

The register bus has a single master, and an access holds the bus until its ``rb_ack``. The table
counts the first cycle of ``rb_req`` as cycle 0 and gives the cycle in which ``rb_ack`` is high. A
new request can start in the next cycle.

.. list-table::
   :header-rows: 1

   * - access
     - ``rb_ack`` in cycle
   * - ``ID``, ``SCRATCH``, ``RELEASE``, ``COMMIT``, an unmapped address (targets 5 to 15 and
       unmapped offsets of 3 and 4 included)
     - 3
   * - time base registers (``TIME_*``, ``PPS_*``), ``RX_DELAY``
     - 5
   * - mapped offsets of targets 3 and 4
     - 5
   * - refused by a bridge (far domain in reset or not ready, or after a time-out)
     - 2
   * - cell register, read or write
     - 16 to 17
   * - link register, read or write
     - 10 to 11
   * - no acknowledge (time-out)
     - 1,026

A local access starts in cycle 1 from a registered decode of the address, because the address
comes from the command engine across the die. Its unit sees ``lb_req`` in cycle 2, takes the local
bus into registers of its own and answers two cycles later, and the decoder takes the answer in
cycle 4. The identity registers and an unmapped address are answered from the decoder in cycle 3.
A bridge also takes the request in cycle 1 from a registered decode. A bridged access then runs
from the launch edge through the far domain's edges (two synchronizer stages, three cycles pending,
the ``lb_req`` cycle and ``READ_LATENCY`` cycles, nine for the cell registers and eight for the
link) and three ``ref_clk`` edges (two synchronizer stages and the answer register). The first
edge of each clock adds up to one period of phase. With the launch edge at the end of cycle 1, the
answer register's edge falls 15.1 to 17.5 ``ref_clk`` periods after the start of cycle 0 for a cell
access at 90 MHz, and 9.8 to 11.7 periods for a link access at 150 MHz.

Every row of the table is measured in the register bus unit testbench (``tb_regbus``), which
records the ack cycle of every access it makes and checks each row's range: the identity
registers, 60 unmapped accesses, every time base register, every ``RX_DELAY`` offset, five mapped
offsets each of targets 3 and 4, 20 cell and 20 link accesses with the far clocks at 90 and 150 MHz
and unrelated phases, and a time-out. Its synchronizers resolve at once. A synchronizer that
resolves late adds up to one far and one ``ref_clk`` cycle, so a cell access can take up to 19
cycles and a link access up to 13.

Identity
--------

``RELEASE`` and ``COMMIT`` identify the build inputs an image was made from. The build inputs are
``rtl/``, ``flow/``, ``constraints/``, ``mk/``, the ``Makefile`` and ``RELEASE``. Before every
synthesis ``flow/identity.py`` reads them and hands them to Yosys as the ``regbus`` parameters:

* the release number comes from the file ``RELEASE`` at the top of the repository, one line
  ``major.minor`` with each part from 0 to 255 (``1.0`` gives 32'h0100_0000);
* ``COMMIT`` holds the first eight hexadecimal digits of the last commit that changed a build
  input (``git log -1 --format=%H --`` and the paths above);
* ``RELEASE`` [0] is set when ``git status --porcelain`` on the same paths lists anything,
  untracked files included.

A commit of documents, run records or tests therefore names the same image as the commit before
it. The synthesis script in the build folder holds the identity and the SHA-256 of every RTL file,
and it is rewritten only when its content changes, so such a commit leaves the netlist and every
place and route in place, and a new date on an unchanged file does too. ``make release`` writes
the commit that the image names into ``release.txt`` beside the commit of the checkout.
``make top-identity-test`` checks all of this in a scratch clone.

Synthesis stops with an error when the tree has no ``.git``, when git fails, or when the
``RELEASE`` file is missing or malformed, so an image never carries zeros in place of its identity.
A shallow clone whose oldest commit is the last one found for the build inputs cannot tell when they
last changed. ``COMMIT`` then names ``HEAD``, which holds the same inputs, and ``make release``
refuses such a clone.

Simulation uses the defaults of ``regbus``, 32'h0100_0000 and 32'h0000_0000.
