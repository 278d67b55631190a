Run 021: release 1.2's layouts timed at 666 ps
==============================================

Release 1.3 closes the engine at 666 ps. Before any layout change, release 1.2's final tile and its changed
top (built again on a clean checkout of ef7d6de) were timed under the new
constraints: ``clk`` at 666 ps, every bound that follows the period derived again, and the tile's first port
budgets of 250 ps. ``scripts/endpoint_classes.tcl`` read each level's final netlist with its wires extracted
by the flow's rules, setup at SS and hold at FF, with the tiles as blocks at the top, and sorted every failing
endpoint into the class of its pipeline stage.

From run 017's sign-off figures less 48 ps, about -9 ps was expected in the tile, -32 ps at the top and
-2.5 ps on the window read ports. The flow's extraction reads the tile a little worse than sign-off did.

.. code-block:: text

   ssa_tile func SS setup: 69 failing endpoints, total -326.2 ps
   align and compress                        39    -11.5 ps  g_column[1].u_pe_row1.product_significand_q[8] -> g_column[1].u_pe_row1.partial_sum_q[12]
   column sum into the accumulator file       4    -13.2 ps  g_column[0].u_pe_row1.partial_carry_q[0] -> g_column[0].u_column_add.column_sum_q[37]
   drain and FP32 conversion                 13    -11.1 ps  u_accum.g_column[2].drain_sum_q[47] -> g_column[2].u_convert.leading_zeros_q[7]
   tile ports                                 6    -10.1 ps  drain_pixel[2] -> u_accum.g_column[0].drain_sum_q[39]
   window read, offset select and multiply    7     -8.1 ps  u_window_row0.half0_q[48] -> g_column[0].u_pe_row0.product_significand_q[15]
   ssa_tile func FF hold: 0 failing endpoints

   wragby_ssa func SS setup: 27 failing endpoints, total -359.4 ps
   activation buffer writes                   7    -27.7 ps  u_feeder.write_phase -> u_feeder.g_buffer[1].u_sram.u_mem/wd_in[71]
   gather                                     2     -5.9 ps  u_gather.row_valid -> u_staging.g_macro[0].u_sram.u_mem/addr_in[5]
   sequencer                                  1    -10.9 ps  u_seq.activation_pointer[0] -> u_seq.activation_last_tile
   stream ports                              17    -33.1 ps  result_ready -> u_out.u_o_gate.u_icg/ENA
   wragby_ssa func FF hold: 0 failing endpoints

No endpoint of the distribution, the crossings or AHB-Lite fails.

============================================  ==========  ==========  ===================================
Class                                         Endpoints   Worst (ps)  Where the time goes
============================================  ==========  ==========  ===================================
tile: window read, offset select, multiply    7           -8.1        16:1 byte select and multiply
tile: align and compress (t+2)                39          -11.5       aligners and 6:2 compressor
tile: column sum into the accumulator file    4           -13.2       carry-propagate add
tile: drain and FP32 conversion               13          -11.1       leading-zero count of the drain sum
tile: ports                                   6           -10.1       ``drain_pixel`` 8:1 read
top: distribution                             0
top: gather                                   2           -5.9        staging address, 5 hold buffers
top: stream ports                             17          -33.1       ``result_ready`` to a clock gate
top: activation buffer writes                 7           -27.7       ``write_phase`` select tree
top: sequencer                                1           -10.9       activation tile count
top: crossings                                0
top: AHB-Lite                                 0
============================================  ==========  ==========  ===================================

The stream class holds ``result_ready`` into the enable of the output register's clock gate (-33.1 ps) and
into the skid counters (-30.1 ps), ``activation_valid`` into its stream register's clock gate (-15.0 ps) and
the feeder's beat counter (-12.8 ps), ``weight_valid`` into the weight bank's beat counter (-14.1 ps) and
five activation data bits (-21.1 ps at worst). The clock gate of the output register fires 108 ps before the
mean arrival and wants its enable 54 ps ahead of that, so a budget of 375 ps leaves the gate nothing. The
data bits carry hold buffers that the clock stage put in on estimates.

The first reading of the top gave -41.2 ps on the same path, with the constraints read before the
parasitics. The SDC then picked as reference a register that arrived at 372.9 ps, 33 ps after the mean of
340.2 ps that extraction gives. Every flow stage read its constraints that way, so the flow timed the stream
ports against budgets that sign-off does not use. Each stage now loads its wires first (``open_parasitics``
in ``flow/lib/open.tcl``), and so does the report.

Tile port budgets
-----------------

The same session measured how late each group of tile inputs arrives at the tile pins after the mean arrival
over the top's flip-flops, and how early each output must be there, on the top's own paths through the
distribution and gather registers. The specification (section *Port budgets*) derives the tile's new
budgets from these figures.

.. code-block:: text

   tile pins, outside delay against the mean arrival of 340.2 ps:
     accum_clear          input    190.5 ps    rst_n                input    190.8 ps
     accum_pixel          input    200.3 ps    weight_block         input    202.4 ps
     drain_pixel          input    196.2 ps    weight_pe            input    262.2 ps
     drain_valid          input    195.4 ps    weight_valid         input    195.4 ps
     window_swap          input    209.4 ps    window_valid         input    192.5 ps
     window_data0         input    321.0 ps    window_data1         input    278.5 ps
     drain_result         output   261.6 ps    drain_result_valid   output   242.9 ps

The window data arrive 71 ps later than the single budget of 250 ps allowed, and the drain result must leave
12 ps sooner. The tile met its budget and flat timing met the block only because the window writes and the
drain's result register have time to spare inside the tile.

Not run: sign-off's own timing of these layouts. The figures are the flow's extraction, which read 2 to 9 ps
worse than sign-off on release 1.1's layouts (runs 010 and 014).
