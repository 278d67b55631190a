Run 014: closing the top
========================

The open items of run 011 were taken class by class on the layouts of the flow in ``build/``, each judged
by ``signoff run ... --only`` on the groups that it touched, and the closing figures come from ``make
signoff`` on a clean checkout of commit f77c354 (``--record``), below.

Function
--------

The PE product assertion now starts once the PE has seen its reset, which is simulation state inside
``translate_off``; the tile netlist synthesized before and after is byte-identical. The top's RTL takes the
tiles' scan ports through tile k's two chains to ``scan_out[k]``, and the stitch puts the top's own flops
after them, so it rewires no tile input:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 143 s
   PASS  rtl          6 of 6 items passed, 154 s

The gate-level runs then failed from seed 2, seed 3 and the all-ones start, now on the bench itself:

.. code-block:: text

   fail synth/test=smoke: fails from seed2, seed3, ones: BENCH FAIL, after: ERROR at 1.428 ns: cycle 2:
        result beat f4f5b849eb6a881a564fd10efdf32e5b with none expected

The bench counted a result beat in the second cycle, before the compute domain had entered reset, when
``result_valid`` still held its start state. The interface now says that the handshake outputs are
undefined until two or three edges after ``rst_n`` falls, and the bench counts handshakes from the third
edge. gatesim then passed all 24 runs. The top's register names were changed to whole words in the same
step (the netlists prove equal with the names mapped), and the top's mutant check drew anew: it passes, with
one new survivor on a long counter (``tb/README.rst``).

Clocks
------

The clock pin slew of run 011 was not a matter of wire values. ``clknet_leaf_240_clk`` carried 58.6 fF of
pin load for 20 flops, because the clock stage hung two SRAM clock pins (25 fF each) on it after the tree
was built:

.. code-block:: text

   clknet_leaf_240_clk est wire 5.7 ext wire 5.7 pin 58.6 BUFx4_ASAP7_75t_L loads 20

Every SRAM pin now has a BUFx6f of its own on the nearest register leaf. On the layout of the previous RTL
the slowest flops went from 393 ps of insertion at SS to 359 ps against a mean of 328 ps, and the port
registers' skew fell below the limit with the same change, since the late ones sat on those leaves. Flat
timing of that layout (flow data) met setup at SS by 3.9 ps. Bounding the tree's skew to 40 ps in place of
60 changed nothing, so the bound stays at 60.

IR drop
-------

To see which layer carries the drop, the grid of the sign-off layout was written as a resistor netlist
(OpenROAD's ``write_pg_spice`` on sign-off's database), loaded with the instance currents of sign-off's
power and fed at the bump points, and solved in ngspice. That solve read 14.0 mV at the worst node where
sign-off read 19.4 mV, at the same place, and put every node above 9.5 mV on one row (y = 180.63 um,
x = 205 to 248 um):

.. code-block:: text

   m5 near worst: 5.41 to 8.38 mV    m2: median 6.28, max 13.99 mV    m1: max 13.99 mV

That row is the first above the staging SRAMs' halo. The core's M5 straps stop at the halo, so the row's
VDD rail had no M2 to M5 via for 17 um and was fed along M1 and M2 from both ends. The floorplan now finds
every VDD rail stretch more than 8.1 um from a via and keeps the rows along it free of cells. Blocking the
VSS stretches of the same kind too overflowed global routing in the channel between the staging SRAMs (157%
near 193.8, 127.7 um), so only VDD is blocked. Letting the core's straps reach closer to the SRAMs (a grid
halo of 1.62 um) fed both rails, but changed the placement enough to miss setup by 83 ps after routing,
and was not kept.

Timing
------

With the blocked rows the top missed setup at SS by 5.4 ps, on stream inputs:

.. code-block:: text

   fail setup/func/SS: -0.005387 ns (at least 0), weight_data[24] to u_wt_in.out_data[24]$_DFF_P_/D;
        7 of 14362 endpoints miss, by 0.02127 ns in all

``weight_data[24]`` passed five hold buffers from earlier stages and had 63.7 ps of hold slack at FF. The
routed repair adds buffers and never takes one off, and six rounds in place of three ended at the same
+1.6 ps. The top's ECO stage now takes off one hold buffer for each 20 ps of hold slack over the margin on
every stream input below the setup margin (100 buffers), routes those nets again and then runs the repair.

=============================  ==========  ===================  ==================  ==================
Top figure (sign-off)          run 011     SRAM clock buffers   rows kept free      stale hold buffers
=============================  ==========  ===================  ==================  ==================
setup slack, SS                passed      +30.8 ps             -5.4 ps             +3.7 ps
hold slack, FF                 passed      +12.3 ps             +6.4 ps             +6.4 ps
clock pin slew, TT             133.7 ps    39.1 ps              34.2 ps             34.2 ps
port register skew, SS         38.5 ps     28.6 ps              27.8 ps             27.8 ps
static drop (worse net)        2.85%       2.77% (VDD)          1.94% (VSS)         1.94% (VSS)
gatesim                        fails       bench fault          passed              not run
=============================  ==========  ===================  ==================  ==================

The flow scripts were also cleared of the layout tool's own commands and options, which now stand in
``tools/hooks``; the tile rebuilt through the hooks is identical to the one before. ``make metal-width``
checks M4.W.5 and M5.W.5 over the whole of both GDS files and finds no marker.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of f77c354 (71 minutes: the tile's run on six
cores beside the top's flow, then the top's run on eight) rebuilt both levels and ended with ``signoff:
PASS``. The top's layout is identical to the one of the table's last column (the same final DEF), and the
top's whole run reached its end for the first time.

.. code-block:: text

   SIGNOFF PASS ssa_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 2282 s
           note: the deck ran on 214 of the die's 1066 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS wragby_ssa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   checks: PASS

``lock`` had nothing to compare in that checkout, which stood apart from the locked copies, and ``record``
wrote the figures to ``runs/signoff.csv`` instead of comparing them.

=============================  ===================  ===================
Figure                         ssa_tile             wragby_ssa
=============================  ===================  ===================
setup slack, SS                +38.7 ps             +3.7 ps
hold slack, FF                 +16.1 ps             +6.4 ps
clock pin slew, TT             24.9 ps              34.2 ps
port register skew, SS         14.9 ps              27.8 ps
insertion (own run)            161.0 ps             317.6 ps
static drop                    0.127%               1.84% VDD, 1.94% VSS
power at the workload, TT      3.69 mW              149.0 mW (126.4 mW in macros)
synthesized cells              21,785               13,253
placed cells                   26,077               29,279
utilization                    75.3%                70.4%
=============================  ===================  ===================

``make checks`` in the same run:

.. code-block:: text

   flat-timing: slack (ps)
       func   SS           10.0          0.0       40.9          0.0
       func   FF          141.3          0.0        6.4          0.0
       SS clk        latency   321.7 to   370.8, skew   49.2 (limit 120)
       SS u_tile_0   latency   326.6 to   352.1, skew   25.5 (limit 60)
   flat-timing: window read ports at SS, worst slack 49.8 ps over eight tiles (49.8 to 49.8)
   scan-sim: wragby_ssa: 9 chains of 89 to 5917 flops shift correctly
   layout-figures: whole block, the top's own cells and 8 tiles: 237895 cells, SLVT share 10.72 %
   metal-width: M4.W.5: 0 markers on 1046110 shapes of layer 40

The top's setup slack at SS, +3.7 ps, is thin: the stream inputs still pass two to four hold buffers, and a
layout that moves their register's clock by a few picoseconds can miss again. The top's DRC ran on 214 of
1,066 windows, and ``make metal-width`` covers only M4.W.5 and M5.W.5 over the rest.
