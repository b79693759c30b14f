Interface timing budgets
========================

Every external interface of the design has its budget in this note. Each starts from the clock that
launches or samples the pins, adds what the routed design and the Project Trellis timing database
give, and takes the rest from data sheets and the board. A figure is marked assumed where no stored
copy confirms it.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - clock at the FPGA
     - section
   * - RGMII receive, eight capture ports and management
     - RXC, RXD, RX_CTL on the top edge, RXC on PCLKT pins
     - each port's RXC
     - RGMII receive budget
   * - management RGMII transmit
     - TXC, TXD, TX_CTL in bank 4
     - ``ref_clk``, TXC forwarded
     - Management RGMII transmit
   * - link
     - 16 lanes, clock pair, two frame pairs in banks 6 and 7
     - ``link_eclk``, ``link_sclk``
     - Link clocks, and the lane-skew budget of the *Specification*
   * - credit return
     - one LVDS pair in bank 3
     - ``link_sclk``, two flops
     - Credit return
   * - configuration flash
     - chip select and four data lines in bank 8, clock on the configuration clock pin
     - ``ref_clk``/4 through ``USRMCLK``
     - QSPI flash
   * - PHY management
     - MDC, MDIO in bank 4
     - ``ref_clk``/64
     - MDIO
   * - PPS
     - ``pps_in`` in bank 4
     - ``ref_clk``, two flops
     - PPS
   * - PHY reset, reconfiguration
     - ``phy_rst_n``, ``programn_out`` in bank 4
     - none
     - PHY reset and PROGRAMN

The reference clock's route into the PLLs and its jitter are in *Clock and reset plan*, Reference
clock into the PLLs.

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
clock. The link section looks at the SCLK to ECLK transfer inside the gearing, which nextpnr does
not time.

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
0.876 ns), the IDDRX1F register (DI setup 0.305 ns, hold 0.197 ns), the ODDRX2F (TXDATA setup
0.092 ns, hold 0, and a check of SCLK against ECLK with zero setup and zero hold), the ODDRX1F
(clock to output 0.739 to 0.743 ns) and the LVCMOS25 output buffer (PADDO to PAD, 1.736 to
1.766 ns). It has nothing for the clock network or the delay line. The clock insertion below
therefore comes from the data sheet window and from an estimate of the clock path length, and both
are marked assumed.

Two facts about the routed designs bear on the receive and link budgets:

* All twelve global clocks are routed, and ``flow/report.py --globals`` fails any run in which one
  is not. The RGMII figures below come from the full base image of commit 9892fc8, seed 1.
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

Management RGMII transmit
-------------------------

The transmit MAC hands over two nibbles and two control bits every ``ref_clk`` cycle. Six ODDRX1F in
bank 4, all on ``ref_clk``, send TXD[3:0], TX_CTL and TXC, the last with 1 on its first half and 0
on its second. TXC therefore rises with the first nibble and falls with the second, edge-aligned with
the data at the pins, and the PHY adds the transmit delay internally.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - data to TXC skew that the PHY accepts, TskewT
     - +/-0.50 ns
     - *Reduced Gigabit Media Independent Interface (RGMII)*, Version 2.0, Timing Specifics,
       transmitter without delay. Assumed to be what the PHY expects with its internal delay on.
   * - ODDRX1F output window, clock and data aligned at the pins
     - +/-0.30 ns
     - *ECP5 and ECP5-5G Family Data Sheet*, External Switching Characteristics, generic DDRX1
       aligned output. Not confirmed from a stored copy, assumed.
   * - clock spread over the six I/O logic cells
     - 0 ps in the routed model
     - ``make budgets`` on seed 1 of the tree of commit c479b56. Taken to lie inside the window above.
   * - board skew of TXC against TXD and TX_CTL
     - +/-0.05 ns
     - assumed
   * - margin each side
     - 0.15 ns
     - 0.50 - 0.30 - 0.05
   * - TXC duty cycle at the PHY, Duty_G
     - 45 to 55 %
     - RGMII Version 2.0, Timing Specifics, assumed
   * - ``ref_clk`` oscillator duty cycle
     - 48 to 52 %
     - assumed, a requirement on the board part
   * - distortion of the high time from the ``ref_clk`` pin to the ODDRX1F
     - 0.10 ns
     - *Clock and reset plan*, Reference clock into the PLLs, assumed
   * - distortion in the ODDRX1F and the output buffer
     - 0.05 ns
     - assumed
   * - TXC high and low time, worst
     - 3.69 ns, 46.1 %
     - 3.84 - 0.10 - 0.05 ns of 8 ns

TXC takes its duty cycle from ``ref_clk``, so the oscillator's duty cycle is the board's part of this
budget. A part specified only to 45 to 55 % would leave TXC below 45 %. The TXC period is the
oscillator's (*Clock and reset plan*), well inside the 7.2 to 8.8 ns of RGMII.

``make budgets`` also prints the delay from the ``ref_clk`` pin to each transmit pin: the pad, the
route through the DCC to the I/O logic clock, the ODDRX1F and the output buffer. On seed 1 it gives
4.50 to 4.59 ns for every pin. The global tree from the DCC to the row wire is not in the model, so
the real figure is larger by the tree's insertion. No budget uses it, because TXC travels with the
data.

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

Credit return
-------------

The far end returns credit by toggling the level of the credit pair and holds each level for at
least four cycles of its copy of ``link_sclk``, as *Unit interfaces and data formats* states. Its copy
comes from the forwarded clock (assumed), so four of its cycles are 26.7 ns here. The pair enters bank 3 as an
LVDS input and passes two flops on ``link_sclk`` (6.67 ns) and an edge detector. No setup or hold
relation exists between the level and ``link_sclk``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - level width at the far end
     - 26.7 ns min
     - four ``link_sclk`` cycles
   * - pulse-width distortion of the far-end driver, the cable and the LVDS receiver
     - 0.3 ns
     - assumed
   * - level width at the first flop
     - 26.4 ns min
     -
   * - ``link_sclk`` edges inside one level
     - 3 at least
     - 26.4 / 6.67, rounded down

Only the first and last of those samples can fall near a level change, so every level is taken
cleanly at least once and every toggle counts once. At one toggle per four cycles the pair carries
37.5 M credit units a second, twice the link's rate.

QSPI flash
----------

The flash controller runs the serial clock at ``ref_clk``/4 (31.25 MHz) in SPI mode 0 and reaches the
flash clock only through ``USRMCLK``, whose path to the configuration clock pin is not published. A
slot is four ``ref_clk`` cycles with the clock low in the first two. Chip select and every output
change with the falling edge at the start of a slot, and the flash samples on the rising edge 16 ns
later. Reads use the quad output fast read (6Bh, 8 dummy clocks). Each bit is sampled on the
``ref_clk`` edge that ends its slot, 32 ns after the edge that launched the falling clock edge, so the
whole clock period covers the ``USRMCLK`` path, the flash's output time and the input path. Program,
erase and status reads use the same clock with one data line.

We assume the figures of a generic 128-Mbit quad SPI NOR part, as the fitted part is not chosen
(*Flash layout and update*). Its output time is given at a 30 pF load. A data line carries the
flash, one FPGA pin and a short trace, about 15 pF (assumed), so the 30 pF figure is the slower one.

.. list-table:: read sample
   :header-rows: 1

   * - item
     - slow
     - fast
     - source
   * - ``ref_clk`` to the flash clock pin through ``USRMCLK``
     - 12 ns
     - 1 ns
     - assumed
   * - flash clock low to output valid, tCLQV, at 30 pF
     - 9 ns
     - 2 ns
     - assumed
   * - flash output hold, tCLQX
     - 1 ns
     - 0 ns
     - assumed
   * - pad and routing to the sampling register
     - 4 ns
     - 0.5 ns
     - assumed
   * - data valid at the register after the launching edge
     - 25 ns
     - 3.5 ns
     - sum of the first, second and fourth rows
   * - setup margin before the 32 ns sample
     - 7 ns
     - 28.5 ns
     -
   * - hold margin after the sample, from the next falling edge
     - 17 ns
     - 1.5 ns
     - clock path plus tCLQX plus input path

.. list-table:: program and commands, at the flash
   :header-rows: 1

   * - item
     - slow
     - fast
     - source
   * - ``ref_clk`` to the flash clock pin through ``USRMCLK``
     - 12 ns
     - 1 ns
     - as above, assumed
   * - ``ref_clk`` to the chip select and data pins
     - 4 ns
     - 1 ns
     - assumed
   * - flash data setup tDVCH, chip select setup tSLCH
     - 2 ns, 5 ns
     -
     - assumed, generic part
   * - flash data hold tCHDX, chip select hold tCHSH
     - 3 ns, 5 ns
     -
     - assumed, generic part
   * - setup at the flash, 16 ns plus clock path less data path
     - 24 ns
     - 16 ns
     -
   * - hold at the flash, 16 ns plus data path less clock path
     - 8 ns
     - 16 ns
     -

On seed 1 the routed model gives 1.95 to 2.09 ns from the chip select and data registers to their
pads and 2.09 ns from the clock register to ``USRMCLK``, whose path to the pin it does not model.
With the register's clock to output (about 0.5 ns) and the LVCMOS33 output buffer (1.819 to
2.193 ns, Trellis) the data path comes to about 4.8 ns, so the slow column's 4 ns is short by about
0.8 ns. Taken at 4.8 ns it leaves 23.2 ns of setup and 8.8 ns of hold, and the mixed corner below is
unchanged.

Chip select falls with the first bit at the start of a slot, 16 ns (two ``ref_clk`` cycles) before
the first rising clock edge, and rises 16 ns after the last one. Its setup at the flash is therefore
that of the data, 24 ns slow and 16 ns fast against the 5 ns of tSLCH, and it meets tCHSH with the
same arithmetic. We take both paths at the same corner, as they share the die. With the clock path
slow and the data path fast the hold comes to 5 ns, which meets
tCHDX and meets tCHSH with nothing to spare. Chip select stays high for four slots (128 ns) between
commands, and 31.25 MHz lies below the clock limit of every command used. The flash controller's
unit testbench runs both columns of both tables with these delays on its pins and checks DQ0 setup
and hold at the flash.

MDIO
----

The MDIO master makes MDC from bit 5 of a counter on ``ref_clk``, so MDC runs at ``ref_clk``/64
(1.95 MHz, 512 ns a bit), low for the first 256 ns of a bit and high for the last. The master changes
MDIO with the falling MDC edge. On a read it samples MDIO through two flops, taking the pin 62
``ref_clk`` cycles (496 ns) after the edge that launched the previous rising MDC edge, which is two
cycles before the edge that launches the next one. One MDC and one MDIO line reach all nine PHYs.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - design
     - source
   * - MDC period, high and low time
     - 400 ns, 160 ns and 160 ns min
     - 512 ns, 256 ns, 256 ns
     - *IEEE 802.3*, clause 22, management interface timing, assumed
   * - MDIO setup and hold at the PHY, master driving
     - 10 ns and 10 ns min
     - 256 ns each, less the skew of MDC against MDIO
     - as above, assumed
   * - MDIO valid after the rising MDC edge, PHY driving
     - 0 to 300 ns
     - sampled at 496 ns
     - as above, assumed
   * - MDC and MDIO register, routing, pad and board flight
     - 10 ns each way
     -
     - assumed. On seed 1 the routed model gives 3.09 ns from the MDC register to its pad and
       1.91 ns from the MDIO pad to the first synchronizer flop.

On a read the bit is valid at the PHY's pin by 300 ns after the MDC edge reaches it, 310 ns after
the launching edge, and reaches the sampling flop 10 ns later. The sample at 496 ns therefore keeps
176 ns of setup. The PHY changes MDIO no earlier than its own rising MDC edge,
which follows the sample by two ``ref_clk`` cycles plus the MDC path, so the hold margin is at least
16 ns. On a write the 256 ns either side of the rising edge dwarfs the paths. The master releases
MDIO for the whole turnaround of a read, and the board pull-up of the pin list holds the line high
until a PHY drives it.

PPS
---

``pps_in`` passes two flops on ``ref_clk`` and an edge detector. The time base sees a rising edge one
to two cycles (8 to 16 ns) after the first flop could have sampled it, and takes the edge as 12 ns
old (``PPS_LATENCY_NS``), so sampling adds +/-4 ns. The pad (0.826 to 0.876 ns, Trellis) and the
route to the first flop are not taken off, a fixed lateness of the time base against the pin. The
timing report of a routed seed gives that route as the delay of net ``pps_in$TRELLIS_IO_IN``
(``--detailed-timing-report``, which every ``make pnr`` seed writes). On seed 1 it is 1.16 ns,
so the time base sits about 2.0 ns late, well inside the 1,000 ns lock window. The source's own jitter
(assumed +/-20 ns for a timing receiver) goes straight into the PPS error and is averaged by the
loop. The pulse must stay high and low for at least three ``ref_clk`` cycles (24 ns), so that the
edge detector sees both levels. Receivers give 1 ms or more (assumed).

PHY reset and PROGRAMN
----------------------

``phy_rst_n`` is the inverse of the board reset ORed with ``PHY_CONTROL[0]``, with no register after
the gate, so it follows ``board_rst_n`` within the pad and routing delay. ``PHY_CONTROL[0]`` is
cleared while the board reset is asserted, so the pin cannot glitch when the board reset ends. No
clock relation exists at the PHY, whose reset is asynchronous. The PHY's minimum reset pulse
(assumed 10 ms) is the board supervisor's to meet for the board reset and the host's for
``PHY_CONTROL``, whose two writes are as far apart as the host sends them. While the device is
unconfigured the pin is not driven, and the board pull-down of the pin list holds every PHY in
reset.

``programn_out`` falls 2^17 ``ref_clk`` cycles (1.05 ms) after an accepted reboot and stays low until
the device clears its configuration, so its low time is the device's own accept time and needs no
count. The pin is LVCMOS25 in bank 4 and drives ``PROGRAMN``, which sits in the 3.3 V configuration
bank with its board pull-up. A high level of 2.5 V meets the 2.0 V input threshold of LVCMOS33, and
a 10 kOhm pull-up returns at most 80 uA into the driver (both assumed).

Not checked
-----------

* Every clock insertion, tap, jitter and path figure above is a model figure or an assumption.
  Nothing was measured on a board, and no PHY, flash, oscillator or timing receiver is chosen.
* The skew of the global tree along the top row is taken to lie inside the data sheet window, and
  so is the clock spread over the six transmit cells.
* The ``USRMCLK`` path and the flash's own figures are assumed, and the mixed corner of the program
  table leaves nothing to spare on tCHSH. The slow data path of 4 ns, which the flash unit testbench
  also uses, is about 0.8 ns below the routed model's.
* No budget covers the configuration engine's own reads of the flash at boot, which the device
  clocks itself.
* The start-up sequence (stop the edge clock, reset the CLKDIVF and the gearing, release the reset,
  then the stop) follows the vendor flow for x2 gearing as recalled from the High-Speed I/O
  technical note, not confirmed. It is checked on the primitive models only, which take STOP on a
  falling edge and RST at once.
* The neighbour input of the bank 7 selector is assumed to keep the bank 7 pins within 0.40 ns
  late of the forwarded clock. No figure for it was found. A whole edge-clock cycle of shift is
  absorbed by frame pair 1 and is not assumed away.
