Run 007: the tile from clock tree to GDS
========================================

The tile now goes from its placed database through six more stages, each a make target with its own
database and content stamp: ``clock`` (tree, setup repair at SS, hold repair at FF), ``groute``,
``route``, ``eco``, ``final`` (fill) and the GDS, streamed by KLayout with the platform's layer map. Its LEF
and its three timing views are then written from ``final.odb``, one corner a session, from the
constraints without a driving cell. The whole flow from synthesis to views took under three minutes on six
threads.

Global route left 53 gcell edges over their adjusted capacity, all with free tracks, and detailed routing
ended with no marker on M2 to M5. The window read probe kept +31.9 ps at global route.

The first routed report read setup +58.2 ps at SS and hold -5.3 ps at FF, while the ECO stage, on the same
database, read +25.0 ps and +18.0 ps and so repaired nothing. The report had extracted with
``extract_parasitics`` alone, which keeps the couplings as a list that the timer then leaves out. With
``-for_timing`` the couplings are counted as grounded capacitance, as in the SPEF that sign-off reads, and
the report gives the ECO stage's figures. Every routed report and the timing views now extract that way.

=========================  ================================  ================================
Figure (routed tile)       couplings dropped                 couplings grounded (``-for_timing``)
=========================  ================================  ================================
setup WNS, SS              +58.2 ps                          +25.0 ps
hold WNS, FF               -5.3 ps                           +18.0 ps
window read slack          +116.1 ps                         +35.0 ps
=========================  ================================  ================================

The whole sign-off (``build/signoff/ssa_tile.full``, 26 minutes on six cores) then read the following.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 57 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   12 of 13 items passed, 318 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   PASS  power        3 of 3 items passed, 931 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ssa_tile (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, placement,
   routing, ir, drc, lvs, slack, clocks, electrical, record

All other failures were pending rows under which nothing failed any more. Three changes followed:
``test_mode`` is listed under ``[[allow]]`` in ``signoff/ssa_tile.toml``, since no tile logic reads it;
the scan stitch drives a chain's scan output through a buffer of its own where the last flop also feeds
functional logic (chain 0 ended on ``u_accum``'s net ``_00194_``); and the tile's pending rows are removed.

=========================  ==================  ============================
Sign-off figure            Value               Specification
=========================  ==================  ============================
setup slack, SS            +30.7 ps            met
hold slack, FF / TT / SS   +15.7 / +26.1 / +38.0 ps   met
clock latency              166.6 ps            about 300 ps in the tile
clock skew                 20.2 ps             at most 60 ps
static IR drop             0.195% (1.37 mV)    at most 0.5%
router / DRC markers       0 / 0               none
cells, utilization         25,901, 74.9%
power                      3.54 mW
=========================  ==================  ============================

The DRC deck ran on 36 of the die's 63 windows, as sign-off draws them, and 19,596 markers of rules that
stock blocks also break were not judged.
