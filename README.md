# Wragby-SSA

Wragby-SSA is the block-sparse FP8 systolic matrix engine of one compute cluster of a training accelerator. It multiplies activation tiles of 8 pixels by weights pruned to at most four nonzeros in every block of eight, forms every E4M3 product exactly, accumulates in 48-bit saturating fixed point and returns FP32 results. It is hardened as an ASAP7 macro for 1.4 GHz at SS (0.63 V, 100 C): eight identical compute tiles (`ssa_tile`) under the top level `wragby_ssa`, which holds fourteen SRAM macros, the three streams and an AHB-Lite port on its own 800 MHz clock.

<img src="doc/images/wragby_ssa.png" width="420" alt="Routed wragby_ssa: eight tiles in two rows around the central SRAM band">

**Release 1.1 is commit cb892e9** (tag `release-1.1`, run 018), signed off at both levels. It adds spare cells to both levels and takes the review of release 1.0 (`doc/design_review.rst`, D1 to D8). `make signoff SIGNOFF_ARGS=--release` on a clean checkout of cb892e9 gave **SIGNOFF PASS** for `ssa_tile` (29 checks) and `wragby_ssa` (31 checks) under the release bars, and `make checks` passed; `make signoff SIGNOFF_ARGS=--record` on 82caf6a, which differs from it only in documents and the record, gave the figures below (run 017, `runs/017-release-1.1-sign-off.rst`). Release 1.0 is commit 6691556 (tag `release-1.0`, run 015).

## Targets and results

Every figure is from run 017, `make signoff` on a clean checkout of commit 82caf6a (`--record`), unless the last column names another run. Spare cells are included in every figure.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| clock | 714 ps at SS, 25 ps setup and 10 ps hold uncertainty, 5% OCV | setup +39.0 ps (SS), hold +16.3 ps (FF) | setup +15.7 ps (SS), hold +13.9 ps (FF); flat timing setup +15.1 ps (SS), hold +13.3 ps (FF) | 017 |
| fabric clock | 1250 ps, 35 ps setup uncertainty | | met | 017 |
| scan shift | 100 MHz, full scan, clock gating | met; 2 chains of 2,628 flops shift correctly | met; chains 0 to 7 of 5,916 or 5,917 flops on `clk` through tile k, chain 8 of 89 on `hclk`, all shift correctly | 017 |
| port budgets | streams 375 ps in and 333 ps out, AHB-Lite 690 ps | met; port register skew 11.8 ps (SS) | met; port register skew 9.5 ps (SS) against 35.7 | 017 |
| clock pin slew | at most 60 ps at TT | 24.4 ps | 42.0 ps | 017 |
| routing layers | tiles M1 to M5, top M1 to M7, power on M8 and M9 | signals M2 to M5, supply pins on M5 | signals M2 to M7, mesh M5 to M9, supply pins on M9 | 017 |
| insertion delay | at most 650 ps to any flip-flop, tiles included | 166.7 ps alone | 335.2 to 374.6 ps at SS on flat timing | 017 |
| skew | 60 ps in a tile, 120 ps block-wide | 24.1 ps alone | 39.4 ps block-wide and 28.2 ps in each tile at SS on flat timing | 017 |
| throughput | one sparse output tile of K = 256 every 128 cycles, dense 256 | | 128 and 256 cycles | 017 |
| static IR drop | 0.5% in the tile, 2.5% in the top, 3% in all | 0.170% | 1.37% VDD, 1.63% VSS; 1.80% with the tile's | 017 |
| power at the sustained workload | reported | 3.76 mW (TT), of which the spares leak 0.28 uW | 149.6 mW (TT), an estimate: SRAMs at their typical Liberty power plus 3 mW each; the spares leak 0.47 uW | 017 |
| SLVT share | at most 25% of cells | 11.2% (11.4% without the spares) | 7.2% (7.3% without the spares), and 10.7% over the whole block | 017 |
| utilization | 68% at the start of placement | 67.8% at the floorplan, 76.2% routed (75.5% without the spares) | 70.52% (70.45% without the spares) | 017 |
| outline | tile 87.696 x 66.420 um, top 408.132 x 255.420 um | 5,824.8 um2 | 104,245.1 um2 (1.598:1), channels 10.8 um | 017 |
| spare cells | about 1% of the placed cells, every logic cell within 30 um (tile) or 50 um (top) of a spare of each kind | 304 in 16 groups (1.15%), farthest 25.0 um | 513 in 27 groups (1.68%), farthest 45.9 um | 017 |
| router and DRC markers | none | 0 and 0 (36 of 63 windows drawn, and seeds 1 and 2 on the same DEF in run 016) | 0 and 0 (214 of 1,066 windows drawn, and seeds 1 to 4, 0 judged markers each); M4.W.5 and M5.W.5 checked over the whole GDS, 0 | 017 |
| window read ports | worst slack at SS, reported | +45.8 ps alone (the tile's final stage report) | +45.5 ps at SS on flat timing | 017 |
| register files | share of tile cell area, reported | 33.5% (accumulator 27.1%, window 6.5%) | | 017 |
| cells | planned: first synthesis at `COLUMNS` = 4 (21,785 a tile, 13,151 in the top's own logic) | 21,785 synthesized, 26,458 placed (26,154 without the spares) | 13,257 synthesized, 30,587 placed (30,074 without the spares); 242,251 placed in the whole block | 017 |

The SRAM paths, power and IR figures rest on the SRAMs' typical-only views, so they are estimates.

## Spare cells

Both levels carry spare cells for a fix in metal alone: groups of inverters, buffers, NAND2, NOR2, AND2, AOI21, OAI21, XOR2, an AO22 as a multiplexer, two scan flip-flops and a flip-flop with reset, each with its own tie cells. Their inputs are tied, their outputs open, and no repair step may touch them. The mix, the grouping, the reach and the choice to tie the flip-flops' clock pins are in the specification (section *Spare cells*), and `make layout-figures` checks them on the final layouts.

<img src="doc/images/ssa_tile_spares.png" width="360" alt="The tile's sixteen spare groups, every other standard cell left out">

The picture shows the tile with every standard cell but the spares left out. The top's groups are too small to draw at the scale of its picture, and `make layout-figures` lists where they stand.

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform of the open flow in `$FLOW_HOME`, OpenROAD, KLayout and the sign-off command `signoff`, which is the project's sign-off and which nothing in the repository replaces. Make `build/` a link to a roomy scratch folder first, or let make create a plain one.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` from an empty home (1,202 s on a clean clone of e2d19eb) |
| `make ci` | the function checks of both levels, the tile to its final layout and the top through its timing ECO, both equivalence proofs, the early checks and the floorplan check |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then the sign-off command on both levels and the project's own checks (about 90 minutes on 15 cores) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, then `make handoff-check`, which reads them all back |
| `make tile-place`, `make top-eco`, ... | one stage of one level, redone only when the content of an input changes |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, layout figures, metal end widths |

## Hand-off views

`make handoff` writes, for `ssa_tile` and `wragby_ssa`, the GDS (the top's with the tiles merged), the LEF abstract, Liberty views at SS, TT and FF, the final netlist, SPEF at each corner and SDC for the `func` and `shift` modes. How to use them is in `doc/integration.rst`. `make handoff-check` compares the top's port timing on its own view with flat timing, setup and hold at SS within 10 ps and hold at FF within 6 ps. After run 017, `make handoff` and `make handoff-check` passed on its layouts (13.3 minutes for the constraints and the check, with the views of the first hand-off run): the worst differences were -4.0 ps for setup at SS (AHB-Lite inputs), -8.1 ps for hold at SS and -3.9 ps for hold at FF (both on `hresetn`). The hand-off SDC serves every corner, so it names the register nearest the mean arrival at SS, TT and FF at once (a change made after the `release-1.1` tag, whose `make handoff` names the register picked at SS alone, 7.6 ps before the mean at FF, which tightens hold there); on it the activation inputs keep +14.3 ps of hold at FF on flat timing and +15.8 ps on the view (sign-off, which picks a register at each corner, reads +13.9 ps).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface, integration notes and the design review; `doc/images/` holds the layout pictures that `make tile-picture` and `make top-picture` write |
| `rtl/` | the RTL: `tile/`, `top/` and the wrappers in `lib/` |
| `model/` | the reference model, the macro simulation models and the clock-gate cell model |
| `tb/`, `tests/cases/` | the testbenches and the cases that the model generates |
| `constraints/` | SDC by level and mode |
| `flow/`, `handoff.mk` | the flow library, the setup, floorplan, clock and ECO scripts of each level, and the hand-off views |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, and their hooks |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` is empty. These items stand:

- The stream inputs' hold buffers are still put in on estimates before routing, which misjudge those registers' clock by up to 20 ps in either direction. In run 017 none was stale, and the ECO took none back.
- The top's DRC deck draws 214 of 1,066 windows a run. Seeds 1 to 4 drew others on run 017's layout, with no judged marker (`runs/017-release-1.1-sign-off.rst`). `make metal-width` checks M4.W.5 and M5.W.5 over the whole of both GDS files. No other rule is checked outside the drawn windows.
- Scan capture and fault coverage are not measured. Only the shift is simulated.
- One control mutant of the top survives in the status crossing (`tb/README.rst`). The long-counter mutant is now caught by the `long_layer` run.
- The top's own logic and the tile are well below the requirements' estimates (13,257 and 21,785 synthesized cells against 28,000 and 39,000). `COLUMNS` is at its largest accepted value, 4, and no logic is added to reach a size. The top takes `COLUMNS` as a fixed value, so only the tile can be elaborated at 2 or 3.
