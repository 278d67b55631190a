# Wragby-SSA

Wragby-SSA is the block-sparse FP8 systolic matrix engine of one compute cluster of a training accelerator. It multiplies activation tiles of 8 pixels by weights pruned to at most four nonzeros in every block of eight, forms every E4M3 product exactly, accumulates in 48-bit saturating fixed point and returns FP32 results. It is hardened as an ASAP7 macro for 1.4 GHz at SS (0.63 V, 100 C): eight identical compute tiles (`ssa_tile`) under the top level `wragby_ssa`, which holds fourteen SRAM macros, the three streams and an AHB-Lite port on its own 800 MHz clock.

<img src="doc/images/wragby_ssa.png" width="420" alt="Routed wragby_ssa: eight tiles in two rows around the central SRAM band">

The design is not signed off. The tile gives SIGNOFF PASS (run 011). The top is routed to GDS and meets setup and hold at every corner, but its clock pin slew, port register skew and IR drop miss their limits, its gate-level runs stop on a PE assertion before reset, and its last whole sign-off run stopped during drc (run 011), which then passed with levels in a run of its own (run 013). The RTL is frozen at commit 390d3cd (run 012).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/` with their commits (runs 007 to 011 were made at commit 977708e with the working tree of their time, run 012 marks commit 390d3cd). A figure marked open misses its limit.

| Target | Specification | Tile | Top | Run |
|---|---|---|---|---|
| clock | 714 ps at SS, 25 ps setup and 10 ps hold uncertainty, 5% OCV | setup +38.7 ps, hold +16.1 ps (FF) | met at SS, TT and FF by the top's own run (flow report: setup +1.4 ps, hold +8.8 ps at FF); on flat timing setup -3.9 ps at SS, open | 009, 011, 012 |
| fabric clock | 1250 ps, 35 ps setup uncertainty | | met | 011 |
| scan shift | 100 MHz, full scan, clock gating | met; 2 chains of 2,628 flops shift correctly | met; 8 chains of 5,916 or 5,917 flops on clk and 89 on hclk shift correctly | 011, 012 |
| port budgets | streams 375 ps in and 333 ps out, AHB-Lite 690 ps | | met by the top's own run | 011 |
| routing layers | tiles M1 to M5, top M1 to M7, power on M8 and M9 | signals M2 to M5, supply pins on M5 | signals M2 to M7, mesh on M5 to M9 | 011 |
| insertion delay | at most 650 ps to any flip-flop, tiles included | 161 ps alone | 330.6 to 418.8 ps at SS on flat timing, tiles included | 012 |
| skew | 60 ps in a tile, 120 ps block-wide | 24.5 ps alone | 88.1 ps block-wide and 25.5 ps in each tile at SS on flat timing | 012 |
| throughput | one sparse output tile of K = 256 every 128 cycles, dense 256 | | 128 and 256 cycles | bench `test=workload`, `test=dense_rate` |
| static IR drop | 0.5% in the tile, 2.5% in the top | 0.127% | 2.85% on VDD, open | 009, 011 |
| SLVT share | at most 25% of cells | 11.4% | 6.1%, and 10.7% over the whole block | 012 |
| tile utilization | 68% at the start of placement | 67.8% at the floorplan, 75.3% routed | | 009 |
| floorplan | 1.6:1 rectangle, plain channels at most 12 um | 87.7 x 66.4 um | 408.1 x 255.4 um (1.598:1), channels 10.8 um | 011 |
| router and DRC markers | none | 0 and 0 | 0 and 0 (214 of 1,066 windows drawn) | 011, 013 |
| window read ports | worst slack at SS, reported | +35.0 ps alone | +49.8 ps at SS on flat timing | 007, 012 |
| register files | share of tile cell area, reported | 34.1% (accumulator 27.5%, window 6.5%) | | 012 |
| cells | 39,000 a tile and 28,000 in the top (estimates) | 21,785 synthesized | 13,151 synthesized in the top's own logic | 012 |

## Building

You need the tools named in `tools/README.rst`, the ASAP7 platform of the open flow in `$FLOW_HOME`, OpenROAD, KLayout and the sign-off command `signoff`, which is the project's sign-off and which nothing in the repository replaces. Make `build/` a link to a roomy scratch folder first, or let make create a plain one.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: `make ci` from an empty home (about 20 minutes, run 012) |
| `make ci` | the function checks of both levels, the flow at full size through routing, the equivalence proof, the early checks and the floorplan check |
| `make signoff` | every level from a clean checkout to GDS, ECOs included, then the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make tile-place`, `make top-route`, ... | one stage of one level, redone only when the content of an input changes |
| `make checks` | the project's own checks: scan shift, four-state reset, flat timing, layout figures |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface, integration notes and the design review; `doc/images/` holds the layout pictures that `make tile-picture` and `make top-picture` write |
| `rtl/` | the RTL: `tile/`, `top/` and the wrappers in `lib/` |
| `model/` | the reference model, the macro simulation models and the clock-gate cell model |
| `tb/`, `tests/cases/` | the testbenches and the cases that the model generates |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library and the setup, floorplan, clock and ECO scripts of each level |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every item that does not pass stands in `signoff/pending` with its figure and cause.

- Top clock pin slew (133.7 ps at TT against 60 ps) and port register skew (38.5 ps against 35.7 ps). The leaf buffers of the top's tree were sized for lighter loads than the routed wires give, and no later stage repairs clock slew.
- Flat timing of both levels' routed layouts misses setup by 3.9 ps at SS on `result_data[48]`. The output budget counts from the block's mean clock arrival, which the tile flops pull about 65 ps earlier than the top's result registers behind their clock gate. The top's own run, which sees only its own registers, meets it.
- Top static IR drop, 2.85% on VDD against the top's 2.5% share, on the band's north edge below the tile pins.
- Top gate-level runs from seed 3 and from all ones stop on the PE product assertion, which fires before the tile's reset arrives. It changes no logic.
- Top equivalence and RTL comparison (rows starting with 'tool:'): the scan stitch rewires the tiles' scan inputs, which the RTL ties to 0, and the sign-off configuration can name only ports as inserted. The project's own proof (`make top-equiv`) ties them back and passes.
- The top's goals and record checks have not run in a whole run, since run 011 stopped during drc. Its drc and levels passed on their own (run 013).
- `make handoff` builds the top's abstract and timing views with the tile's scripts, and was not run this session.
- The top's own logic and the tile are below their estimates (13,151 and 21,785 synthesized cells against 28,000 and 39,000). `COLUMNS` is at its largest accepted value, 4, and no logic is added to reach a size.
- Scan capture and fault coverage are not measured. The scan shift simulation, the four-state reset simulation and the layout figures pass, and flat timing fails as above (`make checks`, run 012).

