Run 012: RTL freeze
===================

The RTL is frozen at commit 390d3cd. Both levels have been routed to GDS from it (runs 007
to 011), the tile has passed the whole sign-off, and the top has run through every check but drc, levels,
goals and record, whose run stopped before its end. The testbenches answer every surviving mutant that a
port can show, and coverage and mutants now run in CI.

The outline that the tiles' 68% utilization and the floorplan give is 408.132 x 255.420 um (1.598:1), from
the floorplan of run 011. Each tile is 87.696 x 66.420 um, the band between the tile rows 109.08 um tall,
and the plain channels between tiles 10.8 um wide.

One RTL change is already known to follow. The PE's product assertion (``rtl/tile/pe.sv``) fires in the
top's gate-level runs that start from all ones or from seed 3, before the tile's reset has arrived through
the distribution registers, because the assertion's history of the first cycles is not a state that the
design ever reached. It changes no logic and needs a form that holds only after a reset.

=========================  ==================  ==================
Figure                     ssa_tile            wragby_ssa
=========================  ==================  ==================
sign-off                   PASS (run 011)      open (run 011)
setup and hold             met, all corners    met, all corners
synthesized cells          21,785              13,151
die                        87.696 x 66.420 um  408.132 x 255.420 um
=========================  ==================  ==================

The project's own checks ran on the tile's signed-off layout and the top's layout of run 011
(``make flat-timing layout-figures scan-sim reset-sim``). The scan shift simulation pushed a pattern
through the tile's two chains of 2,628 flops and the top's eight chains of 5,916 or 5,917 flops on ``clk``
and one of 89 on ``hclk``, and the four-state reset simulation found no control output unknown after reset. Flat timing reads the tile netlist and parasitics in every tile instance.

.. code-block:: text

   flat-timing: clock latency at flops and skew (ps, func mode)
       SS clk        latency   330.6 to   418.8, skew   88.1 (limit 120)
       SS u_tile_0   latency   331.5 to   356.9, skew   25.5 (limit 60)
   flat-timing: window read ports at SS, worst slack 49.8 ps over eight tiles (49.8 to 49.8)
   flat-timing: setup WNS -3.9 ps in func at SS
   flat-timing: FAIL
   layout-figures: whole block, the top's own cells and 8 tiles: 240372 cells, SLVT share 10.73 %
   layout-figures: PASS

The setup miss is on ``result_data[48]``, from ``u_out.o_data[48]``. Flat, the output budget counts from
the block's mean clock arrival, which the tile flops (331 to 361 ps) pull about 65 ps ahead of the top's
result registers behind their clock gate (364 ps). The top's own run sees only its own registers and meets
the budget. Hold is met at SS and FF, with +22.9 ps and +10.1 ps.

CI (``.ci/run``) ran on a clean checkout of the freeze's documents commit with an empty home and passed in
1,226 s: the function checks of both levels with coverage and mutants, both levels through detailed routing
with no router marker and no negative slack (tile setup +33.0 ps and hold +17.9 ps at FF after its final
stage, top setup +2.5 ps and hold +9.0 ps at FF after routing), both equivalence proofs, the floorplan
check and the early sign-off checks.
