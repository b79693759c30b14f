Design review
=============

Each row is a fault in the plan shown by a concrete failing case, with its fix and the test or run
that covers it. Rows DR-01 to DR-10 come from the first review of the plan, DR-11 to DR-15 from a
second pass over the plan, DR-16 to DR-18 from the protocol models, DR-19 to DR-21 from a review
of a changed clock plan (buffers of the global clocks, one bridged edge clock, receive crossing with
its block RAM on the cell clock), and DR-22 to DR-26 from a review of the link moved to the left
side (one forwarded clock, one edge clock in banks 6 and 7). DR-30 to DR-34 are the hazards of the
port counters kept in block RAM with a snapshot copy, and DR-35 to DR-39 those of the run-time
receive delays, each listed when the change was planned. DR-40 to DR-44 record faults found in
the stamp and lost-clock checks of the top-level testbench and in its netlist run. DR-45 to DR-49
come from a review of the reference clock's path into the PLLs and of the external interface
budgets, DR-55 to DR-59 from the flash image that the Trellis tools write, DR-60 to DR-64 from the
host tool, and DR-65 from the time base run over real seconds. H1 to H5 come from a review of the
histogram upgrade against the requirements and the released base image, and DR-66 to DR-68 from the
first work on it. A covering test that is not yet
written or not yet passing is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Port 2 holds descriptors at 1,000 and 1,672 ns, port 4 at 1,300 ns. With a three-level compare
       tree the results in flight after the 1,000 ns release still name port 2, so the same record leaves
       twice or 1,672 ns overtakes 1,300 ns.
     - high
     - a release clears every valid bit in the tree and holds the popped port's key as a placeholder until
       its next head is in place
     - pipeline model (``model/alloc_pipe.m``, planted bug without the invalidation); testbench case ``equal_stamps`` (107 records back to back from one port); cell unit test of back-to-back releases
   * - DR-02
     - A time reload arrives 16 to 24 ns old, so a copy that never goes backwards refuses every reload and
       a port at +100 ppm drifts by 100 us a second.
     - high
     - reloads carry a crossing compensation; the copy holds while a reload is below it; the time base is
       kept over a reference reset
     - testbench cases ``ppm_drift`` (+/-100 ppm over 5 ms, stamp bound checked) and ``ref_reset``; capture unit tests at +/-100 ppm; a negative PPS error slewed with time never going back in case ``pps_step_slew`` and the PPS unit tests
   * - DR-03
     - Nine receive clocks and the reference need clock-capable pins, but the top banks have only four
       PCLKT pins and the bottom none.
     - high
     - ten clocks on the four top and six side PCLKT pins, RGMII data on top and bottom, the conflict
       recorded with its arithmetic
     - ``make lpf-check``; pin table in the pin and bank plan; first full place and route (every clock from its PCLKT pin)
   * - DR-04
     - A 12,000-byte frame on port 5 holds its horizon for 96 us while seven ports of 65-byte frames take
       20.6 cells/us; the buffer is empty of free cells at 91 us and every writer waits, for good with a
       jabbering PHY.
     - high
     - the capture port closes a frame at 9,018 bytes with an oversize end word and resumes horizon words
     - testbench case ``errors_full_load`` (oversize and jabber frames under full load on the other ports); capture unit tests of a 12,000-byte and an endless jabber frame
   * - DR-05
     - A cell reset alone clears the crossing FIFO's read pointer while the write pointer stays at 300, so
       290 old words are read again; a toggle bridge sees a false request after a one-sided reset; a
       record on the link loses its tail.
     - high
     - every FIFO and bridge is reset as one unit; the link completes a cut record with filler
     - testbench cases ``cell_reset``, ``port_reset``, ``link_reset`` and ``ref_reset``, each in mid-traffic with an access in the first cycle after release; FIFO unit test with each side reset alone
   * - DR-06
     - Port 3 holds 88 descriptors when its clock stops behind a jumbo on port 0; a key of infinity hides
       them and the free count settles at 1,872.
     - high
     - infinity replaces only the placeholder; queued descriptors keep their keys
     - testbench case ``lost_clock_queued``
   * - DR-07
     - A register read into a stopped receive domain never acknowledges and hangs the only register-bus
       master.
     - medium
     - no register targets in receive domains; bridges answer with an error on far reset or time-out
     - no register target lives in a receive domain; register-bus unit tests of far reset and time-out; register reads during the lost-clock cases and after ``PORT_RESET``
   * - DR-08
     - A 9,016-byte record is longer than the output FIFO, so its header is on the link before a
       double-bit link error at cell 70 is found; ending the record short makes the far end misframe.
     - medium
     - the record keeps its declared length with filler, the next header carries the error bit, a counter
       and an alarm; a flush recovers the cells
     - testbench case ``lt_errors`` (double-bit error injected in the middle of a jumbo record, padding, flag, counter and alarm, then a flush)
   * - DR-09
     - A port loses RXC at byte 8,960 of a jumbo; 2 us of detection and a 140-cell walk at 3 cycles a cell
       take 8.7 us.
     - medium
     - detection in 0.5 us; the merge is released at once; see DR-14 for the cells
     - testbench case ``lost_clock_last_cell`` (detected +0.62 us, merge released +0.44 us, cells back +0.86 us)
   * - DR-10
     - One corner PLL cannot drive the far side's edge clocks without ECLKBRIDGECS, and a second PLL would
       need a thirteenth global clock.
     - medium
     - the bridge is shown routed in the first place and route before the pin file is frozen
       (superseded by DR-20, the bridge is no longer used)
     - clock-plan probe and the first full place and route (``ECLKBRIDGECS`` routed on dedicated wires)
   * - DR-11
     - The far end withholds credit for 150 us; eight ports of 65-byte frames use all 2,048 cells in 87 us;
       a writer that waits for a cell fills its crossing FIFO, loses end words and can hold the oldest
       frame while newer frames take every freed cell.
     - high
     - a writer never waits for a cell or a descriptor slot: the frame is dropped whole and counted, and its
       horizon advances
     - testbench case ``credit_stall`` (no credit for 150 us, drops accounted); cell unit test of a full buffer
   * - DR-12
     - Port 0 pushes its descriptor at 1,000 ns into an empty FIFO and reads a horizon word of 1,600 ns the
       next cycle; the descriptor is not yet in the head register, so port 1's 1,100 ns is released first.
     - high
     - from the push until the descriptor is in the head register the key is a placeholder at its stamp;
       a push into an empty FIFO goes straight to the head register
     - cell unit test of a horizon word right after an end word into an empty descriptor FIFO; message model (``model/merge_msg.m``) with the placeholder removed as a planted bug
   * - DR-13
     - The link domain alone is reset 100 bytes into a jumbo while the far end holds 200 of 256 units;
       reloading 256 units overruns the far end, and the far end keeps counting the cut record's bytes.
     - high
     - after a link reset the link sends a restart pattern and starts from zero credit; the far end drops
       its partial record and returns its free space; reassembly skips the cut record's remainder
     - testbench case ``link_reset``; link unit test of restart and cut-record filler
   * - DR-14
     - The shared PHY reset stops all eight receive clocks with a maximum-length frame in its last cell on
       each; returning 1,128 cells one a cycle takes 12.5 us, over the 5 us limit.
     - medium
     - the discard path takes a whole chain in one cycle and adds its length to the free count at once; the
       walk back into the free FIFO follows lazily
     - testbench case ``lost_clock_all_ports`` (eight ports at once, 1,128 cells back +1.04 us); allocator unit test (eight 141-cell chains back in the free count after 9 cycles)
   * - DR-15
     - A bridge times out on a read while the cell domain initializes, leaving request and acknowledge
       toggles unequal; the next access flips the request back, sees them equal and reports success for a
       write that was never done.
     - medium
     - after a time-out the request toggle is kept and every access answered with an error until the late
       acknowledge arrives or the bridge is reset as a unit; a domain that is initializing answers with an
       error at once
     - register-bus unit test: a read refused at once while the far domain initializes, a read that times out
       against a stopped far clock, then a write, which must not report success unless it was done
   * - DR-16
     - Found by the pipeline model. The free count stated as free FIFO plus prefetch plus pending chains
       misses a free-FIFO read in flight, so it reads 2,047 in the first cycles after initialization and
       whenever a refill is in flight while idle.
     - medium
     - the allocator keeps the free count as a counter of owned cells
     - pipeline model (``model/alloc_pipe.m``, free count full when idle); allocator unit test
   * - DR-17
     - Found by the pipeline model. Two writers ask for a cell in the same cycle; one grant is given,
       and the pipeline statement had no stall for the loser, which would either drop a frame with cells
       still free or double-grant.
     - medium
     - the losing writer waits a cycle with ``alloc_empty`` low; this is stated as a stall
     - pipeline model; allocator unit test with eight writers asking at once
   * - DR-18
     - Found by the message model. At a receive reset, skips still held at the capture port and frames
       written after the port was marked down are lost without any counter.
     - low
     - none in the design; the rule that every frame is counted states the exception and the testbench
       treats frames near a receive reset as uncertain
     - message model (settles every frame once or as lost at the reset); testbench cases ``port_reset``
       and ``lost_clock_last_cell``
   * - DR-19
     - nextpnr routes a global that also reaches a block RAM clock or a PLL input only on globals 0
       to 7, hands out globals in its own buffer order, and gives a clock that reaches only clock
       inputs the lowest free global too. With the buffers of ``ref_clk``, ``cell_clk`` and
       ``link_sclk`` written in ``clock_gen``, nextpnr routed its own buffers of the nine pin clocks
       first on globals 0 to 8, and ``cell_clk`` and ``link_sclk`` got no global, while nextpnr
       exited 0. The first full place and route had already lost ``cap_rxc[0]``, ``cap_rxc[1]``,
       ``cell_clk`` and ``link_sclk`` the same way.
     - high
     - the buffers of the nine pin clocks are written in the top level and put first in the netlist
       by ``flow/floorplan.py``, so nextpnr's own buffers for ``ref_clk``, ``link_sclk`` and
       ``cell_clk`` are routed first; the receive crossings and the management receive FIFO keep
       their block RAM on ``cell_clk`` or ``ref_clk``; ``flow/report.py --globals`` fails a run with
       a clock that has no global route
     - every ``make pnr`` seed (report check, seen failing on the first full run); placement run of
       this plan: ``ref_clk``, ``link_sclk`` and ``cell_clk`` on globals 0 to 2, all twelve routed
   * - DR-20
     - With one bridged edge clock for both halves, nextpnr puts the CLKDIVF on the right, so the left
       half meets a system clock divided from the far end of the bridge wire. The unbounded
       SCLK-to-ECLK transfer moves from the right half to the left, with at most 0.41 ns left against
       the half ECLK period by the wire estimate of *Interface timing budgets*. The first plan
       has the same unknown on the right half, and a CLKDIVF a side needs a thirteenth global.
     - high
     - every output pair moves to banks 6 and 7, with one forwarded clock. One ECLKSYNCB drives bank 6
       ECLK0 and, through the neighbour input, bank 7 ECLK0, and the one CLKDIVF divides bank 6
       ECLK0, so no bridge is used. The credit pair moves to bank 3. The bank 7 leg is assumed to stay
       within bank 6's own spread, and a whole-word shift of bank 7 is absorbed by its own frame pair
       (DR-22)
     - ``make top-probe`` and ``make pack-only`` (one ECLKSYNCB, no ECLKBRIDGECS); ``make lpf-check``;
       ``report.py --edge-config`` on every ``make pnr`` seed; link unit and top-level testbenches
   * - DR-21
     - ``phy_rst_n`` was the inverse of ``ref_rst``, so case ``ref_reset`` would reset all nine PHYs
       on a board and stop every receive clock, which the testbench PHY models do not show.
     - low
     - ``phy_rst_n`` follows the board reset and ``PHY_CONTROL[0]`` only
     - top-level case ``ref_reset``; management register test of ``PHY_CONTROL``
   * - DR-22
     - With one frame pair, lanes 0 to 6 in bank 7 have nothing to realign them by. A copy of the
       link unit testbench with the bank 7 edge clock 0.10 ns behind bank 6 loads their words one
       ECLK early, two bits ahead of the clock and frame, and fails 9 of 17 checks with no record
       good. The first plan's far end absorbed such a shift by each half's own frame pair.
     - high
     - a frame pair in each bank (lanes 0 to 5 with frame pair 1 in bank 7, lanes 6 to 15 with the
       clock and frame pair 0 in bank 6, all 19 usable left pairs taken), the far end cutting each
       bank's lanes on its own pair and joining the banks word by word
     - ``make link-test`` at a bank 7 edge-clock delay of 0, 100, 400 and 900 ps; unit check "banks 6
       and 7 carry the same words" and its plant ``frame-1-early``; ``make lpf-check`` per bank
   * - DR-23
     - The ECLKSYNCB STOP is tied low. The CLKDIVF leaves reset at PLL lock on a running edge clock,
       and the 18 ODDRX2F leave reset from ``link_rst`` over untimed fabric routes spanning rows 11
       to 89, again on every link reset alone in mid-traffic. Nothing shows that every ODDRX2F loads
       on the same edge.
     - medium
     - a start-up sequence on ``ref_clk`` stops the edge clock, resets the CLKDIVF and the gearing,
       releases the reset and then the stop, at lock and after every link reset alone. The forwarded
       clock pattern comes from a register that ``link_rst`` clears, so the clock pair stops at a word
       boundary
     - ``make top-start-test`` (lock and six link resets, the order checked on the primitive models)
       with ``make top-plant`` plants 12 (STOP never asserted) and 13 (STOP released before the
       reset); top-level cases ``link_reset`` and ``short``. The order follows the vendor start-up as
       recalled, not a stored document
   * - DR-24
     - ``flow/report.py --edge-banks 6,7`` passes a routed probe with two ECLKSYNCB (exit 0), and
       would pass a bridge leg into bank 7 or a CLKDIVF on bank 7 ECLK0.
     - medium
     - ``report.py --edge-config`` reads the routed configuration and requires ECLKSYNC0 of bank 6
       alone, the neighbour arc into bank 7 ECLK0, the CLKDIVF on bank 6 ECLK0 and no bridge arc
     - ``make top-plant`` plants 10 (two ECLKSYNCB) and 11 (a bridge arc); every ``make pnr`` seed
   * - DR-25
     - The link skew budget gives the bank 7 edge clock 0 ns and allows it up to 0.49 ns less jitter,
       but a 0.10 ns lag already shifts whole words (DR-22), and the testbench delays bank 7 by a
       0.40 ns figure that is not in the budget.
     - medium
     - the budget states the bank 7 sub-bit lateness as its own assumed row (0.40 ns) and the
       load-edge condition as a separate assumption, now absorbed by the frame pair of each bank
     - lane-skew budget of the *Specification*; the testbench's 0.40 ns taken from it
   * - DR-26
     - Lanes took H3 (PCLKT6_1), K2, K5 and C2 (input of the corner PLL that holds the link PLL), so
       the frozen pin file leaves no clock-capable pin and no LVDS pair free on the left.
     - low
     - stated in the pin and bank plan; no requirement needs a further clock pin
     - ``make top-pins-check``
   * - DR-30
     - A frame of port 3 is queued at the inputs of ``cell_regs`` in cycle W + 1, the cycle after the
       snapshot write, and reaches the deltas through the input register in cycle W + 2. A move one
       cycle late would put it in the copy although it came after the snapshot cycle, and the next
       snapshot would count it again. A move that kept the delta would count its events twice.
     - high
     - the move happens in the strobe cycle W + 1. It takes each delta with the registered events of
       cycle W, and the delta restarts from zero, so events from cycle W + 1 on count after the
       snapshot
     - counter store unit check "copy holds the load value and every event up to the write cycle"
       with plants S7 and S8, and the delta assertion with plant S3; ``tb_counters`` checks of events in
       the write cycle and the next cycle with plants P1 to P16; top-level case ``counters_snapshot``
   * - DR-31
     - A load is written while the sweep has just issued the normal visit of port 2 counter 5. That
       visit writes the old total plus its delta four cycles later. A load pass that began at port 0
       would write the load value first and then lose it to the late write.
     - high
     - the pass starts where the sweep stopped, so the counters with a write in flight are visited
       last, more than 90 cycles after their write has landed
     - counter store unit check "copy holds the load value and every event up to the write cycle"
       with plant S2; ``tb_counters`` load and carry checks; top-level
       cases ``counters_snapshot`` and ``counters_carry``
   * - DR-32
     - After a snapshot the counter visited last in the copy pass keeps its live delta for 192 cycles.
       ``BYTES_QUEUED`` at the 14-bit length limit every cycle gains 3.1 M, which a delta sized for
       one 96-cycle sweep (21 bits) cannot hold.
     - high
     - every delta is sized for 256 cycles of its counter's most a cycle (9, 22, 14 and 19 bits),
       and a simulation assertion stops any run in which a delta would overflow
     - the assertion in every unit and top-level run, seen firing with plant S9; counter store unit
       test with every input at its largest value in every cycle and 200 passes back to back; ``tb_counters``
       with every input at its largest value in every cycle
   * - DR-33
     - A total of 32'hFFFF_FFF0 in its low word gains 32. The 64-bit add is split over two cycles,
       so a carry that is not kept with the low sum is lost and the counter falls back by 2^32. A
       host that read the low and high words of a live counter in two accesses would see a torn value.
     - medium
     - the carry is registered with the low sum and added into the high word in the next cycle.
       Hosts read only the snapshot copy, so both words of a counter come from one cycle
     - counter store unit check "counters carried past 2^32" with plant S1; top-level case
       ``counters_carry`` (a load just below 2^32)
   * - DR-34
     - A second snapshot is written 50 cycles into a copy pass. Its move would overwrite pending
       values not yet copied, and those events would be lost from the totals.
     - medium
     - a ``COUNTER_CONTROL`` write whose ``lb_req`` falls while [8] is set is ignored, and [8] stays
       set until the cycle after the last write of the pass has landed
     - counter store unit check "busy for exactly 102 cycles from the strobe" with plant S5; ``tb_counters``
       checks that writes at W + 4 and W + 102 are ignored and one at W + 103 is taken
   * - DR-35
     - The host writes 20 into the management port's ``RX_DELAY`` (``DEL_VALUE`` 55). Taps below the
       window cut the only command path, and the write that would move the delay back never
       arrives. Inside the window, a command that arrives during one of the 35 steps (4.5 us) can
       fail its FCS.
     - high
     - the write is acknowledged before its first step. The host writes only a centred tap from a
       sweep, writes the management port last and waits 20 us. A board reset returns the delay to
       ``DEL_VALUE`` through ``LOADN``, and the sweep of the management port relies on it
     - ``tb_rx_delay`` (the write acknowledged at least 2 cycles before the DELAYF sees its first
       ``MOVE``, from a request in each of the 16 frame cycles, and ``LOADN`` at a reference
       reset); ``rx_delay_sweep`` (the management port's delay moved inside its window over UDP
       while commands go on, and back at ``DEL_VALUE`` after a reference reset). The management
       port's sweep outside its window, recovered by a board reset, is open
   * - DR-36
     - Port 3 receives a 1,518-byte frame (12.3 us) while a write moves its delay by 10 taps. A step
       near an edge of the window shifts the sampling point inside the frame, so the frame fails
       its FCS (``DROP_CRC``), or its SFD is lost and it is counted nowhere.
     - medium
     - the loss is stated in the interface note. Centring moves the delays only while the generators
       are idle, and every setting is applied before traffic
     - ``rx_delay_sweep`` (moves of 10 and 15 taps inside the eye under back-to-back 1,518-byte
       frames lose none; a move across the eye's edge under traffic, a bad case of
       ``make tb-plants``, loses frames uncounted and to ``DROP_ABORT``). A step near a real
       window edge is open, because the DELAYF and IDDRX1F models have no setup or hold window
   * - DR-37
     - ``DIRECTION`` and ``MOVE`` reach the DELAYF over separate routes, 3.5 to 4.3 ns each in a
       small probe on the top edge and more from a register at the bus across the die. Changed in
       the same cycle, a ``MOVE`` can meet the old ``DIRECTION`` and step the wrong way, and the
       count of ``RX_DELAY`` [14:8] then differs from the DELAYF by two taps.
     - medium
     - ``DIRECTION`` is set a cycle before ``MOVE``, and both pass a ``ref_clk`` register beside
       the pins. The stage-to-DELAYF path is a crossing into the receive clock, bounded at 8 ns by
       ``flow/crossings.py``. The DELAYF model flags a ``DIRECTION`` change less
       than 4 ns before ``MOVE`` or while ``MOVE`` is high
     - ``make top-plant`` plant 17; the crossing check of every ``make pnr`` seed; ``tb_rx_delay``
       (``DIRECTION`` a cycle ahead of four cycles of ``MOVE`` at every DELAYF, no model
       violation, plants ``move_with_direction`` and ``reversed``)
   * - DR-38
     - The DELAYF has no read-back. A ``MOVE`` pulse shorter than the part needs, a figure we did not
       find, is missed by the DELAYF but counted by ``rx_delay_ctrl``, so [14:8] names a tap the
       DELAYF does not hold and a sweep reports its window shifted.
     - medium
     - ``MOVE`` stays high 32 ns and low 88 ns, both assumed ample. [17] shows ``CFLAG``, so a move to
       either end of the range shows a count that slipped. A reference reset realigns the count and
       the DELAYF through ``LOADN``
     - primitive test and ``make top-plant`` plant 18 (model steps); ``tb_rx_delay`` ([17] set at
       taps 127 and 0 and clear one step away; plant ``slip``, a DELAYF that stops one tap short,
       leaves [17] clear at 127). A ``MOVE`` too short for the real part is open, since its figure
       is assumed
   * - DR-39
     - A board reset during capture loads every DELAYF with ``DEL_VALUE`` in one jump and sets every
       target back. A board centred at manufacture silently returns to its budget settings, which
       leave the side ports 0.076 ns at the assumed corners, and a frame arriving at the jump can
       fail its FCS.
     - medium
     - the host writes a nonzero ``SCRATCH`` after applying the saved taps, and applies them again
       whenever ``SCRATCH`` reads zero (*Specification*, Centring at manufacture)
     - ``rx_delay_sweep`` (after a reference reset port 0 reads ``DEL_VALUE`` 59 and loses every
       frame until its tap is written again, ``SCRATCH`` reads zero and the management port reads
       55). A frame arriving at the jump is not tried
   * - DR-40
     - The stamp offset was taken in each run as the middle of its first 64 stamp errors, so a build
       whose stamps all moved by 30 ns passed every case, and a user had no figure to subtract.
     - high
     - one constant of the design, 20 ns after the time base at the SFD's first edge at the pins,
       derived from the receive pipeline and judged in every case
     - the stamp check of every case (``stamps within 16 ns of the design's offset``); bad case
       ``ppm_drift`` with ``stamp_offset 37ns`` in ``make tb-plants``
   * - DR-41
     - The stamp was specified as the time base at the SFD plus P - 8 ns with a 16 ns wide window for
       a late synchronizer. With d = 0, as in simulation, and the PPS terms a stamp lies up to
       25.19 ns after the time base at the pins, 17.19 ns above that offset, and ``pps_lock_fast``
       measured 24.45 ns.
     - medium
     - a late first flop only moves r1 to the next edge, so the window is 8 ns wide; the constant is
       the window's centre at d = 0 (20 ns), and the routed bound of ``time_toggle`` becomes under
       10.81 ns
     - stamp check of ``pps_lock_fast`` and ``ppm_drift``; the routed d is open, no script reads it
   * - DR-42
     - Recovery from a lost clock was judged on the merge's ``port_off`` and on stand-in polls. In
       ``lost_clock_last_cell`` the held record taken 5 us late at the far end (plant ``release``)
       fails only the new far-end check, and a delay of up to 99 us after the merge would still pass
       the 100 us latency bound.
     - medium
     - the first record that only the stopped ports held back must reach the far end within 5 us
       plus its transfer, and ``FREE_COUNT`` read over UDP must show the cut frames' cells back
     - lost-clock cases and ``short``; plants ``release`` and ``lost_free`` and ``make
       tb-release-plant`` (merge released only at the receive reset, last word at +7.88 us); the same
       plant synthesized and run on the netlist fails the three far-end checks of ``short``
   * - DR-43
     - No lost-clock case had such a record: in ``lost_clock_queued`` every record after port 3's stop
       waits for port 0's jumbo until 102 us, in ``lost_clock_all_ports`` no other port has a frame,
       in ``short`` the stopped ports were inside frames of 182 and 214 bytes, and in
       ``mgmt_port_down`` port 3 stopped between frames.
     - medium
     - ``lost_clock_queued`` gains a second stop with a held frame, port 7 of
       ``lost_clock_all_ports`` sends a short frame before its own long one, each stopped port of
       ``short`` is cut inside a 4,000-byte frame, and port 3 of ``mgmt_port_down`` inside a
       6,000-byte frame
     - check ``far end judged for a clock stop of the case`` in every case with a stop
   * - DR-44
     - The netlist run left out its lost clocks and its cell and link resets. A force on the
       synchronizer input changes nothing in the flattened netlist, where that name is an alias, and
       a hold kept in a shell register stays high after its release.
     - medium
     - the shell forces the netlist's ``cell_reset_request`` and ``link_reset_request`` nets from
       hold nets, and ``--netlist`` judges lost clocks at the far end and reads ``CELL_STATUS`` and
       ``LINK_STATUS`` over UDP after a reset
     - ``make tb-netlist``; plants ``after``, ``release`` and ``lost_free`` with ``--netlist`` in
       ``make tb-plants``
   * - DR-45
     - ``ref_clk`` enters on E13, which reaches its DCC only through general routing (0.57 to
       1.10 ns), and both PLLs take CLKI from the ``ref_clk`` global. C2, a pad input of the
       upper-left PLL that holds the link PLL, carries lane 0. Nothing showed that the PLL input
       limits hold through that route.
     - medium
     - ``ref_clk`` stays on E13 and the limits are shown against the route: 0.25 ns of period jitter
       at CLKI against 1,000 ps for the link PLL and 4.0 ns for the cell PLL, 3.5 ns high time
       against 0.5 ns, data sheet figures assumed, and the jitter charged in the clock and link
       budgets. W2, the free reference pad of the lower-left PLL, was placed and routed and only
       lengthens the route into the DCC (2.35 ns), because nextpnr feeds every PLL from the global
       while ``ref_clk`` also clocks logic
     - ``make budgets`` (``io_delays.py --reference``), seen failing on the probe, whose PLLs take
       CLKI straight from the pad (``make top-plant`` plant 15); probe variants of the reference
       clock run record
   * - DR-46
     - nextpnr puts the first PLL of its cell order next to ``ref_clk``, and next to E13 is the
       upper-right PLL, which cannot reach the left edge clocks. A probe with the link PLL placed
       there stops with ``Unable to route edge clock source 'pll_link_clkop' to pin
       'edge_sync.ECLKI' using dedicated routing``. The link plan held only because the cell PLL
       came first in the netlist.
     - medium
     - ``flow/floorplan.py`` fixes the link PLL in the upper left and the cell PLL in the upper right,
       and stops when either is missing
     - floorplan run on a netlist with the link PLL renamed (fails); every ``make pnr`` seed
   * - DR-47
     - With the assumed period jitter charged, seed 2 of r7 misses ``link_sclk`` by 0.047 ns (0.003 ns
       before jitter) and ``ref_clk`` by 0.004 ns, so only the committed seed meets every
       clock. nextpnr's frequency figures carry no jitter term.
     - medium
     - the pin file constrains ``ref_clk`` at 127 MHz, so nextpnr times ``ref_clk``, ``cell_clk``
       and ``link_sclk`` with 0.126, 0.175 and 0.105 ns taken off their periods, at least each
       clock's jitter charge (*Clock and reset plan*, Jitter in the clock budgets)
     - ``make lpf-check`` (the constraint); every ``make pnr`` seed from release 1.0 on
   * - DR-48
     - TXC follows the duty cycle of ``ref_clk``. An oscillator at 45 %, which a 45 to 55 % part
       allows, gives TXC 3.6 ns high before the 0.15 ns of distortion along the route and the output,
       below the 45 % that RGMII asks at the PHY.
     - low
     - the board takes an oscillator at 48 to 52 % or better, which leaves 1.1 % above 45 %
       (*Interface timing budgets*, Management RGMII transmit)
     - budget only, nothing measured
   * - DR-49
     - The pin and bank plan stated that the lanes leave no spare clock-capable pin on the left
       (DR-26), but K3 and M6 (GR_PCLK) and W2 and W3 (the reference pair of the lower-left PLL)
       are free.
     - low
     - the plan's generator lists the free left pins with a clock or PLL function and the reference
       pads of every corner PLL
     - ``make top-pins-check``
   * - DR-55
     - The settings sector planned in the last 64 KB sector shares it with the jump bitstream that
       ``ecpmulti`` writes at 24'hFFFF00. The host tool's first erase at 24'hFF0000 removes the
       jump page, and the next cut update leaves a board that loads no image.
     - high
     - the settings sector is sector 254 (24'hFE0000), and sector 255 stays protected with the
       shipping image; ``flash_ctrl`` exempts only the settings sector (``SETTINGS_BASE``)
     - flash controller check "settings sector writable, its neighbours refused" and the jump
       table sector refusal, with plants ``settings-exception-dropped``,
       ``settings-exception-on-jump-sector`` and ``settings-program-end-unchecked``;
       ``flow/flash_image.py`` fails on any byte in sector 255 outside the jump page
   * - DR-56
     - ``ecpmulti`` writes every input again without its SPI mode command and points its next-boot
       address at the following image. A primary taken from its output boots from one data line,
       and the ``REBOOT`` after an update made from a running primary loads the shipping image
       instead of the new primary.
     - high
     - the primary slot holds ``ecppack``'s bitstream with ``--spimode qspi`` and ``--bootaddr
       0x000000``; only the shipping image, whose next boot is 0, is taken from ``ecpmulti``
     - ``flow/flash_image.py`` (SPI mode, MCLK code, multi-boot bit, ``BOOTADDR`` of both images
       through ``ecpunpack``); boot test "good primary boots in quad mode at 19.4 MHz";
       ``make flash-image-plant`` (one-line SPI mode refused)
   * - DR-57
     - The update procedure wrote page 0 last because it held the preamble, but behind the pad the
       preamble is at offset 11Dh in page 1, which was written first. A cut after page 1 leaves a
       preamble in front of erased frames, and the fall-back then rests on the frame CRC alone.
     - low
     - pages are written from the last down to page 0, so a cut leaves no preamble
     - boot test "update cut mid-image boots the shipping image" on the built image
   * - DR-58
     - At ``--freq 38.8`` half an MCLK period is 12.9 ns, less than the 15 ns that the flash output
       time, the board delay and the input setup need (assumed figures), so the device samples bits
       before they are valid. At 62.0 MHz the shipping image's 03h reads also exceed a generic
       part's 50 MHz limit.
     - high
     - ``--freq 19.4``, with 10.8 ns of setup margin
     - boot test with the flash's 9 ns output time and a 6 ns sample lead; ``make flash-image-plant``
       builds at 38.8 and at 62.0 MHz, and each boot test must fail
   * - DR-59
     - The installed ``ecpmulti`` stops with ``std::out_of_range`` when ``--golden`` has no further
       ``--address``. With a third image it runs, but the golden image's next boot then names the
       third image, so ``PROGRAMN`` from the shipping image would load it.
     - medium
     - the shipping image comes from a two-image run and only the jump page from a ``--golden`` run
       with a third copy at 24'hC00000
     - ``flow/flash_image.py`` checks the jump target and both next-boot addresses;
       ``make flash-image-plant`` (jump page aimed at 24'h900000 refused); boot test "fallback
       needs the jump page"
   * - DR-60
     - A host that starts each session at sequence number 0 from a fixed UDP port sends a ``WRITE``
       of ``SCRATCH`` with the number of the previous session's last command. The retry store
       matches address, port and number, so the board replays the old reply and the write is not
       performed.
     - medium
     - the host tool starts every session at a random 32-bit number and takes a new one for every
       command
     - ``make host-test`` (two sessions from one port) with ``make host-plants`` plant
       ``fixed_first_sequence``
   * - DR-61
     - Board settings placed in the last 64 KB sector of the flash (24'hFF0000) fall in the protected
       area, so every erase is refused, and an erase that got through would remove the jump command
       and with it the fallback to the shipping image.
     - high
     - the settings sit in sector 127, the last sector of the primary slot (*Flash layout and
       update*, Layout). The tool refuses an image that reaches 24'h7F0000 and any erase or program
       at 24'h800000 or above before sending it
     - ``make host-test`` with plant ``no_shipping_guard``; ``make host-rtl`` saves and applies the
       record through the RTL
   * - DR-62
     - The reply to an accepted ``REBOOT`` is lost and the host resends it. The resend reaches a
       board that is reloading and gets no reply, or the new image, whose retry store is empty and
       whose check flag is clear, and gets status 4, so a good update is reported as failed.
     - medium
     - the tool sends ``REBOOT`` once and settles a lost reply by reading ``ID``, ``RELEASE`` and
       ``COMMIT`` after the reboot wait
     - ``make host-test`` (reboot reply dropped) with plant ``reboot_resent``
   * - DR-63
     - An erase is answered only after the flash finishes, up to the 4 s time-out. A host with a 1 s
       reply time-out and three resends gives up after 4 s on an erase that then succeeds, and its
       resends occupy the second frame slot while the erase runs.
     - low
     - the tool waits 5 s for an erase reply before it resends (``--erase-timeout``)
     - ``make host-test`` (erase replies held back 0.4 s against a 0.15 s reply time-out) with plant
       ``erase_time_out_ignored``
   * - DR-64
     - A host that reads the counter copy in the access after the snapshot write reads it while
       ``COUNTER_CONTROL`` [8] is set and gets undefined values, so a rate computed from two such
       reads is wrong.
     - medium
     - the tool reads ``COUNTER_CONTROL`` until [8] is clear before any copy read, and fails after
       100 reads
     - ``make host-test`` (the server answers copy reads with 32'hDEADxxxx while the copy runs) with
       plant ``no_snapshot_wait``
   * - DR-65
     - With ``ref_clk`` at +50 and -50 ppm and a real one-second PPS, lock was set after 4 edges below
       1,000 ns, at 11 s, while the time was still 63 and 179 ns from true time. It then stayed outside
       the 16 ns stamp bound for 13.5 and 8.9 s with lock set. The shortened second of the top-level
       cases hid this.
     - high
     - the integrator still takes over after 4 edges below 1,000 ns, and ``PPS_STATUS[0]`` is set only
       after 4 of its edges in a row within 12 ns and cleared at the first edge outside, within 40 s
       of the first edge (*Specification*, PPS discipline)
     - ``make time-base-long``; PPS unit tests (lock rule model); cases ``pps_lock_fast`` and
       ``pps_lock_slow``
   * - H1
     - The freeze strobe reaches the unit at cycle S and a copy sweep starts at bin 0. At S + 40 port 4
       ends a 9,000-byte frame in bin 250, so a copy-on-write sets frozen N and live N + 1. At about
       S + 260 the sweep reaches bin 250 and copies N + 1 into the frozen bin, one more than the
       ``FRAMES_QUEUED`` snapshot implies. A lazy clear fails the same way, and a second strobe during
       a 256-bin sweep is undefined because the counters are free again after 102 cycles.
     - high
     - a phase bit in every live word (35-bit counts). The first touch of a bin, by the sweep or an
       event, copies and rewrites it and sets its phase, and the sweep leaves a bin with the current
       phase alone. ``COUNTER_CONTROL`` [8] covers the counter copy and the sweep, and a write while it
       is set is ignored for both (*Specification*, Histograms)
     - histogram unit test (events on bins ahead of and behind the sweep, a strobe during the sweep);
       case ``hist_jumbo_short`` (freezes written during the sweep of the one before)
   * - H2
     - A credit stall fills the buffer and port 2 loses frame k to ``DROP_NO_CELL``. The histogram
       counts it with its stamp, but the model sees stamps only in records and knows frame k's stamp
       from the stimulus only within +/-16 ns, so the intervals of frames k and k + 1 near 672 ns
       straddle a 64 ns bin edge about half the time. Flushed frames do the same.
     - high
     - the testbench takes every start stamp from the start words at the ingress writers and hands it
       to the model, which bins from it and checks each record's stamp against it
     - case ``hist_drops_flush``; every top-level case checks its histograms bin for bin
   * - H3
     - A port at +100 ppm with back-to-back 64-byte frames sees about one interval in 119 of 664 ns,
       and the stamp bound allows 640 ns. With the first bin edge at 672 ns the index is -1, so the
       event is lost or misfiled.
     - medium
     - the interval range starts at 512 ns with an underflow bin below it, and the bins below 1,024 ns
       are 64 ns wide
     - case ``hist_line_rate`` (ports at +100 and -100 ppm, checked bin for bin); writer unit test of
       the interval bins
   * - H4
     - The host freezes at cycle S and clears the live bins with a second write 36 to 45 cell cycles
       later. At line rate with 64-byte frames each port ends a frame every 60.5 cycles, so about five
       frames over eight ports fall in neither interval and the bin sums no longer equal the counters.
     - medium
     - one ``COUNTER_CONTROL`` write freezes and clears ([0] and [2]) or freezes and loads ([0] and
       [1]) at the counters' boundary cycle
     - case ``hist_line_rate`` (repeated freeze and clear, bin sums equal to the counter snapshot
       differences); histogram unit test
   * - H5
     - Stamps are 32-bit seconds and 32-bit nanoseconds. From (5 s, 999,999,700 ns) to (6 s, 372 ns)
       the interval is 672 ns, but a plain 64-bit difference gives 3.29 s and the overflow bin, once a
       second on every busy port.
     - medium
     - the interval is the seconds difference times 10^9 plus the nanoseconds difference, and a seconds
       difference of 3 or more gives the overflow bin
     - writer unit test (intervals across a second boundary); case ``hist_second``; the model computes
       intervals in 64-bit nanoseconds of its own
   * - DR-66
     - Release 1.0 counts ``DROP_NO_CELL`` at the refusal of a cell, before the frame's end word. A
       frame refused a cell whose FCS then proves bad is counted as ``DROP_NO_CELL``, and its length
       is not known, so the length histogram cannot count it and its bins cannot sum to
       ``FRAMES_QUEUED + DROP_NO_CELL + DROP_NO_DESCRIPTOR``.
     - medium
     - a refused frame is counted at its end word, as ``DROP_NO_CELL`` with a histogram event if its
       status is good and as its bad cause otherwise (*Specification*, Histograms, Counted frames)
     - writer unit test of the refusal; cases ``hist_drops_flush`` and ``errors_full_load`` (model
       with the same rule)
   * - DR-67
     - ``make release`` on a clean clone of the release 1.0 head stopped on seed 1 with ``ref_clk`` at
       125.30 MHz of 127, the only change from the recorded run being the ``COMMIT`` constant. The
       7.98 ns path ran from the bus's flash address register through the flash unit's read select and
       the management register decode and back into the bus, 6.33 ns of it routing.
     - high
     - every reference register unit registers its read data and the bus registers its target
       select, so no path leaves the bus's address registers and returns in one cycle; ``COMMIT`` is
       taken from the last commit that changed a build input
     - out-of-context run of the ``ref_clk`` logic; ``make pnr SEEDS="1 2 3 4"``; register bus unit
       test (new access times)
   * - DR-68
     - A histogram reply of 256 bins at 5 bytes is 1,296 bytes, over the 512-byte reply store of the
       management port.
     - low
     - ``HIST_READ`` takes at most 64 bins (a 336-byte reply), and a whole histogram takes four
       commands on a frozen copy that does not change between them
     - command engine unit test of ``HIST_READ``; host tool tests
