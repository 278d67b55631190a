Integration notes
=================

Wragby-SSA is delivered as one hard macro, ``wragby_ssa``, that contains eight copies of the hardened tile ``ssa_tile``. You place one macro in each compute cluster, with its north edge against the cluster's L2 slice and its south edge towards the cluster controller. Its ports and registers are in :doc:`interface`, and its design in :doc:`specification`.

Views
-----

``make handoff`` builds every view of both levels from the repository into ``build/handoff/``. Nothing in the list below is committed, because each is rebuilt from the RTL, the constraints and the flow.

==================  ==========================================================================
View                Contents
==================  ==========================================================================
GDS                 the merged layout, with the tiles' layouts in it; the kit's SRAMs have no layout and stay empty cells
LEF                 the abstract, with pins, obstructions and the supply straps
Liberty             timing views at SS, TT and FF, each written in a session of its own
netlist             the routed Verilog netlist, scan chains stitched
SPEF                parasitics of the routed layout at each corner
SDC                 constraints for each mode (``func`` and ``shift``)
==================  ==========================================================================

The SRAMs have a typical timing view only, so every path through them carries an extra 10% derate, and figures that rest on them are estimates.

Edges and pins
--------------

The activation, weight and result streams (518 pins) are on the north edge, above the middle of the macro, on M6 and M7. The AHB-Lite port, ``clk``, ``hclk``, both resets and the scan ports are on the south edge, with ``clk`` at its middle. Signals inside the macro use M1 to M7. M8 and M9 carry the power mesh, and you connect the cluster's supply bumps to the M9 straps.

Clocks and resets
-----------------

``clk`` runs at 1.4 GHz and ``hclk`` at 800 MHz, asynchronous to each other. Every path between them is bounded inside the macro, so you need no constraint between them at the cluster level beyond declaring them asynchronous. The specification allows an insertion delay from ``clk`` to any flip-flop of 650 ps, with 120 ps of skew, which is the figure that the L2 slice and the router balance to. The measured figures are in the README.

Both resets can be asserted asynchronously and must be released synchronously to their own clock. ``rst_n`` must be low for at least four ``clk`` cycles. A reset of one domain leaves the other running, as the interface document describes.

Port timing
-----------

=====================  ============  ============================================
Ports                  Clock         Budget outside the macro
=====================  ============  ============================================
``activation_*``       ``clk``       inputs valid 375 ps after the clock edge
``weight_*``           ``clk``       inputs valid 375 ps after the clock edge
``result_*``           ``clk``       outputs needed 333 ps before the clock edge
``ahb_*``              ``hclk``      690 ps in and out
=====================  ============  ============================================

The budgets count from the mean clock arrival at the macro's port registers.

Throughput
----------

The engine keeps one sparse output tile of K = 256 every 128 cycles only if the L2 slice offers an activation beat at least every other cycle. Each cycle in which a word is missing costs one cycle of the engine. Results leave at 64 beats an output tile, half the rate that the result stream can carry.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high. Chains 0 to 7 are on ``clk`` and pass through tile 0 to tile 7 in turn. Chain 8 is on ``hclk``. Every chain inverts an even or odd number of times, which the scan shift simulation measures and reports for each chain.

Power
-----

The specification allows a static IR drop of 2.5% of the supply in the top's own grid and 0.5% in each tile, 3% in all. The measured figures, and whether they are met, are in the README. It is computed with every SRAM at its Liberty's internal power plus 3 mW, which is an upper bound of the requirement's 3 mW a macro. The supply bumps are taken on a 21.6 um grid, one column over each M9 strap, with VDD and VSS columns in turn.
