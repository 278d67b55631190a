Integration notes
=================

Wragby-SSA is delivered as one hard macro, ``wragby_ssa``, of 408.132 x 255.420 um. It contains eight copies of the hardened tile ``ssa_tile`` and fourteen SRAM macros. You place one macro in each compute cluster, with its north edge against the cluster's L2 slice and its south edge towards the cluster's fabric. Its ports and registers are in :doc:`interface`, and its design and budgets in :doc:`specification`.

Unless a section names another run, the figures below come from run 014 (release 1.0, ``make signoff`` and ``make handoff`` on a clean checkout of commit f77c354). The present figures are in section *Changes from release 1.2*.

Pins
----

Every signal pin is on M7 and is 0.032 um wide. Each group keeps its bits in order, and the LEF abstract gives every pin's exact rectangle.

=====  ===============================================================  ===========================================
Edge   Ports, west to east                                              Place
=====  ===============================================================  ===========================================
north  ``weight_*`` (130), ``activation_*`` (258), ``result_*`` (130)   over the middle of the band, within
                                                                        x = 162.6 to 245.5 um
south  AHB-Lite: ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,           ending 1 um west of ``clk``
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_hwdata``,
       ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` (86)
south  ``clk``, a pin of 0.032 x 0.512 um                               the middle of the edge
south  ``hclk``, ``hresetn``, ``rst_n``, ``scan_en``, ``test_mode``,    starting 1 um east of ``clk``
       ``scan_in``, ``scan_out`` (23)
=====  ===============================================================  ===========================================

The macro routes its signals on M1 to M7 and its power mesh on M5 to M9. The abstract closes M1 to M9 over the whole outline, so you route nothing across the macro.

Supply
------

The supply pins are the M9 straps, which run north to south over the whole height (y = 2.151 to 253.269 um). The M8 straps run east to west beneath them and are part of the macro's mesh, not pins. Every strap is 1.6 um wide.

=====  =============================  =============================  =============================
Layer  VDD centres (um)               VSS centres (um)               Pitch
=====  =============================  =============================  =============================
M9     x = 28.76 + 43.2 k, k = 0-8    x = 7.16 + 43.2 k, k = 0-9     21.6 um, VDD and VSS in turn
M8     y = 17.96 + 21.6 k, k = 0-10   y = 7.16 + 21.6 k, k = 0-11    10.8 um, VDD and VSS in turn
=====  =============================  =============================  =============================

Your cluster grid must meet the M9 straps with its supply bumps. Sign-off feeds the macro from 16 um bumps on a 21.6 um grid, one column over each M9 strap of its net: 9 columns of VDD and 10 of VSS, with 12 bumps in each column at y = 8.91 + 21.6 k um. Each bump feeds its strap at three points 6 um apart. These feed points are the sources of the static IR drop in ``signoff/wragby_ssa.toml`` (``[power]``), and the strap positions follow from ``mesh_pitch`` in ``flow/wragby_ssa/setup.tcl`` and the mesh in ``flow/wragby_ssa/floorplan.tcl``. If your bumps stand elsewhere or are fewer, the drop inside the macro grows beyond sign-off's figure.

Clocks
------

``clk`` clocks the streams, the tiles and the SRAMs, at 695 ps (714 ps in release 1.2; section *Changes from release 1.2*). ``hclk`` (1250 ps) clocks only the AHB-Lite slave and its side of the crossings, and is asynchronous to ``clk``. Every path between the two is bounded inside the macro, so at the cluster level you only declare them asynchronous. In scan shift both run at 10 ns.

The L2 slice and the router balance their clocks to the macro's insertion delay, from the ``clk`` pin to the registers behind the ports. The spread of those registers' arrivals is the skew that you must allow for on the stream paths. Both come from ``make handoff``, which measures the rising arrival at every flip-flop of the top, midway between early and late, on the sign-off parasitics and with no driver outside the pin (``flow/lib/handoff_timing.tcl``, files ``wragby_ssa_clock_ss.txt``, ``_tt`` and ``_ff``).

======  ======================================  ======================================  ===========================
Corner  ``clk``, port registers: mean (range)   ``clk``, every flip-flop of the top     ``hclk``, port registers
======  ======================================  ======================================  ===========================
SS      298.2 ps (277.4 to 319.5)               289.9 ps (274.3 to 319.5)               64.2 ps (63.2 to 69.9)
TT      225.8 ps (209.3 to 245.9)               220.0 ps (206.4 to 245.9)               49.7 ps (48.8 to 55.2)
FF      185.6 ps (171.1 to 204.6)               180.9 ps (168.3 to 204.6)               41.2 ps (40.2 to 46.4)
======  ======================================  ======================================  ===========================

Sign-off and flat timing drive ``clk`` through the SDC's ``BUFx4_ASAP7_75t_L``, which adds about 28 ps at SS (sign-off's mean over the top's flip-flops is 317.6 ps there). The insertion to every flip-flop with the tiles included, against the specification's budget (section *Budgets*), is measured by ``make flat-timing`` (``scripts/flat_timing.py``). In run 014 it was 321.7 to 370.8 ps at SS and 190.7 to 229.5 ps at FF, with a skew of 49.2 ps (SS) over the block and 25.5 ps within each tile.

Port timing
-----------

The budgets outside the macro are those of its functional SDC. A driver like ``BUFx4_ASAP7_75t_L`` and a load of 8 fF are assumed at every port.

=========================================  ============  =================================================
Ports                                      Clock         Budget outside the macro
=========================================  ============  =================================================
``activation_*``, ``weight_*`` inputs,     ``clk``       inputs valid 375 ps after the edge
``result_ready``
``activation_ready``, ``weight_ready``,    ``clk``       outputs needed 333 ps before the edge
``result_valid``, ``result_data``
``scan_in[0]`` to ``[7]``, ``scan_en``,    ``clk``       70 ps each way
``test_mode``, ``scan_out[0]`` to ``[7]``
``ahb_*``                                  ``hclk``      690 ps each way
``hresetn``                                ``hclk``      rise 690 ps; fall asynchronous, at most 1,250 ps to the slave
``scan_in[8]``, ``scan_out[8]``            ``hclk``      125 ps each way
``rst_n``                                  none          asynchronous, at most 695 ps to its synchronizers
=========================================  ============  =================================================

In the SDC the budgets count from the clock arrival at one register of the top, the one nearest the mean arrival over all of the top's own flip-flops at SS, TT and FF at once on the sign-off parasitics, which the SDC names (``-reference_pin``) for every corner. Sign-off picks a register at each corner; in release 1.1 (run 017) the hand-off SDC's register lies within 0.2 ps of the mean at SS and at FF. The tiles' flip-flops don't count: sign-off of the top sees the tiles as blocks, and ``make flat-timing`` names the top's own register in its flat netlist.

Resets
------

Both resets are active low. You may assert each asynchronously, and you must release each synchronously to its own clock with that clock running. ``rst_n`` enters a two-stage synchronizer on ``clk``, so the compute domain enters reset two or three ``clk`` edges after ``rst_n`` falls and leaves it two edges after it rises. The tiles take their reset from the top's distribution registers a few cycles later. ``hresetn`` reaches the AHB-Lite slave with no added stage, so a transfer in the first ``hclk`` cycle after its release is served. Its fall needs no relation to ``hclk``: a write to ``COMMAND`` whose address phase it cuts is never queued, and one in its data phase is queued as written or not at all. In test mode the ``rst_n`` synchronizer is bypassed.

The minimum length of each reset is given in the specification (section *Clocks, resets and crossings*). The domains may be reset in either order and either one alone, as the interface document describes (section *Resets of one domain*). After ``rst_n`` is released, ``STATUS.in_reset`` reads 0 once the release has crossed to ``hclk``, and commands are accepted from then on.

Scan
----

The macro has nine scan chains of mux-D flip-flops. Hold ``test_mode`` at 1 and ``scan_en`` at 1 through the shift, with ``clk`` and ``hclk`` at 10 ns. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the reset synchronizer. In functional mode both are 0.

=======  ========  ================================================================  ==================================
Chain    Clock     Path from ``scan_in[k]`` to ``scan_out[k]``                       Flip-flops
=======  ========  ================================================================  ==================================
0 to 7   ``clk``   chain 0 of tile k, chain 1 of tile k, then the top's own          2 x 2,628 in the tile; 5,916 in
                   flip-flops near tile k                                            all (5,917 in chain 7)
8        ``hclk``  the top's own ``hclk`` flip-flops                                 115
=======  ========  ================================================================  ==================================

Each flip-flop of a chain drives the next from its inverting output, so a chain inverts once for each flip-flop that it holds. ``make scan-sim`` (``scripts/scan_sim.py``) traces every chain in the final netlist, reports its length and polarity, and shifts a pattern through it.

Views
-----

You build every view with ``make signoff`` and then ``make handoff``, which writes them to ``build/handoff/LEVEL/`` for both ``wragby_ssa`` and ``ssa_tile`` and ends by reading them all back (``make handoff-check``). ``make handoff-views`` writes them without the check.

==========================================  ========================================================================
File                                        Contents
==========================================  ========================================================================
``LEVEL.gds``                               the final layout; the top's holds the tiles' layouts, and the SRAMs stay empty cells
``LEVEL.lef``                               the abstract: signal pins, supply pins, and every layer the level uses closed
``LEVEL_ss.lib``, ``_tt``, ``_ff``          timing views, each written in a session of its own on the sign-off parasitics
``LEVEL.v``                                 the final netlist, with the scan chains and the physical cells
``LEVEL_ss.spef``, ``_tt``, ``_ff``         the sign-off run's parasitics; the kit has one set of wire values, so the three agree
``LEVEL.func.sdc``, ``.shift.sdc``          the constraints of each mode, written out with the reference registers named
``LEVEL_clock_ss.txt``, ``_tt``, ``_ff``    the clock arrival at the level's flip-flops at each corner
==========================================  ========================================================================

To time the macro as a cell, read ``wragby_ssa.lef`` and the Liberty view of one corner. The top's views time the tiles by the tile's hand-off views, which rest on the same sign-off parasitics. The view's setup and hold checks carry the macro's on-chip variation already, and its delay arcs take yours like any cell's, so apply the same derates (5% on cells and nets) as the macro's SDC. The view gives each input pin its whole wire inside the macro as one lumped load, so a weak driver on a long port wire, such as the one from the ``clk`` pin to the band, is timed faster than flat timing finds it. ``make handoff-check`` times the macro in this way, with the SDC's drivers, and compares the worst slack of each port group with flat timing. It fails on any difference beyond the bound of its corner.

======  ==============  =====  ==========================================================================
Corner  Compared        Bound  Reason
======  ==============  =====  ==========================================================================
SS      setup and hold  10 ps  1.4% of the 695 ps period and below the 25 ps setup uncertainty, while a
                               driver counted into the arcs (25 ps) or a view of another corner lies well
                               outside it
FF      hold            6 ps   the SS bound scaled by the fast corner's delays (the top's clock insertion
                               is 185.6 ps at FF against 298.2 ps at SS), and below the 10 ps hold
                               uncertainty, while an FF view with the slow corner's delays misses by
                               90 to 185 ps on every output group
======  ==============  =====  ==========================================================================

Each corner's Liberty view is written in a session of its own. ``handoff.mk`` runs ``flow/lib/handoff_timing.tcl`` once for each corner with only that corner's libraries loaded, and the tile's view of the same corner, and the script stops if a library of another corner is present. With several corners loaded, the fast view would take the slow corner's clock-to-output and hide hold misses at your level.

In a run of ``make handoff`` on the release 1.0 layouts and their sign-off runs, the FF hold slack on the view differed from flat timing by 4.9 ps at worst, on the ``hresetn`` input, where the view is the more pessimistic. On the outputs the view was up to 2.4 ps more optimistic (``result_*``). At SS the same run found 9.3 ps at worst, for setup on the ``ahb_*`` outputs. The 90 to 185 ps in the table come from a trial of the check with the SS view in place of the FF view.

To time the macro flat, read ``wragby_ssa.v`` and ``ssa_tile.v``, link ``wragby_ssa``, read ``wragby_ssa.func.sdc``, then ``wragby_ssa_CORNER.spef`` and, for each tile instance ``u_tile_0`` to ``u_tile_7``, ``ssa_tile_CORNER.spef`` with ``read_spef -path``. The SRAMs are timed by the kit's Liberty in both ways.

The SRAMs have a typical Liberty view only, so every path through them carries an extra 10% derate at every corner, and every figure that rests on them (SRAM paths, power and IR drop) is an estimate.

Power
-----

The macro draws 149.0 mW at TT at the sustained workload (the bench run ``test=workload``, one sparse output tile of K = 256 every 128 cycles), sign-off's ``power_mw`` of the top in run 014 with the parasitics of the final layout. Of that, 126.4 mW is in the macros: each tile at the power of its own sign-off run (3.69 mW) and each SRAM at its Liberty power plus 3 mW, taken as an upper bound, so the figure is an estimate. The static drop at that power is 1.94% inside the top (VSS; 1.84% on VDD) and 0.127% inside a tile.

Release 1.2
-----------

Release 1.2 serves byte and halfword reads of the registers. A read of ``ahb_hsize`` 0 or 1 gets OKAY with no wait state and the whole register word, as a word read does, and ``ID`` reads version 0x02. Release 1.1 answers such reads with the two-cycle ERROR response. Nothing else changes at the ports, and the tile is release 1.1's.

The change was made in metal on release 1.1's final top (``eco/narrow_reads/README.rst``). The make targets named in this section are in release 1.2's commit (ef7d6de). No cell was added, removed, resized or moved, fill included, and the clock tree is 1.1's. ``make handoff-lef-compare`` writes 1.1's top abstract with the same script and finds the two LEF files equal, so you can keep 1.1's abstract. ``make handoff-masks`` compares the two top GDS files layer by layer: M2, M3, M4 and M5 and the vias V1 to V4 differ, and every other layer, the base layers and the placements are the same. M1 has five more shapes, the M1 pads of new VIA12 cuts, which lie on M1 that was there already.

Seven spare cells of group 09, beside the AHB-Lite slave's logic, were used:

=====================  =====================  ==========  ================================================
Spare                  Cell                   Distance    Function
=====================  =====================  ==========  ================================================
``spare_09_inv_0``     INVx1_ASAP7_75t_L      5.1 um      size bit 1 inverted
``spare_09_oai21_0``   OAI21x1_ASAP7_75t_L    5.6 um      size bit 1 forced high for a narrow read
``spare_09_nand2_0``   NAND2x1_ASAP7_75t_L    4.9 um      narrow read
``spare_09_and2_0``    AND2x2_ASAP7_75t_L     3.8 um      size bit 0 forced low for a narrow read
``spare_09_nor2_1``    NOR2x1_ASAP7_75t_L     2.3 um      read data bit 8 cleared for ``ID``
``spare_09_inv_1``     INVx1_ASAP7_75t_L      3.8 um      ``ID`` select inverted
``spare_09_nand2_1``   NAND2x1_ASAP7_75t_L    4.0 um      read data bit 9 set for ``ID``
=====================  =====================  ==========  ================================================

Seventeen nets changed their pins and were routed again, on M2 to M4 with their pins on M1. The router moved five neighbours to make room (``_08720_``, ``_08758_``, ``_12241_``, ``net66210`` and ``net76673``), one of them on M5, so sign-off counts 22 rerouted nets. ``build/wragby_ssa_narrow_reads/reports/functional_eco.txt`` lists the seventeen.

The changed paths keep ample slack. Each figure is the worst slack through the pin, on each layout's own sign-off parasitics (``make eco-paths``):

=====================================  ===========  ===========  ===========  ===========
Pin                                    Setup SS     Setup SS     Hold FF      Hold FF
                                       1.1 (ps)     1.2 (ps)     1.1 (ps)     1.2 (ps)
=====================================  ===========  ===========  ===========  ===========
``ahb_hsize[0]``                       194.2        165.2        60.8         74.3
``ahb_hsize[1]``                       186.5        101.4        66.4         82.8
``ahb_hsize[2]``                       190.7        117.0        62.4         66.2
``ahb_hwrite``                         201.9        120.7        41.0         44.4
``ahb_hrdata[8]``                      164.1        143.2        80.1         91.0
``ahb_hrdata[9]``                      155.4        138.9        71.1         77.0
``u_ahb.phase[1]`` D                   229.1        173.1        32.1         32.0
``u_ahb.ahb_hreadyout`` D              179.7        117.7        41.0         44.4
``u_ahb.ahb_hresp`` D                  157.3        101.4        36.6         36.5
=====================================  ===========  ===========  ===========  ===========

The whole top's worst slack is that of release 1.1, since no other path changed. ``make handoff`` writes release 1.2's views, the top's from the changed layout and the tile's of 1.1, and ``make handoff-check`` compares them with flat timing as before.

Changes from release 1.2
------------------------

The macro fits release 1.2's slot: the top's outline, pin names, pin shapes and pin layers are release 1.2's, and ``make handoff`` compares both levels' LEFs with the lists of release 1.2's pins (``flow/ssa_tile/pins.txt``, ``flow/wragby_ssa/pins.txt``). Only the obstructions may differ. The registers and the behaviour at every port are release 1.2's, and ``ID`` still reads version 0x02, with one change at the AHB-Lite port: ``hresetn`` may fall at any time (section *Resets*), and a write to ``COMMAND`` takes one more wait state than in release 1.2 (7 in the bench's runs, within the interface's bound of 12).

The part is not the 1.5 GHz grade. Its tiles meet 666 ps, but the top, and so the macro, is timed at 695 ps (1.439 GHz), as in release 1.3, which its routed layout meets with 3.8 ps of setup slack at SS in flat timing; release 1.2 was timed at 714 ps. The SDC replaces release 1.2's whole: read the new file for each mode, since its crossing and reset bounds, its ``hresetn`` constraints and its scan budgets are written out again, and the budgets count from the new tree's reference register.

The L2 slice and the router balance to the mean clock arrival at the top's flip-flops. The timing ECO trims the new tree to release 1.2's mean, and ``make flat-timing`` checks it against 1.2's within 10 ps. The figures below are from run 026, on the sign-off parasitics, at 695 ps.

================================================  ================================  ================================
Figure                                            Now (run 026)                     Release 1.2 (run 017)
================================================  ================================  ================================
``clk`` period of the macro                       695 ps (tiles 666 ps)             714 ps
mean arrival at the top's flip-flops, SS / FF     338.0 / 201.5 ps                  338.6 / 205.7 ps
insertion to every flip-flop, SS (flat)           341.0 to 383.7 ps                 335.2 to 374.6 ps
skew block-wide / in a tile, SS (flat)            42.7 / 17.2 ps                    39.4 / 28.2 ps
stream inputs, setup SS / hold FF (flat)          +8.4 / +9.2 ps
stream outputs, setup SS / hold FF (flat)         +3.8 / +65.5 ps
power at the sustained workload, TT               154.7 mW                          149.6 mW
static IR drop in the top, VDD / VSS              1.55 / 1.60%                      1.37 / 1.63%
================================================  ================================  ================================

``make handoff`` gives the same arrivals with no driver outside the ``clk`` pin (files ``wragby_ssa_clock_ss.txt`` and ``_ff``): the port registers' mean is 317.4 ps at SS and 195.3 ps at FF. Its check read the top's views within 3.3 ps of flat timing for setup at SS, 7.9 ps for hold at SS and 3.7 ps for hold at FF, and both LEFs equal release 1.2's outline and pins.

The power is taken at the macro's 695 ps, with each SRAM's Liberty power plus 3 mW as an upper bound, so it is an estimate. A tile alone draws 4.10 mW at 666 ps (3.76 mW at 714 ps in release 1.2), and its own drop is 0.22%.

What was not run
----------------

- No ATPG was run, so the stuck-at fault coverage of the chains is unknown. Only the shift is simulated, not capture, and without delays.
- LVS is sign-off's ``lvs`` check, which compares the pins and ports of the GDS with the database's nets. It does not compare devices. The SRAMs have no layout in the GDS, so your merge must supply them.
- DRC of the top was run on a sample of the die's windows (214 of 1,066 in run 014). Only M4.W.5 and M5.W.5 are checked over the whole GDS (``make metal-width``).
- Flat timing of both levels is run at SS and FF only, with one tile netlist and one set of tile parasitics for all eight instances.
- The timing views are compared with flat timing for setup and hold at SS and for hold at FF. Setup at FF is not compared, and the TT views are read back only.
- Sign-off of the top has one open item, its 666 ps goal (``signoff/pending``), since it is timed at 695 ps.
