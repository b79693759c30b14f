Interface
=========

The appliance shows captured frames only as records on the LVDS link, and its state only through the
register bus. This note gives what can be seen at those ports, complete enough to verify the design
from. Field layouts are in *Unit interfaces and data formats*, and the numbers derived from them are
in the *Specification*.

Capture ports
-------------

Each capture port takes RGMII from its PHY. RXC runs at 125 MHz. RX_CTL carries RX_DV on the rising
edge and RX_DV xor RX_ER on the falling edge, and RXD[3:0] carries the low nibble of a byte on the
rising edge and the high nibble on the falling edge. The PHY's internal receive delay is assumed on,
so data and control are centred on the clock edges at the pins. Each data and control input passes
a DELAYF, which starts at the port's budget setting after a reference reset and can be moved one tap
at a time through the port's ``RX_DELAY`` register (*Unit interfaces and data formats*, Register
bus). A frame that arrives while its port's delay steps can fail its FCS (``DROP_CRC``) or lose its
SFD and not be counted. The host centres each port as the *Specification* describes (Centring at
manufacture), and the image keeps no setting across a reference reset.

.. list-table::
   :header-rows: 1

   * - what arrives
     - what the appliance does
   * - RX_DV rises, bytes of 8'h55, then 8'hD5
     - the frame starts after 8'hD5, and its stamp is the port's time copy in the cycle that takes
       8'hD5
   * - 8'hD5 with no preamble before it
     - taken as the SFD, as above
   * - RX_DV rises and another byte comes before an SFD
     - the burst is ignored up to the fall of RX_DV and is not counted
   * - RX_DV falls
     - the frame ends, and its length counts every byte after the SFD
   * - RX_ER on any byte of the burst from its first through the SFD, or on one of the first 9,018
       bytes after the SFD
     - dropped (``DROP_ABORT``). RX_ER in a burst that ends without an SFD changes nothing, and the
       burst is ignored and not counted
   * - FCS wrong
     - dropped (``DROP_CRC``)
   * - fewer than 64 bytes
     - dropped (``DROP_RUNT``)
   * - a 9,019th byte arrives
     - the frame is closed and dropped (``DROP_OVERSIZE``). The rest of the burst is ignored however
       long it lasts, and the port stops holding the merge.
   * - the crossing FIFO runs out of room inside a frame
     - the frame is closed early and dropped (``DROP_ABORT``)
   * - the crossing FIFO has no room at the SFD
     - the frame is skipped whole (``DROP_OVERFLOW``)
   * - a good frame
     - one record on the link, unless the buffer has no free cell or the descriptor FIFO no slot at
       the moment it is needed (``DROP_NO_CELL``, ``DROP_NO_DESCRIPTOR``). A frame refused a cell
       is counted when its end word arrives, so one that is cut before then counts as cut
       (``DROP_LOST_CLOCK`` or ``DROP_FLUSH``) and one whose end word is bad counts its bad cause
   * - RXC stops
     - a frame whose last byte RXC has not followed by 6 cycles is dropped (``DROP_LOST_CLOCK``),
       one whose SFD it has not followed by 4 rising edges is not seen unless RXC runs again before
       the receive reset, and the port is marked down after 0.5 us (see Lost clock)
   * - RX_DV low between frames with any data (in-band status) or with RX_ER (carrier extension,
       false carrier)
     - ignored

Frames are accepted back to back with a gap of one byte time or more. A frame that starts one idle
byte after the previous one is still stamped in the cycle that takes its SFD. The capture ports
accept frames of any length from one byte, and only good frames of 64 to 9,018 bytes leave as
records. An SFD followed at once by the fall of RX_DV is a frame of zero bytes (``DROP_RUNT``).

A frame's stamp is the time base at the SFD's first edge at the pins, the RXC rising edge that
carries the low nibble of 8'hD5, plus 20 ns, within +/-16 ns. One constant serves every capture
port. It does not depend on the port's receive delay setting, and the clock insertion of a side port
moves its stamps by under 1 ns. *Specification*, Stamp offset, derives it and gives the routed
toggle delay for which the bound holds on the device.

Link
----

The link is the only output of captured data. Its word, idle, record and pair formats, and the
credit rule, are in *Unit interfaces and data formats*. The far end sees the following.

* Each ``link_sclk`` cycle carries one 64-bit word, the idle word or a word of a record. A record's
  words are consecutive and start with header word 0.
* Records arrive in non-decreasing order of (stamp, port). No record arrives while a frame that
  started earlier can still arrive.
* A record arrives within 100 us of its reference time, judged as described below.
* The sequence number in header word 0 counts records since the cell domain's reset. Records already
  in flight at a cell reset keep the old numbering. After a link restart the gap in sequence numbers
  equals the number of records lost.
* The link uses no more credit units than it has been given since its last reset.
* After a link reset, power-up included, the link sends the restart sequence and starts again
  from zero credit, as *Unit interfaces and data formats* describes.

The latency bound is judged as follows:

* A record's arrival is the time its header word reaches the far end.
* Its reference time is the later of the frame's last byte and the last byte of every frame that
  started before it. Among frames that left as records, "started before" is their order on the link,
  which is stamp order. A frame that left no record counts by its SFD time.
* An oversize frame counts up to its 9,019th byte, and a frame cut by a stopped clock up to the stop.
* Time in which the link lacks credit for the next record is not counted.
* A credit stall leaves a backlog, the records that queued while the link had no credit. The
  backlog ends at the first idle word that the link sends after the stall while its credit covers
  the longest record (142 units), or every unit of a far end whose buffer is smaller. The bound is
  not judged for a record whose time from reference to arrival overlaps the time from the start of
  a stall to the end of its backlog. Every other record is judged.
* The backlog ends within 1.05 ms of the end of the stall. A full buffer holds at most 2,048
  records of 64-byte frames, 163,840 bytes, and the output FIFO 8,192 bytes more. At the worst
  record load of 1,035 MB/s the link has 165 MB/s to spare, so the backlog drains in
  172,032 bytes / 165 MB/s = 1.04 ms.

Register bus
------------

The register bus is reached from the management port's command protocol (*Management port*), whose
command engine is the only master in the design. Addresses, fields and access types are in *Unit interfaces and data
formats*, and access times under Register bus timing in the *Specification*. Reads of counters are
taken from a snapshot copy that one register write makes at one cell cycle, and a port counter is
64 bits wide (*Unit interfaces and data formats*, Cell registers). The same write freezes the
per-port histograms, whose frozen copy is read through target 5 or the command protocol's
``HIST_READ`` (*Unit interfaces and data formats*, Histogram registers, and *Specification*,
Histograms).

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - unmapped address, an unmapped offset of the cell, link or histogram target included, or
       targets 6 to 15 and unmapped offsets of 3 and 4
     - reads zero with ``rb_err`` set and has no side effect. The decoder answers itself, also while
       the cell or link domain is in reset.
   * - a write to a read-only register
     - ignored and acknowledged without error
   * - access to the cell or link domain while that domain is in reset or initializing
     - answered with ``rb_err`` and no side effect. A request launched just as the domain starts
       initializing is refused by the far side within the normal access time.
   * - a bridged access that times out
     - ``rb_err``. The bridge then answers every access with ``rb_err`` until the late acknowledge
       arrives or the bridge is reset as a unit. An access answered with an error is not performed
       later. This last rule can fail if the far clock stops without a far reset and restarts within
       two far cycles of the time-out.
   * - access in the first cycle after the reference reset ends
     - the reference registers answer normally
   * - access in the first cycle after the link reset ends
     - ``rb_err`` until the bridge has seen the link ready, a few ``ref_clk`` cycles. The link is
       ready from the cycle after its reset falls and accepts ``CREDIT_GRANT`` during the restart
       words.
   * - access in the first cycle after the cell reset ends
     - ``rb_err`` until the free list is initialized, and for target 5 also until every histogram
       bin has been cleared
   * - a new request in the cycle after ``rb_ack``
     - accepted

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write slot and a read slot in one cycle, on one bank or one cell
     - both are performed, because writes use EBR port A and reads port B. A read of the word being
       written returns the old word in the grant cycle, is undefined one cycle later, and returns the
       new word from ``WR_TO_RD`` cycles after the grant. Reassembly reads a cell only after the
       write of its last word was granted ``WR_TO_RD`` cycles earlier.
   * - two or more writers ask for a write slot
     - round-robin, one grant a cycle
   * - two or more writers ask for a cell in one cycle
     - round-robin, one grant a cycle. A writer that finds no cell drops its frame.
   * - allocation and a free in one cycle
     - both happen. A freed cell enters the free FIFO and is handed out only after every cell ahead
       of it.
   * - a grant's link write and a walk of the same entry
     - the walk returns the new link from two cycles after the grant. Reassembly walks a chain only
       after its descriptor is released, long after its last grant.
   * - a free from reassembly and a cell from the discard walker in one cycle
     - reassembly's free is written to the free FIFO first, and the walker's cell waits in the give
       queue
   * - discard requests from several writers in one cycle
     - round-robin, one chain a cycle. The free count grows by the chain's length in the cycle of its
       grant.
   * - reassembly's chain walk and the discard walker on the link-table read port
     - reassembly's walk is taken whenever ``walk_ready`` is high, and the walker uses the cycles
       that reassembly leaves free
   * - a walk during initialization or a flush
     - accepted and answered. A flush does not cancel walks in flight.
   * - equal stamps on several ports
     - the lower port's record leaves first
   * - two descriptors from one port back to back
     - released in push order, one every 6 cell cycles at most
   * - a horizon word right after an end word, into an empty descriptor FIFO
     - the port's key stays a placeholder at the frame's stamp until the descriptor reaches the head
       register, so no later record from another port overtakes it
   * - a port goes down while its descriptors are queued
     - the queued descriptors keep their keys and leave in order. Only the frame in progress and the
       frames still in the crossing FIFO are dropped.
   * - a register access to the cell domain and a flush
     - the flush wins, and accesses are answered with ``rb_err`` until the free list is initialized
       again
   * - ``PORT_RESET`` set while a frame is arriving on that port
     - the frame is dropped (``DROP_LOST_CLOCK``) and the port goes down as for a lost clock. Frames
       whose SFD falls while the port is down are not seen. The drain and the receive reset run to
       their end however briefly the bit was set, so the port is back within 7.2 us of the later of
       setting and clearing the bit. ``LOST_CLOCK_EVENTS`` counts every time the port went down, for
       a lost clock or for ``PORT_RESET``.
   * - a credit toggle in the cycle a record is started
     - both count. The record takes its units at once and the toggle is applied a cycle or two later.
   * - a ``CREDIT_GRANT`` write and a credit toggle
     - both count, and the credit saturates at 65,535
   * - two events on one histogram bin back to back
     - both are counted. The sequencer finishes one operation before it reads for the next.
   * - an event on a bin that the sweep has not reached yet, after a freeze, clear or load
     - the event copies and rewrites the bin as the sweep would, then adds one. The sweep later
       finds the bin's phase current and leaves it alone.
   * - an event on a bin that the sweep has already rewritten
     - an ordinary increment
   * - an event and a freeze, clear or load in one cycle
     - the boundary is the counters' boundary. An event whose counter event falls in cycle W or
       earlier belongs to the old interval.
   * - an event on a bin that holds 2^35 - 1
     - not counted, and the histogram's live saturation flag is set
   * - a register read of a frozen bin and the sequencer on one EBR
     - the read takes the read port of every EBR for one cycle and every sequencer waits a cycle.
       While a histogram sweep runs the read leaves the EBRs to the sequencers instead. The read
       always answers four cycles after ``lb_req``.
   * - a ``COUNTER_CONTROL`` write while the sweep runs
     - ignored for counters and histograms, as while the counter copy runs
   * - a read of a frozen bin or ``HIST_FLAGS`` [15:0] while ``COUNTER_CONTROL`` [8] is set
     - undefined value
   * - an event while the bins are cleared after the cell reset
     - not counted, and counted in ``HIST_MISSED``
   * - ``HIST_READ`` while another command changes ``HIST_SELECT``
     - cannot happen, because the command engine performs one command at a time. A ``HIST_READ``
       leaves ``HIST_SELECT`` at its histogram.
   * - a second ``CREDIT_GRANT`` within two ``link_sclk`` cycles of the first
     - the second would overwrite the first. The bridge cannot issue two writes that close together.

Lost clock
----------

A port whose RXC stops is marked down within 0.5 us. Its merge key is infinity within 1 us, its
partial frame's cells are back in the free count within 5 us, and its queued descriptors leave in
order. The port comes back when RXC has run regularly for 11.4 us, and its first record follows its
first time reload.

A frame is complete once RXC has run 6 cycles after its last byte. If the clock stops sooner, the
frame is dropped (``DROP_LOST_CLOCK``). A frame whose SFD RXC has not followed by a rising edge is
not seen and not counted. With 1 to 3 such edges the frame is also not seen if RXC stays stopped
until the receive reset (*Units*, Lost clock), and is dropped (``DROP_LOST_CLOCK``) if RXC runs again
before it. Cycles are counted at the pins as the rising RXC edges after the falling
edge that carries the high nibble of the last FCS byte (the first of them samples RX_DV low) or of
the SFD. The sixth edge after the last byte writes the frame's end word into the crossing FIFO, and
the fourth after the SFD its start word. Both counts rest on the project's IDDRX1F model.
A complete frame is still dropped (``DROP_LOST_CLOCK``) if the port is marked down before the ingress
writer has queued it (*Specification*, What the protocol models settled).

At the link and the management port this shows as follows.

* A record that only the stopped port held back, a frame of another port that started after the
  stopped port's cut frame and ended before the stop, reaches the far end with its last word within
  5 us of the stop plus its transfer from the merge and the link time of the records ahead of it
  (*Specification*, Lost clock at the far end). The link must have credit throughout.
* ``FREE_COUNT`` read after that shows 2,048 less the cells lost to link-table errors and less the
  cells that other frames hold at that moment. The cut frame holds none.
