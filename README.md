# Wragby-SSA

Wragby-SSA is the block-sparse FP8 systolic matrix engine of one compute cluster of a training accelerator. It multiplies activation tiles of 8 pixels by weights pruned to at most four nonzeros in every block of eight, forms every E4M3 product exactly, accumulates in 48-bit saturating fixed point and returns FP32 results. It is hardened as an ASAP7 macro at SS (0.63 V, 100 C), the top at 695 ps (1.439 GHz) and its tiles at 1.5 GHz: eight identical compute tiles (`ssa_tile`) under the top level `wragby_ssa`, which holds fourteen SRAM macros, the three streams and an AHB-Lite port on its own 800 MHz clock.

<img src="doc/images/wragby_ssa.png" width="420" alt="Routed wragby_ssa: eight tiles in two rows around the central SRAM band">

Releases 1.0, 1.1 and 1.2 are commits 6691556, cb892e9 and ef7d6de (tags `release-1.0`, `release-1.1` and `release-1.2`, runs 015, 018 and 020), and each builds and signs off from its own checkout. Release 1.2 is release 1.1 with byte and halfword reads of the registers served as word reads, made in metal alone, and `ID` reading version 0x02 (`doc/interface.rst`). The testbench of release 1.2 is now locked with the limits, so the `lock` check of a sign-off run on any of those three commits fails on the bench files, which were locked after them. Their other checks are unchanged.

Release 1.3 is the 1.5 GHz grade (666 ps at SS) in release 1.2's outline, pins and function, with release 1.2's narrow reads moved into the sources. The tile meets 666 ps and signs off. The top does not: after three attempts at its stream ports (runs 022 and 023) its best routed layout, built at 714 ps, meets 695 ps, so it, and with it the block, is timed at 695 ps (run 024), and the top's 666 ps goal is the one open item in `signoff/pending`. **1.5 GHz is not met.** `make signoff SIGNOFF_ARGS=--release` on clean checkouts of a503502 and of de283bb, each on its own machine with an empty build folder, gave **SIGNOFF PASS** for `ssa_tile` (29 checks, every figure equal to the record) and **SIGNOFF FAIL** on its open period goal alone for `wragby_ssa` (30 checks passed, every figure equal to the record), since an open item fails a release run; its `make checks` passed, and so did `make handoff` and its check. Main has changed since (next section).

## State of main (run 026)

Main is release 1.3 with one fix: `hresetn` may fall at any time, and the AHB-Lite slave starts no command from a torn reset (`rtl/top/ahb_regs.sv`; tested by `+test=reset_fabric +then=reset_fabric_edges`, whose falls the simulator's runs tear with `tb/top/reset_tear.sv`). A write to `COMMAND` takes one more wait state for it (7 in the bench's runs, within the interface's 12). The tile is release 1.3's, byte for byte. The top has a layout of its own: each tile's distribution registers stand beside their tile (`flow/lib/near_pins.tcl`), its spares are sited at 30 um, and the timing ECO puts in SLVT the cells of every path that the SDC's period leaves short at the layout's 714 ps. The top is timed at **695 ps** (1.439 GHz), as in release 1.3, with 8.3 ps of setup slack at SS in sign-off and 3.8 ps in flat timing. **1.5 GHz is not met**, and the top's 666 ps goal is the one open item in `signoff/pending`.

`make signoff SIGNOFF_ARGS=--release` on a clean checkout of 02cdc50, with an empty build folder (run 026), gave **SIGNOFF PASS** for `ssa_tile` (29 checks, every figure equal to the record) and **SIGNOFF FAIL** for `wragby_ssa` on its open period goal alone (30 checks passed, every figure equal to the record), since an open item fails a release run; `make checks` passed there, and so did `make handoff` and its check. Both final DEF files were byte for byte those of the working folder's `--record` runs.

## Targets and results

The figures of main are from run 026: each level's `signoff run --record` on the layouts that main builds, `make checks` (flat timing on sign-off's extraction) and `make handoff`, at 695 ps. Release 1.3's top is from runs 023 and 024 at 695 ps, and release 1.2's from runs 017 and 019. The tile column holds for release 1.3 and main alike. Spare cells are included in every figure.

| Target | Specification | Tile | Top, main | Top, release 1.3 | Release 1.2 (tile; top) |
|---|---|---|---|---|---|
| clock | 666 ps at SS (the 1.5 GHz grade; at most 714 ps), 25 ps setup and 10 ps hold uncertainty, 5% OCV | 666 ps: setup +34.3 ps (SS), hold +16.9 ps (FF) | **not met**: timed at 695 ps, setup +8.3 ps (SS), hold +9.2 ps (FF); flat timing +3.8 and +9.2 ps | **not met**: timed at 695 ps, +9.5 and +16.4 ps; flat +4.0 and +16.4 ps | 714 ps: +39.0 and +16.3 ps; +15.7 and +13.9 ps |
| fabric clock | 1250 ps, 35 ps setup uncertainty | | met | met | met |
| scan shift | 100 MHz, full scan, clock gating | 2 chains of 2,628 flops shift correctly | chains 0 to 7 on `clk` through tile k, chain 8 of 115 on `hclk`, all shift correctly | chain 8 of 89 | the same chains as release 1.3 |
| port budgets | streams 375 ps in and 333 ps out, AHB-Lite 690 ps | the derived budgets (240, 300 and 360 ps in, 300 ps out) met | met; stream inputs +8.4 ps setup (SS) and +9.2 ps hold (FF), outputs +3.8 and +65.5 ps, flat, at 695 ps | met; inputs +10.4 and +17.0 ps, outputs +4.0 and +69.0 ps, at 695 ps | met |
| mean clock arrival at the top's flip-flops | within 10 ps of release 1.2's | | 338.0 ps at SS (-0.6), 201.5 ps at FF (-4.2), flat | 345.3 (+6.7) and 200.9 ps (-4.8) | 338.6 and 205.7 ps |
| clock pin slew | at most 60 ps at TT | 26.6 ps | 36.9 ps | 50.9 ps | 24.4 ps; 42.0 ps |
| routing layers | tiles M1 to M5, top M1 to M7, power on M8 and M9 | signals M2 to M5 | signals M2 to M7, mesh M5 to M9 | the same | the same |
| insertion delay | at most 650 ps to any flip-flop, tiles included | 171.5 ps mean alone | 341.0 to 383.7 ps at SS on flat timing | 352.4 to 404.3 ps | 335.2 to 374.6 ps |
| skew | 60 ps in a tile, 120 ps block-wide | 16.0 ps alone | 42.7 ps block-wide, 17.2 ps in each tile (SS, flat) | 52.0 and 17.2 ps | 39.4 and 28.2 ps |
| port register skew | within 5% of the period of the mean | 8.2 ps | 17.3 (`clk`, limit 34.75), 1.2 (`hclk`) ps at SS | 12.5 (limit 34.75) and 0.8 ps | |
| throughput | one sparse output tile of K = 256 every 128 cycles, dense 256 | | 128 and 256 cycles | 128 and 256 cycles | 128 and 256 cycles |
| static IR drop | 0.5% in the tile, 2.5% in the top, 3% in all | 0.211% VDD, 0.221% VSS | 1.55% VDD, 1.60% VSS; summed with a tile 1.76% and 1.82% | 1.54% and 1.68% | 0.170%; 1.63% (worst rail) |
| power at the sustained workload | reported | 4.10 mW at 666 ps (TT) | 154.7 mW at 695 ps (TT), an estimate on the SRAMs' typical views | 155.3 mW at 695 ps | 3.76 mW; 149.6 mW |
| SLVT share | at most 25% of cells | 21.6% | 6.3%; 19.6% block-wide | 7.2%; 19.6% block-wide | 11.2%; 7.2% |
| utilization | 68% at the start of placement | 68.42% at the start, 77.6% routed | 68.77% at the start, 70.66% routed | 68.76% and 70.86% | 76.2%; 70.52% routed |
| outline and pins | tile 87.696 x 66.420 um, top 408.132 x 255.420 um, release 1.2's pins | 5,824.8 um2, pins as release 1.2's | 104,245.1 um2 (1.598:1), pins as release 1.2's | the same | the same |
| spare cells | about 1% of the placed cells, every logic cell within 30 um (tile) or 50 um (top) of a spare of each kind | 304 in 16 groups, farthest 20.0 um | 608 in 32 groups (1.83%), farthest 43.9 um; 17.4 um at worst around the AHB-Lite slave | 494 in 26 groups, 47.4 um | 304, 25.0 um; 513, 45.9 um (62.5 um free after the ECO) |
| router and DRC markers | none | 0 and 0 | 0 and 0 (the deck on its sampled windows) | 0 and 0 | 0 and 0 |
| window read ports | worst slack at SS, reported | +36.0 ps alone | +69.9 ps at SS on flat timing (at 695 ps) | +69.9 ps at 695 ps | +45.8 and +45.5 ps |
| register files | share of tile cell area, reported | 33.1% (accumulator 26.95%, window 6.15%) | | | 33.5% |
| cells | planned: first synthesis at `COLUMNS` = 4 | 21,988 synthesized, 27,356 placed | 13,148 synthesized, 33,313 placed | 13,160 and 34,951 | 21,785 and 26,458; 13,166 and 30,587 |

The SRAM paths, power and IR figures rest on the SRAMs' typical-only views, so they are estimates.

## Release 1.3

Release 1.3 keeps release 1.2's function, outline and pins and closes both levels again for the 1.5 GHz grade. The tile, synthesized at 666 ps in its frozen core, signs off at 666 ps. The top missed 666 ps on its stream ports: their budgets (375 ps in, 333 ps out) do not scale with the period, the wires to them cross the north tile row, and the inputs need hold delay at FF. Three kinds of attempt (the stream registers' RTL, their clock arrival and hold repair, and their placement) are in runs 022 and 023. The best routed layout, built at 714 ps with release 1.2's scripts, meets 695 ps in the top's own timing and in flat timing on both sign-off's and the flow's extraction, with `result_data` the limit (run 024). The top is timed and handed over at 695 ps, its scripts still build it at 714 ps (`layout_period` in `flow/wragby_ssa/setup.tcl`, which the SDC reads as `::build_period`), and its 666 ps goal is open. `runs/021` to `runs/024` hold its runs, and runs 025 and 026 main's top layout. `doc/integration.rst` (section *Changes from release 1.2*) says what changes for you.

Release 1.2 changed release 1.1's final top in metal alone, and `eco/narrow_reads/` keeps the record of how it was made. Its make targets and sign-off configuration are in ef7d6de.

## Spare cells

Both levels carry spare cells for a fix in metal alone: groups of inverters, buffers, NAND2, NOR2, AND2, AOI21, OAI21, XOR2, an AO22 as a multiplexer, two scan flip-flops and a flip-flop with reset, each with its own tie cells. The mix, the grouping and the reach are in the specification (section *Spare cells*), and `make layout-figures` checks them on the final layouts.

<img src="doc/images/ssa_tile_spares.png" width="360" alt="The tile's sixteen spare groups, every other standard cell left out">

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform of the open flow in `$FLOW_HOME`, OpenROAD, KLayout and the sign-off command `signoff`, which is the project's sign-off and which nothing in the repository replaces. Make `build/` a link to a roomy scratch folder first, or let make create a plain one.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` from an empty home (860 s on a clean clone of 02cdc50) |
| `make ci` | the function checks of both levels, the tile to its final layout, the top through its timing ECO, the equivalence proofs, the early checks and the floorplan check |
| `make signoff` | every level from a clean checkout to GDS, the timing ECOs included, then the sign-off command on `ssa_tile` and `wragby_ssa`, and the project's own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, the comparison of both LEFs with release 1.2's pins, then `make handoff-check` |
| `make tile-place`, `make top-eco`, ... | one stage of one level, redone only when the content of an input changes |
| `make checks` | the project's own checks (`scripts/README.rst`) |

## Hand-off views

`doc/integration.rst` describes the views and how to use them, and the run records give the hand-off check's figures.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface, integration notes and the design review; `doc/images/` holds the layout pictures that `make tile-picture` and `make top-picture` write |
| `rtl/` | the RTL: `tile/`, `top/` and the wrappers in `lib/` |
| `model/` | the reference model, the macro simulation models and the clock-gate cell model |
| `tb/`, `tests/cases/` | the testbenches and the cases that the model generates |
| `constraints/` | SDC by level and mode |
| `flow/`, `handoff.mk` | the flow library, the setup, floorplan, clock and ECO scripts of each level, and the hand-off views |
| `eco/` | the record of release 1.2's functional ECO: its patches, script and notes |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, and their hooks |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` holds one row: the top's 666 ps goal (`wragby_ssa:goals:period_ns`), since the top is timed at 695 ps. These items also stand:

- 1.5 GHz is not met at the block. The tile meets 666 ps; the top's layout meets 695 ps, and 666 ps is 29 ps beyond it. The top is built at 714 ps and signed off at 695 ps, since no build at a shorter period routed and closed (run 023). Its setup slack at SS is +8.3 ps in sign-off, +3.8 ps in flat timing on sign-off's extraction and +2.5 ps on the flow's, and its hold at FF +9.2 ps, so a metal fix has little timing in hand.
- The stream inputs' hold is still repaired in the clock stage on estimated wires, and the stream gates' SLVT swap is in the timing ECO (finding E3). Release 1.3 tried both on extracted wires and in the clock stage, and neither converged (runs 022 to 024).
- The sign-off's mutant check counts two survivors among the top's 20 control mutants (18 caught). The status crossing's load enable is caught only by the simulator's runs of the top bench (`tb/top/crossing_checks.sv`), since the sign-off's bench may not reach inside the design. The command bank loaded in every cycle changes nothing that a port shows at the interface's clocks (`tb/README.rst`). The tile's five survivors on the window's half pointer stand as `tb/README.rst` explains.
- The fabric-reset test tears the slave's reset only in the simulator's runs, whose model (`tb/top/reset_tear.sv`) is bound into the design. The sign-off's bench runs the same tries with every flip-flop taking the reset at one edge.
- The top's DRC deck draws a sample of windows a run. On release 1.3's final layouts, 17 more draws of the top and 7 of the tile found no judged marker (run 024): together they reached every window of the tile and about 800 of the top's 1,066. The tile is unchanged since. On main's top layout, seven more draws (seeds 1 to 7, run 026) found no judged marker either; with sign-off's own draw they reached about 720 of its 1,066 windows. `make metal-width` checks M4.W.5 and M5.W.5 over the whole of both GDS files. No other rule is checked in the windows that no draw reached.
- Scan capture and fault coverage are not measured. Only the shift is simulated.
- Under `--release` an open item fails, so the release run ends with the top's SIGNOFF FAIL on its period goal alone, where a plain run gives SIGNOFF OPEN.
- The top's own logic and the tile are well below the requirements' estimates (13,148 and 21,988 synthesized cells against 28,000 and 39,000). `COLUMNS` is at its largest accepted value, 4, and no logic is added to reach a size.
