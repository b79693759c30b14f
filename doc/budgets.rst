Receive and link clock budgets
==============================

Every RGMII port captures RXD and RX_CTL in IDDRX1F on the top edge, behind a DELAYF whose setting
after a reference reset (``DEL_VALUE``) is fixed for each port in ``RX_DELAY_TAPS`` of the top level. Its clock enters on a PCLKT pin and
reaches the I/O logic through a DCC and the global network. Four receive clocks enter on top pins
and five on side pins, so the clock insertion differs from port to port while the data path does
not. We set each ``DEL_VALUE`` so that the data window is centred on the clock edge at the IDDRX1F.
The budget below holds for that setting. A host can move the delay at run time (*Specification*,
Receive delay at run time), and a board centred that way no longer depends on the assumed figures
of this note.

The link sends every lane through ODDRX2F gearing on the left side, in banks 6 and 7. One ECLKSYNCB
drives the edge clock of both banks, and the CLKDIVF that makes ``link_sclk`` divides the same edge
clock. The second part of this note looks at the SCLK to ECLK transfer inside the gearing, which
nextpnr does not time. The lane-skew budget of the link is in the *Specification*.

What the routed design gives
----------------------------

We read routed designs with ``flow/io_delays.py``. It loads the routed JSON into nextpnr, follows
every clock and data route back through the clock buffers to its pin or PLL, and adds the delay that
nextpnr gives each pip. The model is too coarse to budget an interface with:

* nextpnr gives every dedicated clock pip 50 ps. A receive clock comes to 0.35 ns from the pad
  output to the IDDRX1F (0.25 ns to the DCC, 0.10 ns from the row wire), and the edge clock comes
  to 0.35 ns at every ODDRX2F, whichever input of its bank's selector it takes.
* The global tree from the DCC down to the row wire is not in the route. Each route starts at the
  row's HPBX wire.
* The delay line is not modelled. The data route is 0.15 ns at any setting, and the timing report
  gives 0.60 ns for the same net.

The Project Trellis timing database for speed grade 8 has the pad (LVCMOS25, PAD to PADDI, 0.826 to
0.876 ns), the IDDRX1F register (DI setup 0.305 ns, hold 0.197 ns) and the ODDRX2F (TXDATA setup
0.092 ns, hold 0, and a check of SCLK against ECLK with zero setup and zero hold). It has nothing for
the clock network or the delay line. The clock insertion below therefore comes from the data sheet
window and from an estimate of the clock path length, and both are marked assumed.

Two facts about the routed designs bear on both budgets:

* In the seed 2 run of the first release netlist four of the twelve global nets had no route at
  all, because nextpnr puts a clock that also feeds a block RAM or PLL input only on globals 0 to 7
  and skips it silently once those are taken. The clock plan now keeps every receive clock off
  block RAM (*Clock and reset plan*, Global clocks), and the figures below come from the full base
  image of commit 9892fc8, seed 1, in which all twelve clocks have their routes.
* PCLKT1_1 (E13) has no dedicated path from its pad to the primary clock input in the Trellis
  routing data. The only path runs through the DLL delay block, so nextpnr routes that clock through
  general routing into a PCLKCIB input of the DCC. It was the clock pin of port 4 and now carries
  ``ref_clk`` (below).

RGMII receive budget
--------------------

We refer every port to a clock that enters on a top PCLKT pin, for which we use the data sheet
window of a centred generic DDR input at the factory DELAYG setting. A clock that enters elsewhere
reaches the centre clock switch (column 63, row 47.5) over a different length of dedicated wire. The
four top PCLKT pins lie 47.5 to 55.5 tiles from it, 51.5 on average, and the side pins 63.5 to 66.5
tiles. Each tile beyond the average makes the clock later by the wire rate, and the delay moves the
data by the same amount, so the setting is 39 taps plus the extra insertion in whole taps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - data valid before RXC at the receiver, TsetupR
     - 1.0 ns min
     - *Reduced Gigabit Media Independent Interface (RGMII)*, Version 2.0, Timing Specifics, receiver
       with integrated delay. Assumed met by the PHY with its internal receive delay on.
   * - data valid after RXC at the receiver, TholdR
     - 1.0 ns min
     - as above, assumed
   * - board skew of RXC against RXD and RX_CTL
     - +/-0.05 ns
     - assumed
   * - IDDRX1F window at the pins, PCLK clock, centred data, DELAYG at the factory setting
     - setup 0.52 ns, hold 0.52 ns
     - *ECP5 and ECP5-5G Family Data Sheet*, DC and Switching Characteristics, External Switching
       Characteristics, generic DDRX1 input centred at the pin. Not confirmed from a stored copy,
       assumed.
   * - factory DELAYG setting of that interface
     - 39 taps
     - DEL_MODE SCLK_CENTERED as nextpnr's ECP5 packer resolves it (50 for SCLK_ALIGNED, 59 for
       SCLK_ZEROHOLD). Assumed to be the setting the data sheet window holds at.
   * - delay step and range
     - 25 ps, 0 to 127 taps
     - range from the 7-bit DEL_VALUE word of the top PIC tiles in the Trellis database. The step
       was not found in a stored copy of *ECP5 and ECP5-5G High-Speed I/O Interface*, Input/Output
       DELAY, and is assumed.
   * - spread of the taps moved from 39
     - +/-20 %
     - assumed
   * - dedicated clock wire
     - 32.9 ps a tile
     - Trellis speed grade 8, x6 general wire (197 ps over 6 tiles), taken as the clock wire rate,
       assumed
   * - spread of the extra insertion
     - +/-50 %
     - assumed

The setup margin is TsetupR less the board skew, less the 0.52 ns setup window, less the tap shift
from 39, plus the extra insertion. The hold margin is the mirror image. The worst-case margins charge
the tap spread on the shift and the insertion spread on the extra insertion, both against the port.

Two checks support the anchor. The zero-hold setting (59 taps) lies 20 taps, 0.50 ns, above the
centred one, which matches the 0.52 ns hold of the window at a 25 ps step. Against the Trellis
register figures the window implies a clock insertion of 1.18 ns from the pad output to the
IDDRX1F, where the routed model has 0.35 ns.

.. list-table:: port types
   :header-rows: 1

   * - ns
     - top clock, port 2 (E11)
     - worst side clock, port 0 (N6)
     - management (H25)
   * - TsetupR or TholdR less board skew
     - 0.95
     - 0.95
     - 0.95
   * - window at 39 taps, each side
     - 0.52
     - 0.52
     - 0.52
   * - clock path to the centre switch
     - 47.5 tiles
     - 66.5 tiles
     - 63.5 tiles
   * - extra insertion
     - -0.131
     - 0.493
     - 0.394
   * - ``DEL_VALUE``, shift from 39
     - 34, -0.125
     - 59, +0.500
     - 55, +0.400
   * - setup margin, nominal and worst
     - 0.424, 0.333
     - 0.423, 0.076
     - 0.424, 0.147
   * - hold margin, nominal and worst
     - 0.436, 0.346
     - 0.437, 0.091
     - 0.436, 0.158

Ports 0, 1, 6 and 7 share the worst case, since their PCLKT pins all lie 66.5 tiles out. Every port
with a dedicated clock path closes with at least 0.076 ns left on each side at the corners of the
assumed spreads.

.. list-table:: ``DEL_VALUE`` of each port (``RX_DELAY_TAPS``, port 8 in the top byte)
   :header-rows: 1

   * - port
     - clock pin
     - side
     - tiles
     - setting
     - worst setup, hold (ns)
   * - 0, 1
     - N6, K4
     - left
     - 66.5
     - 59
     - 0.076, 0.091
   * - 2
     - E11
     - top
     - 47.5
     - 34
     - 0.333, 0.346
   * - 3
     - A12
     - top
     - 49.5
     - 36
     - 0.391, 0.373
   * - 4
     - H2
     - left
     - 63.5
     - 55
     - 0.147, 0.158
   * - 5
     - D13
     - top
     - 55.5
     - 44
     - 0.346, 0.333
   * - 6, 7
     - N21, K23
     - right
     - 66.5
     - 59
     - 0.076, 0.091
   * - 8 (management)
     - H25
     - right
     - 63.5
     - 55
     - 0.147, 0.158

``flow/io_delays.py --rtl`` also reads ``DEL_VALUE`` from the I/O logic of every RGMII input in the
routed design. It fails unless the five inputs of a port carry one setting equal to
``RX_DELAY_TAPS`` and each has ``LOADN``, ``MOVE`` and ``DIRECTION`` connected, which only a DELAYF
gives.

Port 4 and the pin change
^^^^^^^^^^^^^^^^^^^^^^^^^

On E13, port 4's clock reached its DCC through general routing in 0.574 ns in the seed 2 run and in
0.946 ns in a probe, against 0.250 ns on a dedicated path. The detour changes with every place and
route, so no fixed setting could centre the window. Charged in full, the probe's detour left
-0.44 ns of setup and -0.46 ns of hold at its own best setting.

The pin plan therefore swaps ``ref_clk`` and ``cap_rxc[4]``: ``ref_clk`` to E13 (PCLKT1_1) and
``cap_rxc[4]`` to H2 (PCLKT6_0).

* No source-synchronous budget depends on the insertion of ``ref_clk``. It clocks the time base,
  the register bus, the flash and the management transmit, where TXC leaves through the same
  ODDRX1F as the data, and it feeds the PLLs, which lock to their own CLKOP.
* H2 is a C pin, so the swap costs no LVDS pair, and it has a dedicated path to three left DCCs.
* Port 4 is side-clocked. In the full base image its clock takes the dedicated path (0.250 ns), the
  setting is 55 and the worst margins are 0.147 ns and 0.158 ns. ``flow/io_delays.py --rtl`` failed
  on that run while ``RX_DELAY_TAPS`` still held 62 for port 4
  (``capture 4: RX_DELAY_TAPS holds 62 taps, the budget gives 55``) and passes with 55.

Link clocks
-----------

Each ODDRX2F loads the 4-bit word of the SCLK register into its ECLK shift register once every two
ECLK cycles, on the ECLK edge that it picks from the SCLK phase it sees. The load is safe as long as
every ODDRX2F sees SCLK against its own ECLK as the CLKDIVF produced it, apart from the insertion of
the global network. The Trellis model checks SCLK against ECLK with zero setup and zero hold, so it
gives no window. We found no published figure for the skew that the gearing tolerates, for edge-clock
skew within or between banks, or for the delay of the edge-clock bridge.

The Trellis routing data decides what the clock plan can use.

.. list-table::
   :header-rows: 1

   * - resource
     - what the routing data allows
   * - bank edge clock
     - Each of banks 2, 3, 6 and 7 has two wires, ECLK0 and ECLK1. Each wire selects its own bank's
       ECLKSYNC, the ECLKSYNC of the same index in the other bank of that side, or the bridge wire
       of that index.
   * - IOLOGIC
     - The A and B sites take ECLK0 or ECLK1 of their own bank, the C and D sites ECLK0 only.
   * - CLKDIVF
     - Two a side, in the edge-clock tile. A divider takes ECLK0 (or ECLK1) of one of the two banks
       of its own side.
   * - CLKDIVF output
     - The mid mux of its side, then a DCC and the global network, or general routing from the
       edge-clock tile. An ODDRX2F clock input takes only the row's global wires or general routing.
   * - ECLKBRIDGECS
     - One a side. Its own ECLKSYNC drives a bridge wire into the same-index selector of all four
       side banks.

A second divider for a second side therefore needs a thirteenth global or a clock in general
routing, and a single divider leaves the far side on the unknown delay of the bridge wire across 126
columns. By length that wire comes to 2.1 to 4.1 ns at half to all of the x6 wire rate (assumed).
Its distance to the nearest whole ECLK period then reaches 1.26 ns, which leaves at best 0.41 ns of
the half ECLK period (1.67 ns) for the load, and nothing bounds the real tolerance.

The ECLKSYNCs and dividers of banks 6 and 7 sit together in the left edge-clock tile at row 46,
between bank 7 (rows 11 to 44) and bank 6 (rows 47 to 92). All 19 output pairs therefore sit in
these two banks:

* ECLKSYNC0 of bank 6 takes CLKOP of the link PLL and drives bank 6 ECLK0 directly and bank 7 ECLK0
  through the neighbour input of its selector.
* CLKDIV_L0 divides bank 6 ECLK0 and drives ``link_sclk`` on a global.
* No bridge is used.

In bank 6 the divider and every ODDRX2F hang off one ECLKSYNC output. This is the vendor's own
clocking of an x2 transmit interface, so the transfer is part of what the published x2 transmit
window (*Specification*, Link skew budget) describes. Bank 7 takes the same ECLKSYNC output through
the other input of the same three-way selector, in the same tile. Its farthest lane (row 11) lies 35
rows from the tile, and the farthest lane of bank 6 (row 89) lies 43 rows away. We assume that the
two inputs of one selector differ by less than the spread along bank 6's own wire. The SCLK to ECLK
relation of bank 7 then lies inside the range that bank 6 already covers. This is an assumption,
not a published figure.

If the assumption fails, the ODDRX2F of bank 7 see ``link_sclk`` on the other side of an edge-clock
edge and load their words one edge-clock cycle early or late. In the link unit testbench a bank 7
edge clock only 0.10 ns behind bank 6 does this, and with a single frame pair every record was lost.
Bank 7 therefore carries its own frame pair, and the far end realigns the bank 7 lanes on it. The
same testbench passes with the bank 7 edge clock 0, 0.1, 0.4 and 0.9 ns behind. What remains assumed
is the sub-bit lateness of the bank 7 pins, 0.40 ns in the lane-skew budget of the *Specification*.

.. list-table:: clock-plan variants placed and routed on the probe (seed 1, nextpnr model)
   :header-rows: 1

   * - variant
     - nextpnr result
     - ECLK at the ODDRX2F
     - dividers and globals
   * - two halves, right half over the bridge (first plan)
     - bank 6 ECLK0 direct, bank 3 ECLK1 from the bridge wire, CLKDIVF on bank 6
     - 0.35 ns left, 0.50 ns right
     - one CLKDIVF, twelve globals
   * - both halves on the bridge wire
     - the CLKDIVF lands at one end of the bridge wire, the other half sees the far end
     - 0.50 ns both
     - one CLKDIVF, twelve globals
   * - one CLKDIVF a side
     - routes, and the second divider takes its own DCC
     - 0.35, 0.50 ns
     - two CLKDIVF, thirteen globals
   * - one ECLKSYNCB a bank, banks 6 and 7
     - bank 7 ECLK0 from its own ECLKSYNC on the same PLL output
     - 0.35 ns both banks
     - one CLKDIVF, twelve globals
   * - one ECLKSYNCB for banks 6 and 7 (chosen)
     - bank 7 ECLK0 through the neighbour input, CLKDIVF on bank 6 ECLK0, seeds 1 to 3 alike
     - 0.35 ns both banks
     - one CLKDIVF, twelve globals

nextpnr gives every dedicated clock pip 50 ps, so the routed model cannot tell the neighbour input
from the bank's own input. We prefer one ECLKSYNCB to one a bank, because a second ECLKSYNC adds its
own delay to bank 7 and a second STOP input to the start-up sequence.

Two checks hold the routed design to this plan. ``flow/report.py --edge-banks 6,7`` fails a run in
which either bank lacks its promoted edge clock. ``flow/report.py --edge-config`` reads the routed
text configuration and fails unless exactly one ECLKSYNCB is used (ECLKSYNC0 of bank 6), bank 6
ECLK0 comes from it, bank 7 ECLK0 comes from the neighbour input, the one CLKDIVF takes bank 6
ECLK0 and no bridge arc is present. The ``pnr`` recipe and ``make top-probe`` run both.

Not checked
-----------

* Every clock insertion and tap figure above is a model figure or an assumption. Nothing was
  measured on a board.
* The skew of the global tree along the top row is taken to lie inside the data sheet window.
* Four of the twelve global clocks have no route in the full design (see above). Until that is
  fixed, a bitstream of the full design does not clock those domains.
* The start-up sequence (stop the edge clock, reset the CLKDIVF and the gearing, release the reset,
  then the stop) follows the vendor flow for x2 gearing as recalled from the High-Speed I/O
  technical note, not confirmed. It is checked on the primitive models only, which take STOP on a
  falling edge and RST at once.
* The neighbour input of the bank 7 selector is assumed to keep the bank 7 pins within 0.40 ns
  late of the forwarded clock. No figure for it was found. A whole edge-clock cycle of shift is
  absorbed by frame pair 1 and is not assumed away.
