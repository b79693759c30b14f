Floorplan
=========

The flow fixes the block RAM sites that carry the wide and timing-critical paths, and it keeps one
area of the die free for the per-port histograms of the upgrade. Everything else is placed by
nextpnr's static placer. The upgrade must close on the same pins, clocks and floorplan, so the
free area and its block RAM sites are part of the frozen release, like the pin file.

Block RAM sites
---------------

``flow/floorplan.py`` writes a ``BEL`` attribute on each fixed DP16KD of the synthesized netlist
before place and route. A rule that finds fewer cells than it expects stops the run, so a renamed
instance cannot drop the floorplan silently. The LFE5U-85F has four EBR rows (Y 22, 46, 70 and 82)
of 52 sites.

.. list-table::
   :header-rows: 1

   * - memory
     - EBR
     - sites
     - reason
   * - cell buffer
     - 64
     - rows 46 and 70, sites 10 to 41; banks 0 to 7 in row 46 and banks 8 to 15 in row 70, the
       four banks of one part side by side
     - each first-level read select and each copy of the write word serves four neighbouring EBR
   * - crossing FIFOs
     - 16
     - row 22, five sites a port from site 6, in port order from the left
     - row 22 lies under the capture ports' pins on the top edge
   * - descriptor FIFOs
     - 24
     - row 22, after each port's two crossing-FIFO sites
     - next to the port's writer and crossing FIFO
   * - allocator, link output FIFO, management port, port counters
     - 15
     - placed by nextpnr outside the histogram area
     - short, local paths

Receive delay stages
--------------------

Each receive port's ``MOVE`` and ``DIRECTION`` leave ``ref_clk`` through one register pair whose
route into the port's five DELAYF must stay under one ``ref_clk`` period (*Specification*, Clock
crossings). nextpnr does not time that route, so nothing pulls the pair toward its pins, and in the
first place and route of the upgrade one pair sat 11 rows away, 8.27 ns from its DELAYF. The
floorplan therefore fixes each pair in the first slice row inside the edge of its pins (Y 2 on the
top edge), at the column of the middle pin, ``MOVE`` on FF0 and ``DIRECTION`` on FF1 of one slice.
The pin sites come from the pin file and the Trellis database, and a pair that is missing, or whose
pins are not on one edge, stops the run. This adds fixed sites to the base image and changes none
of release 1.0's.

Histogram area
--------------

The upgrade adds per-port histograms of frame length and inter-arrival time, kept by
read-modify-write in block RAM on ``cell_clk`` and frozen by the counter snapshot strobe
(``counter_snapshot`` at the cell core boundary). The requirements allow it a tenth of the 43,600
LUTs of the build list, 4,360 LUT-equivalents, and 16 EBR, both measured as the growth of the whole
design over release 1.0. ``make utilization`` synthesizes with the hierarchy kept, lists the units
and fails when the growth over the release's 43,662 LUT-equivalents and 119 EBR exceeds either
limit. The release figures are the total row of the release record's utilization by unit, kept in
``flow/release_1.0.json``. When the committed seed has been routed, the growth of its TRELLIS_COMB
count over the release run's 45,994 is printed beside them, with no limit of its own, because
nextpnr counts carry and RAM cells differently. We reserve for it the rectangle X 2 to 23, Y 51 to
92 on the left edge of the die, which holds 6,240 LUT4 and 18 free EBR sites (rows 70 and 82 at X 4
to 22). The base image used this area least in the routed runs without a keep-out, with about
1,000 LUTs of the link's fabric logic, which moves right and keeps 11% margin on ``link_sclk`` in
r11. The link's gearing sits in the I/O tiles at X 0, outside the area.

A first choice, X 105 to 124 and Y 32 to 73 on the right edge, covered the entry of the management
port's receive clock and the natural place of the management receive logic and the time base.
With it, ``mgmt_rx_clk`` missed on three of five routed runs (112.74 to 123.73 MHz), so the area
moved (runs/top/floorplan.md).

``flow/keepout.py`` runs in nextpnr before placement. It makes one region of the bels inside the
rectangle and one of every bel outside it. The histogram cells are those whose names start with
``u_cell_core.u_hist.`` (the unit) or ``u_cell_core.hist_stage_`` (the last register stage in front
of it), and they are constrained to the inside region. Every other cell is constrained to the
outside region, so no logic, block RAM or carry chain of the base image is placed inside. Earlier
register stages between the ingress writers and the area must therefore not be named
``hist_stage_``.

Two kinds of cell group cannot be split between the regions, and the static placer's legaliser
never finishes when one is:

* a carry chain, which the packer splits with chain cells of its own (``$nextpnr_CCU2C_n``) that
  carry no hierarchy in their names;
* a LUT and the flip-flops it feeds on ``DI``, which share a slice.

Each group therefore takes the region that most of its named cells ask, and the base region on a
tie. A last-stage register fed through a LUT of the cell core goes with that LUT, outside the area.

``flow/floorplan_check.py`` applies the same rule to the routed netlist of every seed. It reports
the histogram cells inside and outside, the base cells outside and inside, the cells whose group
overrode their name, and the EBR sites the histograms use. It fails when a histogram cell is
outside, a base cell inside, a cell has no readable bel, the histograms use more than 16 EBR or the
area holds fewer than 16 EBR sites. When the RTL contains ``hist_unit``, ``make pnr`` also makes it
fail when no cell matches the histogram names. ``make pnr`` counts it as the ``floorplan`` line of a
seed's result.

``make top-area-probe`` places a small design with a stand-in unit under ``u_cell_core.u_hist``,
a last stage fed both from a pin and through a LUT, and base logic around it. On seed 1 it placed
382 histogram cells inside, with both EBR at X 13 and 17 of row 70, and 71 base cells outside. 24
cells followed their group against their name. ``make floorplan-plant`` moves one cell of that
routed design at a time and fails unless the check catches each: a histogram LUT out, a base
flip-flop in, a histogram EBR on a base site, names that match nothing, and an unreadable bel.

The histograms sit on ``cell_clk``, between the ingress writers in the middle of the die, which
give the frame events, and the left edge. Their register target (16'h5000) is reached through
a register bridge into the cell domain, as the cell registers are.

Global clocks and I/O
---------------------

The twelve global clocks and the edge clock of the link are described in *Clock and reset plan*,
and the pins and banks in *Pin and bank plan*. The histogram area holds no I/O, PLL or clock
buffer site. The check lists any clock buffer inside it apart, because such a buffer is fixed by
its pin clock before placement and takes no logic site.
