Run 010: the top's mesh, leaf clusters and port buffers
=======================================================

The top was rebuilt from the RTL of the time with the fixes of run 009, and signed off again
(``build/signoff/wragby_ssa``, stopped in drc). Structure, crossings, bench, coverage, power, macros and
the register comparison of rtl now passed. Four layout items remained.

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hsize[0], ahb_hsize[2]
   fail setup/func/SS: -0.003287 ns (at least 0), activation_valid to u_feeder.pt_beat[0]$_DFFE_PP_/D;
        5 of 14362 endpoints miss, by 0.006223 ns in all
   fail slew/func/TT: 109.21 ps (at most 60), u_dist.g_tile[3].gr_q[113]$_DFF_P_/CLK; 285 of 5370 pins over
   fail drop/VDD: 4.1657 % (at most 2.5), 29.2 mV at hold79210 (174.879, 180.63)
   fail drop/VSS: 3.8301 % (at most 2.5), 26.8 mV at clkbuf_leaf_77_clk (198.666, 147.96)

**Port buffers.** Setup repair in the clock stage rebuilt the logic behind ``ahb_hsize`` (``remap77334``,
an OR3 on ``ahb_hsize[0]`` and ``ahb_hsize[2]``) and dropped the port buffers that placement had put in.
The top's clock stage now marks every buffer on a port net as don't-touch before any repair.

**Setup.** The flow's final report read +5.4 ps at SS, and sign-off -3.3 ps on a stream input. The top's
ECO now keeps 12 ps in hand (``-setup_margin 12``) in place of 2 ps.

**Clock slew.** The pin of the worst slew hung on ``clknet_leaf_155_clk``, a BUFx6f leaf with 28 flops
spread over 331 to 356 um in x and 85.6 to 180.4 um in y, at 147 ps of slew at SS. The ``-max_slew 55``
of run 009 had not bounded such a leaf. The tree is now built with leaf clusters of at most 20 sinks
within 30 um (``-sink_clustering_size 20 -sink_clustering_max_diameter 30``).

**IR drop.** The interleaved M8 and M9 straps and the 21.6 um bumps took the worst drop from 5.7% to
4.2% (VDD) and from 7.4% to 3.8% (VSS). A map of the drop in 12 um squares showed about 10 mV everywhere
in the band, with spots of 20 to 29 mV at the band's north edge (y = 180 um, x = 156 to 250 um) and in the
channel between the output-staging stacks (x = 192 to 216 um). A hand estimate of the spreading
resistance gave each of M5, M6, M7 and M8 a share of 3 to 4 mV, so no single layer dominated. M5 and M6 now
stand at a quarter of the mesh pitch (5.4 um) and M7 at half of it (10.8 um), which halves their share.

=========================  ==================  ==================
Figure                     run 009 layout      run 010 layout
=========================  ==================  ==================
static drop, VDD           5.75%               4.17%
static drop, VSS           7.39%               3.83%
clock pin slew, TT         91.6 ps             109.2 ps
setup slack, SS            passed              -3.3 ps
=========================  ==================  ==================

The gate-level runs failed for another reason. With seeds 1 and 2 they now pass, and with seed 3 and the
all-ones start they stop on the PE's own assertion inside a tile, which sign-off simulates as RTL:

.. code-block:: text

   %Error: pe.sv:254: Assertion failed in wragby_ssa_tb.dut.u_u_tile_0.g_column[0].u_pe_row0.g_check[0]

The assertion is disabled only by the tile's ``rst_n``, which reaches the tile through the distribution
registers a few cycles after the top's reset, so a random start state can fire it before the tile is
reset. This is left to the RTL (``rtl/tile/pe.sv``, line 254).
