# Wragby-SSA

Wragby-SSA is the block-sparse FP8 systolic matrix engine of one compute cluster of a training accelerator. It multiplies activation tiles of 8 pixels by weights pruned to at most four nonzeros in every block of eight, forms every E4M3 product exactly, accumulates in 48-bit saturating fixed point and returns FP32 results. It is hardened as an ASAP7 macro for 1.4 GHz at SS (0.63 V, 100 C): eight identical compute tiles (`ssa_tile`) under the top level `wragby_ssa`, which holds fourteen SRAM macros, the three streams and an AHB-Lite port on its own 800 MHz clock.

<img src="doc/images/wragby_ssa.png" width="420" alt="Routed wragby_ssa: eight tiles in two rows around the central SRAM band">

Both levels are signed off. `make signoff` on a clean checkout of commit f77c354 gave SIGNOFF PASS for `ssa_tile` and `wragby_ssa`, and the project's own checks passed (run 014, `runs/014-closure.rst`). The figures below come from that run. **Release 1.0 is commit 6691556**: `make signoff SIGNOFF_ARGS=--release` on a clean checkout of it gave SIGNOFF PASS for both levels under the release bars, every figure equal to the record, and the checks passed (run 015, `runs/015-release.rst`). The RTL is frozen at 390d3cd (run 012), with the changes that run 014 records.

## Targets and results

Every figure is from run 014 at commit f77c354 (`make signoff`, clean checkout) unless the last column names another run.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| clock | 714 ps at SS, 25 ps setup and 10 ps hold uncertainty, 5% OCV | setup +38.7 ps (SS), hold +16.1 ps (FF) | setup +3.7 ps (SS), hold +6.4 ps (FF); flat timing setup +10.0 ps (SS), hold +6.4 ps (FF) | 014 |
| fabric clock | 1250 ps, 35 ps setup uncertainty | | met | 014 |
| scan shift | 100 MHz, full scan, clock gating | met; 2 chains of 2,628 flops shift correctly | met; chains 0 to 7 of 5,916 or 5,917 flops on `clk` through tile k, chain 8 of 89 on `hclk`, all shift correctly | 014 |
| port budgets | streams 375 ps in and 333 ps out, AHB-Lite 690 ps | met | met; port register skew 27.8 ps (SS) against 35.7 | 014 |
| clock pin slew | at most 60 ps at TT | 24.9 ps | 34.2 ps | 014 |
| routing layers | tiles M1 to M5, top M1 to M7, power on M8 and M9 | signals M2 to M5, supply pins on M5 | signals M2 to M7, mesh M5 to M9, supply pins on M9 | 014 |
| insertion delay | at most 650 ps to any flip-flop, tiles included | 161.0 ps alone | 321.7 to 370.8 ps at SS on flat timing | 014 |
| skew | 60 ps in a tile, 120 ps block-wide | 24.5 ps alone | 49.2 ps block-wide and 25.5 ps in each tile at SS on flat timing | 014 |
| throughput | one sparse output tile of K = 256 every 128 cycles, dense 256 | | 128 and 256 cycles | 014 |
| static IR drop | 0.5% in the tile, 2.5% in the top, 3% in all | 0.127% | 1.84% VDD, 1.94% VSS; 2.07% with the tile's | 014 |
| power at the sustained workload | reported | 3.69 mW (TT) | 149.0 mW (TT), an estimate: SRAMs at their typical Liberty power plus 3 mW each | 014 |
| SLVT share | at most 25% of cells | 11.4% | 5.6%, and 10.7% over the whole block | 014 |
| utilization | 68% at the start of placement | 67.8% at the floorplan, 75.3% routed | 70.4% | 014 |
| outline | tile 87.696 x 66.420 um, top 408.132 x 255.420 um | 5,824.8 um2 | 104,245.1 um2 (1.598:1), channels 10.8 um | 014 |
| router and DRC markers | none | 0 and 0 (36 of 63 windows drawn) | 0 and 0 (214 of 1,066 windows drawn); M4.W.5 and M5.W.5 checked over the whole GDS, 0 | 014 |
| window read ports | worst slack at SS, reported | +43.9 ps alone (the tile's final stage report) | +49.8 ps at SS on flat timing | 014 |
| register files | share of tile cell area, reported | 34.1% (accumulator 27.5%, window 6.5%) | | 014 |
| cells | planned: first synthesis at `COLUMNS` = 4 (21,785 a tile, 13,151 in the top's own logic) | 21,785 synthesized, 26,077 placed | 13,253 synthesized, 29,279 placed; 237,895 placed in the whole block | 014 |

The top's setup slack at SS is thin (+3.7 ps), and the SRAM paths, power and IR figures rest on the SRAMs' typical-only views, so they are estimates.

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform of the open flow in `$FLOW_HOME`, OpenROAD, KLayout and the sign-off command `signoff`, which is the project's sign-off and which nothing in the repository replaces. Make `build/` a link to a roomy scratch folder first, or let make create a plain one.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` from an empty home (1,409 s on a clean clone of 6691556) |
| `make ci` | the function checks of both levels, the tile to its final layout and the top through its timing ECO, both equivalence proofs, the early checks and the floorplan check |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then the sign-off command on both levels and the project's own checks (about 70 minutes on 15 cores) |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, then `make handoff-check`, which reads them all back |
| `make tile-place`, `make top-eco`, ... | one stage of one level, redone only when the content of an input changes |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, layout figures, metal end widths |

## Hand-off views

`make handoff` writes, for `ssa_tile` and `wragby_ssa`, the GDS (the top's with the tiles merged), the LEF abstract, Liberty views at SS, TT and FF, the final netlist, SPEF at each corner and SDC for the `func` and `shift` modes. How to use them is in `doc/integration.rst`. `make handoff` and `make handoff-check` passed after run 014's `make signoff`, with the top's port timing on its own SS view within 9.3 ps of flat timing (bound 10 ps).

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

`signoff/pending` is empty. These weaknesses stand, and none is a miss of a limit:

- The top's setup slack at SS is +3.7 ps and its hold slack at FF +6.4 ps. A change that moves the stream registers' clock by a few picoseconds can miss again.
- The top's DRC deck draws 214 of 1,066 windows. `make metal-width` checks M4.W.5 and M5.W.5 over the whole of both GDS files, and no other rule is checked outside the drawn windows.
- On the first rows above the lower staging SRAMs, 27 um of VSS rail lies more than 8.1 um from a via, and that sets the top's worst drop (1.94%). Their rows are not kept free, since that overflowed global routing in the channel between the SRAMs.
- Scan capture and fault coverage are not measured. Only the shift is simulated.
- One control mutant of the top survives on a long counter (`tb/README.rst`).
- The top's own logic and the tile are well below the requirements' estimates (13,253 and 21,785 synthesized cells against 28,000 and 39,000). `COLUMNS` is at its largest accepted value, 4, and no logic is added to reach a size. The top takes `COLUMNS` as a fixed value, so only the tile can be elaborated at 2 or 3.
