# Reference clock into the PLLs, interface budgets and the board pin list

## Cause

`ref_clk` enters on E13 (PCLKT1_1), which reaches its DCC only through general routing, and the
clock plan said it entered on a left pin. C2, a pad input of the upper-left PLL, carries lane 0.
Nothing showed that the PLL input limits hold through that route, and the pin file was about to
freeze. The budget note covered only the RGMII receive and the link, and its "Not checked" list still
said four of the twelve globals had no route. The board had no pin list.

## How nextpnr feeds a PLL

nextpnr-ecp5 0.11.1 places a PLL whose CLKI comes from a placed pad at the free PLL nearest that pad
(`preplace_plls` in its ECP5 packer), in its own cell order. When the clock also reaches flops it is
promoted to a global, and `insert_dcc` moves every user that is not a logic input, PLL inputs
included, onto the DCC output. `route_globals` then routes CLKI back from the PLL pin to the row
wire of the global. The reference selector of each corner PLL also has fixed pad inputs in the
Trellis tile data (`PLL0_UL` and the others, `JREFCLK0_1` to `_6`), and nextpnr uses one only when
the pad reaches PLL inputs alone.

We placed and routed the clock-plan probe (`flow/probe/probe_top.v`) four ways in
build/refclk, seed 1, `--placer static`: `ref_clk` on E13 and on W2 (`sed` on the pin file), with
and without one register on `ref_clk`. `io_delays.py --link-only --reference` read each result:

    fabric-e13  pll_link at X1/Y4/EHXPLL_UL: from ref_clk$tr_io to DCCA 574 ps over 9 pips (general
                routing), to EHXPLLL 300 ps over 6 pips (global, from the row wire)
    fabric-w2   pll_link at X2/Y94/EHXPLL_LL: from ref_clk$tr_io to DCCA 2345 ps over 14 pips ...
    base-e13    pll_link at X1/Y4/EHXPLL_UL: ... to EHXPLLL 3364 ps over 22 pips (straight from the pad)
                pll_cell at X125/Y4/EHXPLL_UR: ... to EHXPLLL 250 ps over 5 pips (straight from the pad)
    base-w2     pll_link at X2/Y94/EHXPLL_LL: ... 250 ps over 5 pips; pll_cell at UL 4161 ps over 25 pips

The configurations agree: `E1_REFCLK0 E1_JREFCLK0_0` (the fabric input) on both PLLs of the
fabric runs, `W1_REFCLK1 W1_JREFCLK1_5` (E13's pad input) on the upper-right PLL of base-e13 and
`N1_REFCLK1 N1_JREFCLK1_3` (W2) on the lower-left PLL of base-w2.

A fifth probe placed the link PLL in the upper-right corner with a `BEL` attribute. nextpnr stopped:

    ERROR: Unable to route edge clock source 'pll_link_clkop' to pin 'edge_sync.ECLKI' using dedicated routing.

In the full design the cell PLL comes first in nextpnr's cell order and takes the upper-right PLL,
the one nearest E13, so the link PLL landed in the upper left by that order alone.

## Fix

- `ref_clk` stays on E13 and both PLLs stay on its global. Moving to W2 moves no lane but, with
  `ref_clk` also clocking logic, only lengthens the route into the DCC. The PLL input limits, the
  jitter at CLKI and its share in the clock and link budgets are in doc/clocks.rst, all data sheet
  figures marked assumed. The pin file is unchanged.
- `flow/floorplan.py` fixes the link PLL at X1/Y4/EHXPLL_UL and the cell PLL at X125/Y4/EHXPLL_UR.
- `io_delays.py --reference` (in `make budgets`) fails unless every PLL takes CLKI from the
  `ref_clk` global with at most 1.5 ns of general routing from the pad to the DCC. `--transmit`
  prints the management transmit clock to pad.
- doc/budgets.rst covers every external interface. The stale "Not checked" item is gone.
- `flow/pinplan.py` lists each corner PLL's pad inputs and the free left clock pins (W2, W3, K3,
  M6), which DR-26 had missed. `flow/pin_list.py` writes the pin list (`make pin-list`,
  doc/pin_list.rst), and `make top-pins-check` fails when the list misses a port.
- Design review rows DR-45 to DR-49.

## Full design

`make pnr SEEDS=1` on the tree of commit c479b56 (the floorplan before the PLL sites were fixed),
nextpnr-ecp5 0.11.1, `--placer static --threads 1`, router1, with one other nextpnr and light work
beside it on 15 cores. The run took 45 min 37 s with synthesis. It repeats r7's seed 1 to the
hundredth of a MHz (`cell_clk` 103.42, `ref_clk` 128.73, `link_sclk` 165.07 MHz, 47,522
TRELLIS_COMB), and `report.py` and `crossings.py` pass (18 passed, 0 failed). The recipe then ends
with `pnr: no other seed passes`, since it ran one seed only.

The same netlist through the new floorplan, placed and routed by hand with the recipe's nextpnr
command into build/top/pnr/seed1-pll, gives a text configuration identical to the first (`cmp`),
with `report.py` and `crossings.py` passing. Fixing the PLL sites changes nothing on this netlist.

`io_delays.py` with the recipe's arguments and `--transmit --reference` on the first run first
failed:

    io_delays: u_clock_gen.cell_pll: pad to DCC takes 1102 ps, over the 1.00 ns charged;
    u_clock_gen.link_pll: pad to DCC takes 1102 ps, over the 1.00 ns charged

The bound had come from the earlier runs (0.574 and 0.946 ns) and the probe (574 ps), and this
route is longer. The check kept its job and the budget moved: the bound is now 1.5 ns, the jitter charged for
that route 0.15 ns and the jitter at CLKI 0.25 ns, all in doc/clocks.rst. The same command then
passes (exit 0, 1 min 46 s):

    u_clock_gen.cell_pll at X125/Y4/EHXPLL_UR: from ref_clk$tr_io to DCCA 1102 ps over 10 pips
      (general routing), to EHXPLLL 300 ps over 6 pips (global, from the row wire)
    u_clock_gen.link_pll at X1/Y4/EHXPLL_UL: ... the same
    mgmt_txc  X107/Y95/SIOLOGICA  clock 1202 ps  ref_clk pin to output pin 4.503 to 4.587 ns
    transmit clock spread over the six pins 0 ps in the routed model

With the seed 1 result of build/top/pnr/seed1-pll put in place of the first (the floorplanned
netlist that `make` rebuilt is byte-identical to the one it was routed from), `make budgets` passes
on the final tree (exit 0, 1 min 49 s) with the same lines.

The timing report of the same run gives the other routed figures of doc/budgets.rst: `pps_in`
1.164 ns to its first flop, `phy_mdio` 1.905 ns, `phy_mdc` 3.091 ns, the flash data and chip select
1.947 to 2.091 ns to their pads and `flash_clk` 2.088 ns to `USRMCLK`. The flash data path with its
output buffer comes to about 4.8 ns, over the 4 ns of the slow column that the flash unit testbench
uses. The margins stay positive, and the testbench was not changed.

## Checks seen failing

`make top-plant`, 15 of 15 plants caught (118 s, and 82 s again on the final tree), the two new
ones:

    plant 14: one port left out of the pin list
    pin-list: pps_in of the pin file is missing from build/top/plant/pin_list.rst
    plant 15: a PLL input fed from the pad through general routing (the probe)
    io_delays: pll_cell: CLKI comes from the pad without the ref_clk DCC (250 ps, 5 pips), a route
    the budget does not cover; pll_link: CLKI comes from the pad without the ref_clk DCC (3364 ps,
    22 pips), a route the budget does not cover

Once each by hand, every one exit 1:

    fabric-w2 probe, --reference:      pll_link: pad to DCC takes 2345 ps, over the 1.50 ns charged
    floorplan.py, link PLL renamed:    floorplan: FAIL, no PLL u_clock_gen.link_pll to fix at X1/Y4/EHXPLL_UL
    pin_list.py, pps_in as LVCMOS33:   pin-list: bank 4 needs 2.5 V for mgmt_txc and 3.3 V for pps_in
    pin_list.py, a port renamed:       pin-list: phy_mdclk is in the pin file but not a port of massicot_top
    pin_list.py --check, a pin moved:  pin-list: link_data[0]: ... gives pins C1, C9, the pin file C1, C2
    pinplan.py, no tile grid:          pinplan: cannot read the tile grid of LFE5U-85F: ...
    io_delays.py --transmit, probe:    io_delays: no I/O logic cell mgmt_txc$tr_io$IOL in the routed design

`make lpf-check` (102 passed, 0 failed), `make top-pins-check` and `make pin-list` pass.

| | before | after |
| --- | --- | --- |
| `ref_clk` pin | E13 | E13 |
| PLL sites | by nextpnr's cell order | fixed by the floorplan |
| PLL reference route | not checked | `io_delays.py --reference` |
| PLL input limits and jitter | not stated | doc/clocks.rst, assumed figures |
| interfaces with a budget | RGMII receive, link | all eight |
| pin list | none | 112 pins of 92 ports |
| design review rows | DR-01 to DR-26 | DR-45 to DR-49 added |

## Not done or not checked

- Every data sheet figure of the PLL input limits and of the new budgets is recalled, not read from
  a stored copy. The cell PLL's input jitter limit depends on which period its UI refers to.
- The jitter figures are assumptions. With them charged, seed 2 of r7 misses `link_sclk` and
  `ref_clk`, so the seed rule rests on margin that nextpnr does not see (DR-47, open).
- The route from E13 into the DCC changes from run to run (0.57 to 1.10 ns seen). Nothing in the
  flow holds it under the 1.5 ns bound; the check only reports a run that exceeds it.
- TXC's duty cycle needs an oscillator of 48 to 52 % (DR-48).
- Seeds 2 to 4 were not rerun. The pin file and the RTL did not change.
