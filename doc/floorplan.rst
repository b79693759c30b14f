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
     - placed by nextpnr outside the keep-out area
     - short, local paths

Histogram area
--------------

The upgrade adds per-port histograms of frame length and inter-arrival time, kept by
read-modify-write in block RAM on ``cell_clk`` and frozen by the counter snapshot strobe
(``counter_snapshot`` at the cell core boundary). It adds up to 16 EBR and about a tenth of the
base image's LUTs (about 4,600). We reserve for it the rectangle X 2 to 23, Y 51 to 92 on the left
edge of the die, which holds 6,240 LUT4 and 18 free EBR sites (rows 70 and 82 at X 4 to 22). The
base image used this area least in the routed runs without a keep-out, with about 1,000 LUTs of the
link's fabric logic, which moves right and keeps 11% margin on ``link_sclk`` in r11. The link's
gearing sits in the I/O tiles at X 0, outside the area.

A first choice, X 105 to 124 and Y 32 to 73 on the right edge, covered the entry of the management
port's receive clock and the natural place of the management receive logic and the time base.
With it, ``mgmt_rx_clk`` missed on three of five routed runs (112.74 to 123.73 MHz), so the area
moved (runs/top/floorplan.md).

``flow/keepout.py`` runs in nextpnr before placement. It puts every bel outside the rectangle in
one region and constrains every cell of the base image to that region, so no logic, block RAM or
routing-heavy carry chain of the base image is placed inside. ``flow/floorplan_check.py`` reads the
routed netlist of every seed and fails when any cell sits inside the rectangle. ``make pnr``
counts it as the fourth line of a seed's result.

The histograms sit on ``cell_clk``, between the ingress writers in the middle of the die, which
give the frame events, and the left edge. Their register target (16'h5000) will be reached through
a register bridge into the cell domain, as the cell registers are.

Global clocks and I/O
---------------------

The twelve global clocks and the edge clock of the link are described in *Clock and reset plan*,
and the pins and banks in *Pin and bank plan*. The keep-out area holds no I/O, PLL or clock
buffer site. The check lists any clock buffer inside it apart, because such a buffer is fixed by
its pin clock before placement and takes no logic site.
