Clock and reset plan
====================

The board reference ``ref_clk`` (125 MHz) enters on E13 (PCLKT1_1) on the top edge and feeds two
PLLs. The link PLL gives the 300 MHz edge clock, and a CLKDIVF divides it by two for the 150 MHz
link system clock. The cell PLL gives the 90 MHz cell clock. The nine RGMII receive clocks enter on
their own PCLKT pins, so the design has twelve global clocks, ten of them from pins. The pin plan,
with the arithmetic of the PCLKT pins, is in the pin and bank plan.

PLLs
----

Both PLLs use CLKOP as feedback, so CLKOP is phase-aligned with CLKI. The VCO must stay within
400 to 800 MHz and the phase detector within 3.125 to 400 MHz. Note that 90 MHz and 300 MHz have no
common VCO in that range (the multiples of 300 MHz give 600 MHz, which 90 MHz does not divide), so
two PLLs are needed.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - CLKOP_CPHASE
     - phase detector
     - VCO
     - CLKOP
   * - link (``link_pll``)
     - 5
     - 12
     - 2
     - 1
     - 25 MHz
     - 600 MHz
     - 300 MHz
   * - cell (``cell_pll``)
     - 25
     - 18
     - 7
     - 3
     - 5 MHz
     - 630 MHz
     - 90 MHz

The pin file constrains only the ten clock pins. nextpnr derives 300 MHz, 150 MHz and 90 MHz for
the PLL, edge-clock and divider outputs from these parameters, so no net constraint is needed.

The cell PLL runs its phase detector at 5 MHz because 90/125 reduces to 18/25 and no smaller
divider pair exists. The coarse phase is half the output period in VCO cycles, the setting the
Trellis ``ecppll`` tool writes. Because CLKOP closes the loop, it does not move CLKOP against CLKI.

Reference clock into the PLLs
-----------------------------

E13 has no dedicated path onto the global network, so nextpnr takes ``ref_clk`` through general
routing into a DCC. Because ``ref_clk`` also clocks logic, nextpnr moves every PLL input onto that
DCC's output and routes CLKI from the global row wire in the PLL's tile, through the ``JCLK`` input
of the PLL's reference selector. Neither PLL takes its reference straight from a pad, wherever
``ref_clk`` sits. The dedicated pad inputs of each corner PLL are listed in *Pin and bank plan*.
E13 is one of those of the upper-right PLL, which holds the cell PLL, and the link PLL sits in the
upper left, whose pad inputs all carry ports. The floorplan fixes both PLL sites.

We placed and routed the clock-plan probe with ``ref_clk`` on E13 and on W2 (the free reference pad
of the lower-left PLL), once with ``ref_clk`` also clocking a register, as in the design, and once
with ``ref_clk`` reaching the PLLs alone (seed 1, nextpnr's delay model).

.. list-table::
   :header-rows: 1

   * - ``ref_clk`` pin and loads
     - PLL sites
     - route into CLKI
   * - E13, PLLs and logic (the design)
     - link UL, cell UR
     - pad to DCC 574 ps over 9 pips of general routing, then the global, 300 ps from the row wire
   * - W2, PLLs and logic
     - link LL, cell UL
     - pad to DCC 2,345 ps over 14 pips of general routing, then the global
   * - E13, PLLs alone
     - link UL, cell UR
     - link 3,364 ps over 22 pips of general routing from the pad, cell 250 ps on the dedicated path
   * - W2, PLLs alone
     - link LL, cell UL
     - link 250 ps on the dedicated path, cell 4,161 ps over 25 pips of general routing

We keep ``ref_clk`` on E13 and feed both PLLs from its global, for these reasons:

- W2 is free and moving ``ref_clk`` there would move no lane, but with the design as written it only
  lengthens the general routing into the DCC.
- The dedicated path is used only when the pad reaches nothing but PLL inputs. That needs the
  logic's copy of ``ref_clk`` to come through a buffer written in ``clock_gen``, and even then the
  other PLL gets 3.4 to 4.2 ns of general routing straight from the pad instead of the global.
- Every crossing between ``ref_clk`` and the PLL clocks is synchronized (*Specification*, Clock
  crossings), so the delay of the route enters no budget. Its jitter and its distortion of the duty
  cycle do, and the tables below keep them inside the PLLs' input limits.

``flow/io_delays.py --reference`` (run by ``make budgets``) fails a routed design in which a PLL
takes CLKI other than from the ``ref_clk`` global, or in which the general routing from the pad to
the DCC exceeds the 1.5 ns that the jitter table charges. On the full design (seed 1, tree of commit
c479b56) that route is 1,102 ps over 10 pips.

.. list-table:: PLL input limits at CLKI
   :header-rows: 1

   * - limit
     - value
     - at CLKI
     - source
   * - input frequency
     - 8 to 400 MHz
     - 125 MHz, oscillator within +/-50 ppm (assumed)
     - *ECP5 and ECP5-5G Family Data Sheet*, sysCLOCK PLL Timing, recalled and not confirmed from a
       stored copy, assumed. Trellis ``ecppll`` accepts both PLL settings.
   * - input high and low time
     - 0.5 ns min
     - 3.5 ns min, from an oscillator at 45 to 55 % (assumed) less the 0.10 ns distortion of the
       next table
     - as above, assumed
   * - input period jitter, phase detector at 20 MHz or more (link PLL)
     - 1,000 ps peak to peak
     - 0.25 ns (next table)
     - as above, assumed
   * - input period jitter, phase detector below 20 MHz (cell PLL)
     - 0.02 UI peak to peak
     - 0.25 ns against 4.0 ns
     - as above, assumed. We read the UI as the 200 ns phase-detector period, because the two rules
       then meet at 20 MHz (0.02 x 50 ns = 1,000 ps).

The phase-detector and VCO ranges are met as shown under PLLs. Read as the 8 ns CLKI period, the
cell PLL's limit would be 0.16 ns, below the 0.25 ns of the next table, so that reading is the first
figure to confirm from the data sheet.

.. list-table:: what the route adds at CLKI and at the ``ref_clk`` flops
   :header-rows: 1

   * - contribution
     - period jitter, peak to peak
     - duty-cycle distortion
     - source
   * - oscillator
     - 0.025 ns
     - (its own duty cycle)
     - assumed, board part
   * - LVCMOS25 input buffer
     - 0.02 ns
     - 0.05 ns
     - assumed
   * - general routing from the pad to the DCC, up to 1.5 ns
     - 0.15 ns
     - 0.03 ns
     - assumed, a tenth of the route's delay for the jitter
   * - DCC and global tree
     - 0.05 ns
     - 0.02 ns
     - assumed
   * - total
     - 0.25 ns
     - 0.10 ns
     - sums, the jitter rounded up

The link PLL keeps 0.75 ns of its input jitter limit and the cell PLL 3.75 ns.

Jitter in the clock budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^

nextpnr gives each clock's maximum frequency with no jitter term. We charge half of each clock's
peak-to-peak period jitter against the worst path of the two passing seeds of run r7, the place
and route of the full base image from the netlist of commit aafe998.

.. list-table::
   :header-rows: 1

   * - clock
     - period jitter
     - charged
     - margin before, seed 1 and seed 2
     - margin after, seed 1 and seed 2
   * - ``ref_clk``
     - 0.25 ns (table above)
     - 0.125 ns
     - 0.232, 0.121 ns
     - 0.107, -0.004 ns
   * - ``cell_clk``
     - 0.28 ns, 0.025 UI at 90 MHz (PLL output below 100 MHz, data sheet as above, assumed)
     - 0.14 ns
     - 1.442, 1.528 ns
     - 1.302, 1.388 ns
   * - ``link_sclk``
     - 0.10 ns (PLL output at 100 MHz or more, data sheet as above, assumed)
     - 0.05 ns
     - 0.609, 0.003 ns
     - 0.559, -0.047 ns

With the jitter charged, seed 2 misses ``link_sclk`` and ``ref_clk``, and only the committed seed
keeps every clock, so the seed rule rests on a margin that nextpnr does not see. From release 1.0 on, the pin file
therefore constrains ``ref_clk`` at 127 MHz instead of 125 MHz. nextpnr derives the PLL clocks from
it, so ``cell_clk`` is timed at 91.44 MHz and ``link_sclk`` at 152.4 MHz. The shortened periods
take 0.126, 0.175 and 0.105 ns off the three clocks, at least the charge of each in the table above,
and ``make pnr`` judges every seed against them. The output jitter
figures are taken to hold for any reference within the input limits above.

The link sends the forwarded clock and every lane on the same edge-clock edges, so reference jitter
that passes the link PLL moves clock and data together. The far end sees only the change within one
bit time, which the link PLL's output jitter bounds. We charge half of its 0.10 ns to each side of
the sample point, against what the lane-skew budget of the *Specification* leaves for jitter. The
bank 6 lanes then keep 0.44 ns a side, and the bank 7 lanes 0.04 ns on their late side. If the data
sheet window of that budget already holds the PLL's jitter, this counts it twice.

Edge clocks
-----------

Every output pair of the link sits on the left. Bank 7 carries lanes 0 to 5 and frame pair 1, and
bank 6 carries lanes 6 to 15, the clock pair and frame pair 0. The link PLL drives one
``ECLKSYNCB``, which feeds bank 6 ECLK0 directly and bank 7 ECLK0 through the neighbour input of
that bank's edge-clock selector. The CLKDIVF takes bank 6 ECLK0, and its output is ``link_sclk``.
No edge-clock bridge is used, because a divider can only serve the side it sits on and the bridge
delay is not published (*Interface timing budgets*).

.. list-table::
   :header-rows: 1

   * - net
     - source
     - frequency
     - network
   * - ``link_eclk``
     - link PLL CLKOP, ``ECLKSYNCB``
     - 300 MHz
     - bank 6 ECLK0, bank 7 ECLK0
   * - ``link_sclk``
     - ``CLKDIVF`` (DIV 2.0) of ``link_eclk``
     - 150 MHz
     - global
   * - ``cell_clk``
     - cell PLL CLKOP
     - 90 MHz
     - global

Global clocks
-------------

nextpnr routes a global that also reaches a block RAM clock, a PLL input or another non-slice input
only on globals 0 to 7, and it skips such a clock without a message once those are taken. It hands
out globals first to the buffers that it inserts itself, then to the buffers written in the design,
in the reverse of their order in the netlist, and a clock that reaches only clock inputs also takes
the lowest free global. The top level therefore writes the buffers of the nine pin clocks
(``rx_global`` in each capture port, ``mgmt_global``), and ``flow/floorplan.py`` puts them first in
the netlist, so nextpnr's own buffers of ``ref_clk``, ``link_sclk`` and ``cell_clk`` take globals 0
to 2. The receive crossing FIFOs keep their block RAM on ``cell_clk`` behind a 16-word
distributed-RAM stage (``crossing_buffer``), and so does the management receive FIFO on
``ref_clk``, so the pin clocks reach only slice and I/O clock inputs. ``flow/report.py --globals``
fails a run in which any clock has no global route.

Resets
------

``board_rst_n`` is asynchronous. Every internal domain has its own ``reset_sync``, which asserts
at once and releases after two flops of its own clock. A PLL domain is also held while its PLL is
out of lock.

The link leaves reset through a start-up sequence on ``ref_clk``, at lock and after every link
reset alone. While the request is asserted the edge clock runs and ``link_rst`` holds the link
logic. The forwarded clock pattern comes from a register that ``link_rst`` clears, so the clock pair
stops at a word boundary and the last word leaves whole. When the request ends, the sequence steps on
``ref_clk`` as follows:

.. list-table::
   :header-rows: 1

   * - ``ref_clk`` cycle after the synchronized request ends
     - action
   * - 2
     - ECLKSYNCB ``STOP`` asserted, the edge clock and ``link_sclk`` stop
   * - 4
     - CLKDIVF ``RST`` and the ODDRX2F ``RST`` (``link_gear_rst``) asserted
   * - 6
     - both resets released, with no edge clock running
   * - 8
     - ``STOP`` released, the divider and every ODDRX2F start on the same first edge
   * - 12
     - ``link_rst`` request released, ``link_rst`` ends two ``link_sclk`` cycles later

The ODDRX2F reset crosses the die on fabric routes that nothing times, which is safe only because it
changes while the edge clock is stopped. The order follows the vendor start-up for x2 gearing, and the
``top-start-test`` testbench checks it on every start. Bank 7 may still load one edge-clock cycle
away from bank 6 if its neighbour input delays the edge clock past the divider's output, and the
far end realigns it on frame pair 1.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - asserted by
   * - ``ref_rst``
     - ``ref_clk``
     - board reset
   * - ``cell_rst``
     - ``cell_clk``
     - board reset, cell PLL out of lock
   * - ``link_rst``
     - ``link_sclk``
     - board reset, link PLL out of lock, until the start-up sequence ends
   * - ``link_gear_rst``
     - none (stopped edge clock)
     - the start-up sequence
   * - ``rx_rst[n]``
     - ``cap_rxc[n]``
     - board reset, and inside the capture port a port reset or a lost clock

The request into each synchronizer of ``clock_gen`` is a named wire (``ref_reset_request``,
``cell_reset_request``, ``link_reset_request``), so a testbench can hold one domain in reset alone
by forcing the ``rst_in`` of that synchronizer.

``phy_rst_n`` is the inverse of the board reset ORed with ``PHY_CONTROL[0]``, with no register
after the gate, so a reference reset leaves the PHYs running (*Interface timing budgets*, PHY reset
and PROGRAMN).

Frozen clock plan
-----------------

Boards in the field keep the pin file and clock plan of release 1.0, so the upgraded image must
use them unchanged. ``flow/release_1.0.json`` holds the release's values, and ``flow/frozen.py``
compares a tree and every routed seed against it. The reference is generated by ``make
frozen-reference`` from the release commit (5b3dff3) by ``git archive`` and from the release run's
routed seed 1, whose SHA-256 the generator checks against the release record. The check then needs
no history and no release build.

.. list-table::
   :header-rows: 1

   * - value
     - taken from
     - checked by
   * - pin file, SHA-256 and size
     - ``constraints/massicot.lpf``
     - ``make frozen-check``, and once before ``make pnr``
   * - frequency of each pin clock
     - the pin file's ``FREQUENCY`` lines
     - the same
   * - clock targets of the report check (``TOP_CLOCKS``)
     - ``mk/top.mk``
     - the same
   * - parameters and clock connections of both PLLs
     - the RTL, elaborated by Yosys
     - the same
   * - ``ECLKSYNCB``, ``ECLKBRIDGECS`` (none), ``CLKDIVF`` and the nine written ``DCCA``
     - the RTL, elaborated by Yosys
     - the same
   * - PLL sites of the floorplan
     - ``flow/floorplan.py``
     - the same
   * - site and parameters of every PLL, edge-clock cell and clock buffer
     - the routed netlist
     - every seed, the ``frozen`` line of its result
   * - twelve globals, and the global of each clock
     - the nextpnr log
     - every seed
   * - constraint of each clock, derived ones included
     - the nextpnr report
     - every seed

The routed values were the same on all four seeds of r11. ``make frozen-plant`` changes one value
at a time in a copy of the tree (a pin, the ``ref_clk`` frequency, a feedback divider, a coarse
phase, the divider ratio, an added ``ECLKBRIDGECS``, a PLL site, a clock target) and fails unless
each is caught. ``make frozen-routed-plant`` does the same on copies of a routed seed's log, report
and netlist (a pin clock off the globals, a lowered constraint, a PLL moved).
