# Histogram keep-out: first runs

The upgrade needs 16 EBR sites and room for about 4,800 LUTs that the base image leaves free. We
counted the TRELLIS_COMB cells of the routed seed 3 of r7 (netlist of commit aafe998, rerun as r7b
on this machine with identical figures) in every rectangle of about 840 tiles. The least used
ones lie on the left edge, where the link sits, and on the right edge at X 105 to 124, Y 32 to 73,
with 1,079 LUTs. We took the right one, which holds the 16 EBR sites of rows 46 and 70 at X 105 to
120 and is on the cell clock's side of the die away from the link.

`flow/keepout.py` makes a nextpnr region of every bel outside the rectangle and constrains every
cell to it before placement. A first test on the flash controller alone, out of context, placed 0
of 1,760 cells inside a box that the unconstrained run had filled, so the static placer keeps to
the region. `flow/floorplan_check.py` then reads each routed netlist.

Run r7k placed and routed seeds 1 and 3 of the same netlist with the keep-out (nextpnr 0.11.1,
static placer, router1, two seeds side by side, machine load 13 to 24 from other jobs):

| clock | target | seed 1 r7 | seed 1 r7k | seed 3 r7 | seed 3 r7k |
| --- | --- | --- | --- | --- | --- |
| `cell_clk` | 90 MHz | 103.42 | 97.12 | 102.92 | 107.83 |
| `ref_clk` | 125 MHz | 128.73 | 127.57 | 110.00 | 125.39 |
| `link_sclk` | 150 MHz | 165.07 | 177.27 | 172.18 | 182.02 |
| receive clocks | 125 MHz | 141.68 or more | 149.77 or more | 137.21 or more | 148.41 or more |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 | | 932 s | 970 s | 1,001 s | not noted |

The keep-out costs no clock a miss on these two seeds. Seed 1's `cell_clk` lost 6 MHz and seed 3's
`ref_clk` gained 15 MHz, which is seed noise of the size seen between r4 and r7.

The first check failed both r7k seeds:

```
floorplan_check: 80352 placed cells, 3 inside the keep-out
  mgmt_global at X123/Y46/RDCC2
  capture[7].rx_global at X123/Y46/RDCC1
  capture[6].rx_global at X123/Y46/RDCC0
floorplan_check: FAIL
```

These are the right edge's clock buffers of three pin clocks, fixed by their pins before placement.
They take no logic or EBR site, so the check now lists clock buffers apart and fails on any other
cell. It passes on both r7k seeds and fails on seed 3 of r7b (1,707 cells inside, the run without
the keep-out), and on the planted netlist of `make top-plant` plant 16.

Not done here: the release netlist with the keep-out on four seeds (the release run), and any
placement of the histograms themselves, which are not built.

## The keep-out moved to the left edge

On the release tree the right-edge keep-out cost the management port its receive timing. Run r10
(tree of commit 6ed384c) missed `mgmt_rx_clk` on seeds 2 and 3 (123.73 and 112.74 MHz) and the
release run on seed 1 (119.99 MHz). `make slack CLOCK=mgmt_rx_clk` on seed 3:

```
rank    slack  arrival  routing levels  endpoint <- start
   1   -0.870    8.583    7.468      4  u_mgmt.net.receive.cut_pending...LSR (mgmt_rx.v:115) <- u_mgmt.net.receive.cut_pending...Q (mgmt_rx.v:115)
   2   -0.599    8.599    7.124      6  u_mgmt.net.receive.frame_next_...CE (mgmt_rx.v:125) <- u_mgmt.net.receive.held_to_rx.q...Q
```

A register's own loop through 7.5 ns of routing means its unit is spread out. `mgmt_rxc` enters on
the right edge at Y 46, inside the area's rows, and the receive logic sat from Y 48 to Y 79 around
the area, with the time base beside it. r8, with the same keep-out, had passed `mgmt_rx_clk` on all
four seeds (139.08 MHz or more), so the keep-out left the management port too little room rather
than making every placement fail.

We counted the base image's LUTs again in every rectangle with 16 or more free EBR sites, this time
leaving out any with more than 150 LUTs of the management port, the register bus or the time base.
The least used is X 2 to 23, Y 51 to 92 on the left edge (about 1,010 LUTs in r7b seed 3, all of
them the link's fabric logic), which holds 6,240 LUT4 and 18 free EBR sites and no I/O, PLL or clock
site. `flow/keepout.py` now keeps that area free, and plant 16 of `make top-plant` puts its cell at
X10/Y60. The routed runs with the new area are in runs/top/pnr-release.md.
