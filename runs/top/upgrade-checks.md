# Flow checks for the upgrade

The upgrade must close on release 1.0's pins, clocks and floorplan, and its image must say which
build inputs it came from. We added the checks below and ran them on the four routed seeds of the
release 1.0 build tree (netlist synthesized from 7439d33, seed 1's routed netlist with the SHA-256
given in runs/release/1.0.md, figures as in r11). The release RTL has no histograms, so no check has
yet seen the upgraded design. The scripts are those of commit 69b7a20.

| check | make target | where it runs |
| --- | --- | --- |
| identity follows the build inputs | `top-identity-test` | scratch clone, yosys stubbed, 6 s |
| pin file and clock plan against release 1.0 | `frozen-check` | tree, 5 s; also once before `make pnr` |
| clock sites, twelve globals, constraints | `frozen` line of each seed's result | routed seed |
| histogram area both ways | `floorplan` line of each seed's result, `top-area-probe` | routed seed, probe |
| growth over release 1.0 | `utilization` | hierarchical synthesis, 3 min |
| time reload toggle delay d | `crossings` line of each seed's result | routed seed and its SDF |
| placement picture | `top-picture` | committed seed |

## Results on the release build

`make pnr-checks SEEDS="1 2 3 4"` ran every check of a seed again on the four routed seeds, whose
SDF we wrote afterwards by loading each routed netlist into nextpnr with `--no-pack --no-place
--no-route --sdf`. Every seed passes all five lines:

```
== seed 1: nextpnr exit 0 report exit 0 crossings exit 0 floorplan exit 0 frozen exit 0
== seed 2: nextpnr exit 0 report exit 0 crossings exit 0 floorplan exit 0 frozen exit 0
== seed 3: nextpnr exit 0 report exit 0 crossings exit 0 floorplan exit 0 frozen exit 0
== seed 4: nextpnr exit 0 report exit 0 crossings exit 0 floorplan exit 0 frozen exit 0
```

The clock cells, their sites, the global of each of the twelve clocks and the derived clock
constraints were the same on all four seeds, so the routed part of the reference holds for any seed
of an unchanged clock plan. The floorplan check found 0 histogram cells and 78,892 base cells
outside the area on each seed. `make utilization` on the release RTL gave 43,662 LUT-equivalents and
119 EBR, the release record's figures, so the growth is 0 and 0.

The time reload toggle, now judged as the specification's d (the `ref_clk` pad to the toggle flop,
clock-to-Q, the route, the capture margin, less the receive clock's pad-to-flop delay):

| seed | smallest d | largest d | port | route | `ref_clk` pad to its buffer | bound |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 3.345 ns | 5.854 ns | 1 | 4.532 ns | 0.946 ns | +/-10.81 ns |
| 2 | 3.006 ns | 5.597 ns | 2 | 4.275 ns | 0.946 ns | +/-10.81 ns |
| 3 | 3.570 ns | 6.003 ns | 1 | 4.531 ns | 1.096 ns | +/-10.81 ns |
| 4 | 3.221 ns | 5.787 ns | 1 | 4.465 ns | 0.946 ns | +/-10.81 ns |

Before this change the check took the net delay plus 0.6 ns and held it to 1.19 to 14.81 ns, which
is the stamp window and not the bound on d, and it left out both clocks' insertion. The worst port
now keeps 4.8 ns. nextpnr gives the DCC and the global network no delay, so the clock terms are the
pad-to-buffer routes alone (0.946 to 1.096 ns for `ref_clk` through general routing, 0.250 ns for
each receive clock on its dedicated path). The SDF's `SETUPHOLD` of the synchronizer's `M` input
reads 0 and 0.231 ns, and the larger is taken as the capture margin.

## The legaliser and the histogram region

The first run of `make top-area-probe` constrained cells by name alone and never left nextpnr's
strict legaliser (stopped after 4 minutes at "Strict legalising 241 cells"). A pre-place script that
listed the cells found two kinds of group that were split between the regions:

```
MIX FCI $nextpnr_CCU2C_3$CCU2_COMB0 <- u_cell_core.u_hist.bins_a.0.0_DOA8_..._CCU2C_S1_13$CCU2_COMB1
MIX DI u_cell_core.hist_stage_bin_TRELLIS_FF_Q_7 <- u_cell_core.base_sum_..._LUT4_Z_3
MIX DI u_cell_core.base_mix_TRELLIS_FF_Q_7 <- u_cell_core.u_hist.count_a_LUT4_C_Z_LUT4_Z_6
```

The packer splits long carry chains with cells named `$nextpnr_CCU2C_n`, and a flip-flop fed on
`DI` shares its LUT's slice. Keeping the chain cells with their chain still hung, and keeping each
LUT with its `DI` flip-flops as well let the probe finish in 30 s. Each group now takes the region
that most of its named cells ask, and `floorplan_check.py` and `placement_png.py` apply the same
rule. On the probe, 382 histogram cells went inside (both EBR at X 13 and 17 of row 70), 71 base
cells outside, and 24 cells followed their group against their name, among them the eight
`hist_stage_bin` registers fed through a LUT of the cell core, which stayed just outside the area.

Nothing stops a nextpnr run that hangs this way, so a split group of a kind not covered here would
show only as a seed that does not finish.

## Planted faults

Every check was run once on a bad input and had to fail. The lines are those the checks printed.

| target | planted fault | complaint |
| --- | --- | --- |
| `top-identity-plant` 3 | `mk` left out of the build inputs in a copy of identity.py | `FAIL a commit in mk gives a new COMMIT and a new synthesis: COMMIT d95d3a16, HEAD f91eec0d` |
| `top-identity-plant` 4 | COMMIT from HEAD, as in release 1.0 | `FAIL a documents-only commit leaves the synthesis inputs: COMMIT f32c23ba after f32c23ba` |
| `top-identity-plant` 5 | the netlist also depends on the RTL's dates | `FAIL new dates on the RTL and script alone leave the netlist: the netlist was rebuilt` |
| `frozen-plant` | cap_rxd[0] moved to M1 | `pin file CHANGED SHA-256 fdd929ac...` |
| `frozen-plant` | `ref_clk` at 125 MHz | `pin file CHANGED` |
| `frozen-plant` | link PLL `CLKFB_DIV` 13 | `PLL u_clock_gen.link_pll parameters CLKFB_DIV: 12 in release 1.0, now 13` |
| `frozen-plant` | cell PLL `CLKOP_CPHASE` 2 | `PLL u_clock_gen.cell_pll parameters CLKOP_CPHASE: 3 in release 1.0, now 2` |
| `frozen-plant` | `CLKDIVF` `DIV` 3.5 | `cell u_clock_gen.divider parameters DIV: "2.0" in release 1.0, now "3.5"` |
| `frozen-plant` | an `ECLKBRIDGECS` before the `ECLKSYNCB` | `PLL u_clock_gen.link_pll connections CLKFB: [...edge_sync.ECLKI...] in release 1.0, now [...bridge.CLK0...]` |
| `frozen-plant` | link PLL site moved to the lower left in floorplan.py | `PLL u_clock_gen.link_pll: "X1/Y4/EHXPLL_UL" in release 1.0, now "X1/Y95/EHXPLL_LL"` |
| `frozen-plant` | `cell_clk=90` in `TOP_CLOCKS` | `clock cell_clk: 91.44 in release 1.0, now 90.0` |
| `frozen-routed-plant` | capture[0].rx_clk's global route gone from the log | `11 clocks on globals, wanted twelve` |
| `frozen-routed-plant` | `cell_clk` constrained at 90 MHz in the report | `clock cell_clk: 91.441 MHz in release 1.0, now 90.000 MHz` |
| `frozen-routed-plant` | link PLL placed in the lower left | `cell u_clock_gen.link_pll bel: "X1/Y4/EHXPLL_UL" in release 1.0, now "X1/Y95/EHXPLL_LL"` |
| `floorplan-plant` 1 | a histogram LUT moved out of the area | `histogram cell u_cell_core.u_hist.bins_a.0.0_ADA10_LUT4_Z at X40/Y60/SLICEA.K0, outside the area` |
| `floorplan-plant` 2 | a base flip-flop moved into the area | `base cell u_cell_core.base_sum_TRELLIS_FF_Q at X10/Y60/SLICEA.Q0, inside the area` |
| `floorplan-plant` 3 | a histogram EBR on a base site | `histogram cell u_cell_core.u_hist.bins_a.0.0 at X40/Y70/EBR1, outside the area` |
| `floorplan-plant` 4 | histogram names that match nothing | `the design has histograms but no cell matches their names` |
| `floorplan-plant` 5 | a bel without coordinates | `1 cells with no readable bel` |
| `utilization-plant` 1 | LUT4 added up to a growth of 4,361 | `LUT-equivalents grow by 4361, more than 4360` |
| `utilization-plant` 2 | DP16KD added up to a growth of 17 | `EBR grow by 17, more than 16` |
| `utilization-plant` 3 | a growth of exactly 4,360 LUT-equivalents and 16 EBR | passes, as it should |
| `utilization-plant` 4 | a routed report without TRELLIS_COMB | `no routed TRELLIS_COMB figure` |
| `crossings-plant` 1 | toggle route to port 1 6 ns longer | `capture[1]... 11.854 FAIL`, `time_toggle 11.85 ns outside -10.81 to 10.81 ns` |
| `crossings-plant` 2 | `ref_clk` 6 ns later into its buffer | `capture[0]... launch 6.946 ... 10.975 FAIL` |
| `crossings-plant` 3 | the toggle's routes cut from the SDF | `no interconnect from u_time_base.time_toggle_TRELLIS_FF_Q/Q to capture[0]...` |
| `crossings-plant` 4 | no SDF | `no SDF given, so the time reload toggle delay is not read` |

The routed plants ran on seeds 1 and 2 of the release build. `frozen-check`,
`top-identity-test` and `frozen-plant` also passed on a fresh clone of this tree.

## Not run or not checked

- No place and route of the upgraded design: the histogram unit is not in this tree, so the region
  constraint has been seen on the probe only, and the check's `--histogram` rule is untested on the
  real names.
- The probe has no distributed RAM, so the `TRELLIS_RAMW` groups of the packer were not exercised
  across the area edge.
- nextpnr writes about 91 MB of SDF a seed, beside the 170 MB routed netlist.
- The placement picture of the release build's seed 1 is runs/top/placement-release-1.0.png. The older
  runs/top/placement.png was left as it is.
