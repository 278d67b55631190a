Run 016: release 1.1
====================

Release 1.1 adds spare cells to the base layers of both levels and takes the findings of the review of
release 1.0 (``doc/design_review.rst``, D1 to D8). The RTL is unchanged. The work was judged on the flow's
layouts in ``build/`` and with ``signoff run ... --only``, and the closing figures come from ``make signoff``
on a clean checkout of commit becae6b, below.

Spare cells
-----------

Placement adds groups of 17 spare cells and two ties after the first legalization (specification, section
*Spare cells*). A group is seeded in each grid square that holds logic, moved to the point that minimizes
the farthest Manhattan distance to the cells it serves, and groups are added until no logic cell lies beyond
the site reach. The groups are then legalized with the rest and locked. Figures from ``make layout-figures``
on the closing layouts:

.. code-block:: text

   ssa_tile    spare cells   304  (16 groups, 1.15 % of the cells, 40.1 um2)
               spare reach   25.0 um  (worst kind dffr; limit 30 um)
               without spares 26154 cells, 4124.5 um2, utilization 75.48 %, SLVT share 11.37 %
   wragby_ssa  spare cells   513  (27 groups, 1.65 % of the cells, 67.7 um2)
               spare reach   48.8 um  (worst kind mux2; limit 50 um)
               without spares 30524 cells, 4246.7 um2, utilization 70.48 %, SLVT share 7.16 %

============  =================  =============  ================  =============
Figure        tile, with spares  tile, without  top, with spares  top, without
============  =================  =============  ================  =============
placed cells  26,458             26,154         31,037            30,524
cell area     4,164.6 um2        4,124.5 um2    4,314.4 um2       4,246.7 um2
utilization   76.21%             75.48%         70.55%            70.48%
SLVT share    11.24%             11.37%         7.05%             7.16%
power at TT   3.758 mW           less 0.281 uW  149.7 mW          less 0.473 uW
============  =================  =============  ================  =============

The spares' power is their leakage at TT, the mean over the Liberty states of each cell, since every input
is tied. At the top the reach is near its limit: the groups are sited for 34 um at placement, and
legalization and the buffers of later stages took the farthest cell to 48.8 um from its nearest AO22. The
first placement of the top, sited for 40 um, gave 51.1 um and failed the check, so the site reach was
lowered. The check itself failed on the release 1.0 layouts, which have no spares, and on a tile whose spares
were renamed (the ``no_spares`` fault).

A spare group put in the channel between the staging SRAMs took room where the routes are densest, but the
closing layout routed clean with it there, so no area is kept free of spares.

Power grid
----------

The core's M5 straps ended at the SRAMs' grid halo, 2 um, and began on the first rail beyond it, too close to
take a via on it. The floorplan now reports every M2 rail stretch farther than 8.1 um from a via and stops if
it finds one. With the 2 um halo it found four (two VDD rails above the upper staging SRAMs and two VSS rails
between the staging stacks, 22 to 27 um long); with the halo at 1 um above and below the SRAMs none. A 1 um
halo on every side fed them too, but its straps beside the SRAMs' pin edges put via stacks across the pins'
escapes. Global routing then overflowed on 2,846 gcell edges, against 1,305 with the pin edges at 2 um and
the flow otherwise the same, and in the run of attempt 2 below detailed routing left 1,388 markers, all at
the staging SRAMs' pin edges (x 190 to 220 um). The pin edges keep 2 um.

With the rails fed, the top's static drop on the sign-off run is 1.37% (VDD) and 1.64% (VSS), against
1.84% and 1.94% in release 1.0. The grid of the sign-off layout was solved by layer as in run 014 (the grid
written as a resistor netlist with OpenROAD's ``write_pg_spice``, loaded with sign-off's instance power, fed
at the bumps and solved in ngspice). That solve reads a little lower than sign-off, as before, and no rail
carries the drop any more. The worst VDD node lies over the west staging SRAMs, with the drop spread over
M4 to M8, and the worst VSS node on the M1 and M2 rail at the staging channel's north end:

.. code-block:: text

   VDD worst node 8.91 mV (1.27%) at 179.3 155.2 um
   VDD m2  max 8.70 mV   m4  max 8.91 mV   m5  max 8.72 mV   m6  max 8.22 mV   m7  max 8.09 mV   m8  max 6.80 mV
   VSS worst node 9.65 mV (1.38%) at 198.3 178.7 um
   VSS m2  max 9.65 mV   m4  max 6.59 mV   m5  max 6.34 mV   m6  max 5.95 mV   m7  max 5.49 mV   m8  max 4.41 mV

Stream ports and margins
------------------------

The stream inputs' hold is measured from the mean clock arrival, and their registers sit behind the stream
clock gates at the band's north edge. Their clock against the mean arrival, read at three stages of the
release 1.0 layout and at the ECO of an attempt of this release:

=====================  =========  ============  =======  =================
Registers              placement  global route  routed   routed, attempt 1
=====================  =========  ============  =======  =================
weight inputs, FF      +4.1 ps    +13.4 ps      +6.6 ps  +9.6 ps
activation inputs, FF  +5.5 ps    +10.0 ps      +6.7 ps  +12.1 ps
result outputs, SS     +2.4 ps    +8.8 ps       +7.1 ps  +20.2 ps
=====================  =========  ============  =======  =================

The hold repair of the clock stage (on placement estimates) put 382 hold buffers on 279 stream inputs of the
closing layout, and that of global routing (on its estimates) 257 more, each with the 20 ps margin. The
estimates put these registers' clock 7 to 20 ps away from extraction, in either direction from one layout
to the next, so a margin sized for one run leaves buffers that another no longer needs. In release 1.0 the
global-route estimate was 7 to 9 ps late, and 100 buffers were taken back by the ECO.

Three attempts were made at the cause, and none was kept:

1. Stream inputs repaired to zero hold before routing, with the ECO's margin on extracted wires: the top's
   ECO ended at setup +0.5 ps and hold +3.2 ps (flow figures), and took none back.
2. As 1, with the stream clock gates hung one level up the tree (about 30 ps earlier): global routing read
   -84.7 ps before repair, and detailed routing left 1,388 markers (with the 1 um halo on every side).
3. As 1, with the pin edges' 2 um halo: routed hold was -21.3 ps at FF on the stream inputs and -14.5 ps after
   the ECO. An ECO hold repair of those inputs inserted 1,471 buffers and took setup to -53.9 ps.

The closing layout keeps release 1.0's hold margins, and both ECOs keep more in hand: the tile repairs to
20 ps of setup, the top to 20 ps of setup and 15 ps of hold, over eight rounds, and the top's ECO then
gives each net still over the slew limit a buffer beside its driver (one scan net, 22 ps over). The top's
ECO ended at +11.3 ps setup (SS) and +12.6 ps hold (FF), and took no buffer back. On its extracted wires the
347 stream inputs with a path keep 12.6 to 46.9 ps of hold at FF (median 24.2 ps, 21 above 35 ps) and 11.3 to
over 200 ps of setup (median 106.6 ps).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of becae6b (about 90 minutes, beside the DRC draws
below) recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF FAIL wragby_ssa (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, record
   checks: FAIL (flat-timing)

=======================  =====================  =====================
Figure                   release 1.0 (run 014)  release 1.1 (run 016)
=======================  =====================  =====================
tile setup (SS)          +38.7 ps               +39.0 ps
tile hold (FF)           +16.1 ps               +16.3 ps
top setup (SS)           +3.7 ps                +14.7 ps
top hold (FF)            +6.4 ps                +9.6 ps
top static drop          1.84% VDD, 1.94% VSS   1.37% VDD, 1.64% VSS
top clock pin slew (TT)  34.2 ps                42.3 ps
top port register skew   27.8 ps                15.1 ps
flat setup (SS)          +10.0 ps               +12.3 ps
flat hold (SS, FF)       +6.4 ps                -0.6 ps (a miss)
top power (TT)           149.0 mW               149.7 mW
=======================  =====================  =====================

The top's ``faults`` check failed on one item: the clean run of ``flat_tile_caps``, flat timing on the flow's
extraction, must pass and missed hold by 2.2 ps. ``make checks`` failed on flat timing on the sign-off
parasitics, which missed hold by 0.6 ps on ``activation_data[205]``, ``[80]``, ``[211]`` and ``[0]``. Every
other check and fault passed. In the flat netlist the SDC's reference register for the stream budgets is a
tile flip-flop (``u_tile_0/u_accum.g_column[0].g_pixel[6].sum_q[0]``), the one nearest the mean arrival
over every flip-flop, while sign-off times the top with the tiles as cells, and its reference is the top's
own ``u_dist.g_tile[7].data0_q[34]``. For these inputs the flat reference reads their hold about 14 ps worse.
Giving the four inputs a buffer each in the ECO put the buffers up to 60 um away, in the full rows at the
band's north edge, and took their setup to -10 ps, so it was not kept.

DRC draws
---------

The deck draws a sample of windows in every run. On release 1.1's layouts (the DEF of the sign-off run
equals the one these draws read) it was run with other draws:

=====  ====  =======================  ==============  ===================  ==========
Level  Seed  Windows                  Judged markers  Stock-rule markers   Minutes
=====  ====  =======================  ==============  ===================  ==========
tile   0     36 of 63 (sign-off)      0               19,709 in 11 rules   in the run
tile   1     36 of 63                 0               18,924 in 11 rules   27
tile   2     36 of 63                 0               20,164 in 12 rules   27
top    0     214 of 1,066 (sign-off)  0               not read             in the run
top    1     214 of 1,066             0               147,941 in 16 rules  74
top    2     214 of 1,066             0               148,024 in 16 rules  78
top    3     214 of 1,066             0               147,282 in 16 rules  81
top    4     214 of 1,066             0               150,145 in 16 rules  84
=====  ====  =======================  ==============  ===================  ==========

No judged marker was found, so none needed a fix. The stock-rule markers are those that the kit's own
blocks break and sign-off does not judge. How far the draws overlap was not measured.

Faults and hand-off views
-------------------------

Both configurations now plant the project's own checks as faults. In run 016 the tile's two passed (276 s)
and four of the top's five (80 s), the fifth as above. The hand-off views were written and read back on the
closing layouts after the sign-off run: ``make handoff`` and ``make handoff-check`` passed
(16.7 minutes). The worst differences between the top's own views and flat timing were -4.0 ps for setup at
SS (AHB-Lite inputs, bound 10 ps), -8.1 ps for hold at SS and -3.9 ps for hold at FF (both ``hresetn``,
bounds 10 and 6 ps).

Not run or still open
---------------------

- The stream ports' hold buffers are still placed on estimates before routing. In this layout none is
  stale, but the cause stands.
- Flat timing misses hold by 0.6 ps, and the top's ``faults`` check fails with it, as above.
- The top's hold at FF is +9.6 ps, short of the 10 ps aimed at.
- Scan capture and fault coverage are not measured.
- ``make signoff --release`` was not run on release 1.1, since it is not signed off.
