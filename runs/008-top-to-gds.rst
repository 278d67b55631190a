Run 008: the top from clock tree to GDS
=======================================

The top follows the tile's stages (``clock``, ``groute``, ``route``, ``eco``, ``final``), and its GDS
merges the routed top with the tile's own GDS. The SRAMs have no layout in the kit and stay empty cells.
The tree takes the SRAM clock pins off before it is built and hangs each SRAM on the nearest leaf net of
the ``clk`` register tree afterwards, so that the tree builder cannot put the SRAMs on a macro tree of
their own. The tiles' clock pins are balanced against the top's flops by the insertion delay in the tile
views.

The first top tree was built on views of the placed tile, which still carried the assumed 300 ps
insertion as ideal latency. The builder then delayed the top's flops to 626 ps, and at global route 2,767
endpoints missed hold at the tiles' inputs:

Hold repair started at -114.8 ps (``u_tile_5/drain_valid``) and ended at -155.6 ps
(``u_tile_2/weight_block[38]``) after 1,925 hold buffers, and making room for them took setup from +0.9 ps
to -8.4 ps. The router's own lines are kept in ``tools/logs/008-top-hold-and-eco.txt``.

The run was stopped, and the tile views now come from the routed, filled tile with propagated clocks
(run 007). Its insertion is 137 to 202 ps at SS in the view, and the top's tree then put the tile clock
pins at about 206 ps and the top's flops at 380 to 431 ps (estimates after the tree, mean 384 ps), with
the SRAMs at 407 to 444 ps.

The next route left two markers, both on the ``clk`` pin:

.. code-block:: text

   violation type: Min Area
           srcs: net:clk
           bbox = (204.0320, 0.3090) - (204.0640, 0.3630) on Layer M7
   violation type: Width Table
           srcs: net:clk
           bbox = (204.0160, 0.0000) - (204.0800, 0.5120) on Layer M7

The pin had been drawn 0.064 um wide, a width that M7's width table (0.032, 0.16, 0.288 um and up) does
not allow. It is now one track wide (0.032 um), and the route is clean. The clock still enters at the
middle of the south edge and rises on M7 through the channel between ``u_tile_1`` and ``u_tile_2``.

At global route 1,842 gcell edges stood over their adjusted capacity, all with free tracks. On the
extracted routes the ECO stage started from setup -6.2 ps and 360 pins at or over their slew or
capacitance limits. Of its four rounds the first two were undone (one lost setup, one took the wires of too
many nets), the third brought setup to +10.3 ps, and the fourth left 276 pins at or over their limits.

The router's lines of the four rounds are kept in ``tools/logs/008-top-hold-and-eco.txt``.

=========================  =================  =================  =================
Figure (top, extracted)    route              ECO                final (fill)
=========================  =================  =================  =================
setup WNS, SS              -6.1 ps            +10.3 ps           +10.2 ps
hold WNS, FF               +15.5 ps           +15.5 ps           +15.6 ps
router markers             0                  0                  0
cells                      31,189             31,308             31,308
=========================  =================  =================  =================

The top's RTL changed while the flow ran, and the stamps redid the top from synthesis, so these figures
belong to the RTL of the sign-off run in ``runs/009-first-sign-off.rst``. The GDS holds 555,399 instances.
