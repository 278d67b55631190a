Run 011: sign-off of the tile and the top's third layout
========================================================

The tile was signed off again once its testbench ran ``test=latency`` again (the RTL run of that test
passed in the simulator before the run was started), and the top was signed off on the layout of run 010's
fixes. The two runs went side by side, each on six cores.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 1506 s
   PASS  drc          3 of 3 items passed, 1733 s
   SIGNOFF PASS ssa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The tile's figures are those of run 009 (setup +38.7 ps at SS, hold +16.1 ps at FF, latency 161.0 ps,
skew 24.5 ps, drop 0.127%), since its layout did not change.

The top's layout took the port buffers, the leaf-cluster bounds, the 12 ps ECO margin, the denser M5 to
M7 straps and the balanced scan split. Scan chains of one clock now differ by one flop at most: a full CI
run on a copy of the repository had stopped on chains of 661, 661, 661, 658, 660, 660, 660 and 660 flops,
which the stitch's rounding of row and strip sizes produced once the top's flop count changed.

=========================  ==================  ==================
Top figure                 run 010             run 011
=========================  ==================  ==================
setup slack, SS            -3.3 ps             passed
port buffers               2 missing           passed
static drop, VDD           4.17%               2.85%
static drop, VSS           3.83%               passed
clock pin slew, TT         109.2 ps            133.7 ps
port register skew, SS     passed              38.5 ps (35.7)
=========================  ==================  ==================

.. code-block:: text

   fail port_skew/func/SS/clk: 0.038537 ns (at most 0.0357), u_act_in.valid_q$_DFFE_PP_/CLK at 0.3711,
        mean 0.3326; 9 of 507 port registers over
   fail slew/func/TT: 133.66 ps (at most 60), u_dist.g_tile[4].wb_q[1]$_DFF_P_/CLK; 195 of 5370 pins over
   fail drop/VDD: 2.8484 % (at most 2.5), 19.9 mV at load_slew64995 (235.008, 180.63)

The leaf clusters did not cure the slew. On the routed layout ``clkbuf_leaf_240_clk`` is a BUFx4 that
drives 20 flops and 60.6 fF at 195 ps of slew at SS, so the tree sized its leaves for loads well below
those of the routed wires, and no later stage looks at clock slew against the 60 ps limit. The next step is
``repair_clock_tree -max_slew`` on the routed tree in the top's ECO stage, with the leaf buffers sized up.
The drop that is left sits on the band's north edge, under the north tiles' pins, where the distribution
registers and their buffers stand densest.

The ``slack`` row of ``signoff/pending`` was still in place when the top's run started, and nothing failed
under it, so that run reports it as a failure; the row is now removed.
