Run 017: release 1.1 signed off
================================

Run 016 left release 1.1 one item short: flat timing missed hold by 0.6 ps on four activation inputs, and the
top's ``faults`` check failed with it. Two commits followed, and ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of the second, 82caf6a, passed at both levels with every project check (89 minutes).

Flat timing's reference register
--------------------------------

The SDC counts port budgets from the register nearest the mean clock arrival (``at_mean_arrival``). Sign-off
of the top sees the tiles as blocks, so that mean is over the top's own flip-flops, and
``doc/integration.rst`` gives the budgets so. Flat timing read the same SDC on the flat netlist, where the
tiles' 42,048 flip-flops, eight in nine of the total, joined the mean. Its reference was then a tile flip-flop,
earlier than the top's for these inputs, and their hold read about 10 ps worse than in sign-off: a check of
a different budget from the one that the macro is signed off and handed off against.

``scripts/flat_timing.tcl`` now runs a reference session first, at each mode and corner: it picks the top's
register nearest the mean over the top's own rising-edge flip-flops (5,281, each midway between its early
and late arrival, tiles and tied spares left out), and the timing session passes it to the SDC in
``::sdc_reference_clk``. Sign-off and the flow leave that variable unset, so their constraints are as before;
the top's routed DEF of this run equals run 016's. On run 016's layouts the flat check then read setup
+15.4 ps and hold +9.5 ps (FF), beside sign-off's +14.7 and +9.6, and the ``flat_tile_caps`` fault's clean
run, on the flow's extraction, passed with hold +9.4 ps.

In this run the flat check's reference at SS is ``u_gather.row_q[532]`` and sign-off's
``u_dist.g_tile[4].data0_q[27]``, since sign-off times the tiles by their Liberty views and the flat check by
their netlists, and the arrivals differ a little. The means agree within 0.1 ps (338.7 and 338.6 ps at SS,
205.7 ps at FF in both).

Stream registers' clock
-----------------------

The activation and weight input registers hang two buffer levels below their clock gates, and in run 016
the activation registers' late clock arrival at FF was 214.9 ps, 8.7 ps after the top's mean. Their inputs, whose budgets
count from that mean with a minimum delay of 0, kept +9.6 ps of hold. The top's ECO now starts, on its
extracted wires, by finding each clock gate of a stream input register and the worst hold from a stream
input among its registers. Where that is under the hold margin plus 5 ps, the buffers between the gate and
its registers take the SLVT cell of the same size. Footprint and pins are the same, so no wire moves, and
the routed repair rounds then run as before. In this run:

.. code-block:: text

   eco: u_act_in.u_gate.u_icg leaves 12.1 ps of stream hold at FF, its buffers take SLVT
   eco: u_wt_in.u_gate.u_icg leaves 17.5 ps of stream hold at FF, its buffers take SLVT
   eco: 31 clock buffers below stream register gates take SLVT
   eco: 0 hold buffers taken off stream inputs
   eco: 0 nets over the slew limit

The activation registers now arrive 9.5 ps (SS) to 12.0 ps (FF) before the mean, and sign-off's port register
skew at SS fell from 15.1 ps (a weight register after the mean) to 9.5 ps. The first trial, the ECO alone rerun on run
016's routed database and judged by ``signoff run ... --only timing``, gave the same slack as this run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS wragby_ssa: 30 passed; not applicable: frozen, antenna, rebuilt, record
   checks: PASS
   signoff: PASS

The tile's DEF is identical to run 016's, so its figures are too.

=======================  =====================  =====================  ==============================
Figure                   release 1.0 (run 014)  release 1.1 (run 016)  release 1.1 (run 017)
=======================  =====================  =====================  ==============================
tile setup (SS)          +38.7 ps               +39.0 ps               +39.0 ps
tile hold (FF)           +16.1 ps               +16.3 ps               +16.3 ps
top setup (SS)           +3.7 ps                +14.7 ps               +15.7 ps
top hold (FF)            +6.4 ps                +9.6 ps                +13.9 ps
top static drop          1.84% VDD, 1.94% VSS   1.37% VDD, 1.64% VSS   1.37% VDD, 1.63% VSS
top clock pin slew (TT)  34.2 ps                42.3 ps                42.0 ps
top port register skew   27.8 ps                15.1 ps                9.5 ps (SS), 12.0 ps (FF)
flat setup (SS)          +10.0 ps               +12.3 ps               +15.1 ps
flat hold (FF)           +6.4 ps                -0.6 ps (a miss)       +13.3 ps
top power (TT)           149.0 mW               149.7 mW               149.6 mW
top placed cells         29,279                 31,037                 30,587
=======================  =====================  =====================  ==============================

The top's worst setup path is ``result_ready`` to the output gate's enable (``u_out.u_o_gate.u_icg/ENA``), and
its worst hold path ``activation_data[178]`` to its register, +13.9 ps at FF and +27.2 ps at SS. The run 016
flat hold figure was read with the tile reference above, and is not comparable with this run's.

Flat timing on the sign-off parasitics read insertion of 335.2 to 374.6 ps at SS, skew 39.4 ps block-wide
and 28.2 ps in each tile, and +45.5 ps on the window read ports. The top's layout figures:

.. code-block:: text

   wragby_ssa  spare cells   513  (27 groups, 1.68 % of the cells, 67.7 um2)
               spare reach   45.9 um  (worst kind mux2; limit 50 um)
               cells         30587, 4285.5 um2, utilization 70.52 %, SLVT share 7.23 %
               without spares 30074 cells, 4217.8 um2, utilization 70.45 %, SLVT share 7.35 %
   whole block 242251 cells, SLVT share 10.73 %

All five faults of the top failed on their bad inputs, and ``flat_tile_caps``'s clean run passed. CI passed on
a clean clone of 82caf6a in 1,326 s.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` passed on this run's layouts (19.7 minutes). The worst differences
between the top's own views and flat timing were as after run 016: -4.0 ps for setup at SS (AHB-Lite inputs,
bound 10 ps), -8.1 ps for hold at SS and -3.9 ps for hold at FF (both ``hresetn``, bounds 10 and 6 ps).

The hand-off SDC names one reference register for every corner. In the first hand-off run it was picked at SS
alone (``u_dist.g_tile[4].gather_result_q[15]``), and at FF its clock arrived at 198.1 ps, midway between its
early and late arrival, 7.6 ps before the mean of the top's flip-flops there. On those constraints the
activation inputs kept +6.6 ps of hold at FF on flat timing and +8.1 ps on the view, where sign-off, which
picks the register at each corner, reads +13.9 ps. The constraints are now written with SS, TT and FF loaded
together, so that the register is the one nearest the mean at all three (``u_weights.g_bank[2].word_q[34]``,
338.6 ps at SS and 205.9 ps at FF against means of 338.6 and 205.7 ps). The library names that the timer then
writes on the driving cells are dropped, since each names one corner's library. With the constraints and
the check made again on this run's layouts (13.3 minutes), ``make handoff-check`` passed with the same worst
differences, and the activation inputs keep +14.3 ps of hold at FF flat and +15.8 ps on the view, the weight
inputs +17.9 and +18.3 ps.

Not run or still open
---------------------

- The stream inputs' hold buffers are still put in on placement and global-route estimates before routing.
  In this run the ECO took none back.
- The DRC deck draws 214 of 1,066 windows of the top in a run, and the draws above are samples too. How far
  they overlap was not measured.
- Scan capture and fault coverage are not measured.
