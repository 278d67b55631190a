Run 002: scan controls timed at the functional period
=====================================================

The first top placement missed setup by 335 ps with a TNS of -287.6 ns. Every failing path began at
``scan_en``:

.. code-block:: text

   -334.92 Startpoint: scan_en (input port clocked by clk) Endpoint: u_tile_3
   -206.98 Startpoint: scan_en (input port clocked by clk) Endpoint: u_dist.g_tile[7].st_q[7]$_DFF_P_

The flow frees ``scan_en`` and ``test_mode`` from their case analysis, so that shift paths get hold repair
and ``scan_en`` gets a buffer tree. That also timed their fan-out of over 5,000 SE pins against the 714 ps
clock, with 375 ps already taken by the port budget. Both only change between shifts, so the flow now bounds
their setup by the 10 ns shift period (``set_max_delay 10000`` in ``flow/lib/constraints.tcl``). Sign-off
is unchanged: it holds both by case analysis in each mode. The block timing views leave the bound out.

===========  =================  =================
Level        Before             After
===========  =================  =================
wragby_ssa   -334.9 / -287.6 ns -65.6 / -1.98 ns
ssa_tile     +7.2 ps            +28.5 ps
===========  =================  =================

The remaining top misses ran from ``weight_valid``, ``weight_data`` and ``result_ready`` to the stream
registers (runs 004 and 005).
