Run 023: the layouts of release 1.3
====================================

This run took the top through its last attempts at 666 ps and at 700 ps, and then built both levels as
release 1.3 hands them over: the tile at 666 ps and the top at 714 ps. The stage figures are the flow's own;
the sign-off figures are at the end.

Pins and outlines
-----------------

The tile's first sign-off of this release failed its ``faults`` check: the clean copy's ``make handoff``
found 275 of the tile's pins elsewhere than in release 1.2's LEF, and on other layers. The pin placer had
placed them again for the new netlist. Both levels now draw every signal pin from a list written from
release 1.2's hand-off LEFs (``flow/ssa_tile/pins.txt``, ``flow/wragby_ssa/pins.txt``). Placed by centre
and size, the tile's M3 pins, 37 nm tall, came out 1 nm taller, which the same comparison caught; the
rectangles are now drawn in database units as listed.

The top at 666 and 700 ps
-------------------------

These builds followed run 022, with the stream registers in release 1.2's RTL or the forms of run 022, each
judged at global route and at the ECO on the flow's extraction.

=========================================================  ======  ===============  ===========================
Build                                                      Period  ECO WNS (ps)     Where it failed
=========================================================  ======  ===============  ===========================
run 022's third RTL form, gate arrival set by measurement  666     -40.9 setup      stream inputs
the same at 700 ps                                         700     -24.0 setup,     stream hold that the routed
                                                                   -34.1 hold       repair left
the same with stream hold chains in the ECO                700     -72.5 setup      795 chain buffers
the same with the stream inputs captured 25 ps early       700     -42.8 setup,     the gates' arrival swung
                                                                   -46.9 hold       between moves
release 1.2's RTL, hold repaired on the tree, SLVT below   700     -21.2 setup,     distribution, result port
the stream gates in the clock stage                                -0.4 hold
release 1.2's RTL, clock stage and ECO, trimmed mean       700     no route         congestion (GRT-0232)
release 1.2's RTL, clock stage and ECO, trimmed mean       714     +16.1 setup,     met
                                                                   +15.2 hold
=========================================================  ======  ===============  ===========================

With the gates' arrival set on estimates, the stream branches came out 10 to 15 ps later once routed, and
the moves that set them (a delay buffer, a step up the tree, SLVT or RVT below the gate) are too coarse for
a tolerance of a few ps. Every way of giving the stream inputs their hold delay after routing cost more
setup than they had. The best routed tops therefore met 699 ps (release 1.2's own layout, run 021) to
721 ps, and the one attempt at 700 ps with release 1.2's scripts stopped on congestion. The top is timed at
714 ps, the longest period that the specification allows and release 1.2's, and the 666 ps goal stays open in
``signoff/pending``. The tile is timed at 666 ps, which it meets.

The mean clock arrival at the top's flip-flops, to which the L2 slice and the router are balanced, lay from
315.1 to 354.1 ps at SS over the routed builds. The ECO now trims the first four trunk levels' Vt on the
extracted tree until it lies within 5 ps of release 1.2's 338.6 ps at SS and 205.7 ps at FF, first with
buffers ahead of the root and then with Vt steps of the trunk. In the final build it started 27.8 ps early at
both corners and took two root buffers (flow's extraction):

.. code-block:: text

   eco: mean clock arrival +3.1 ps at SS and -8.0 ps at FF from release 1.2's, after a root buffer (-27.8, -27.7 ps), a root buffer (-12.2, -17.4 ps)
   eco: 25 clock buffers below stream register gates take SLVT
   eco: 2 hold buffers taken off stream inputs

Final layouts
-------------

.. code-block:: text

   ssa_tile (666 ps)                          wragby_ssa (714 ps)
   setup_wns_ps_ss 30.9                       setup_wns_ps_ss 20.1
   hold_wns_ps_ff 17.5                        hold_wns_ps_ff 15.5
   cells 27356, cell_area_um2 4239.2          cells 34951, cell_area_um2 4630.3
   utilization_pct 77.57 (68.42 at start)     utilization_pct 70.86 (68.76 at start)
   slvt_share_pct 21.60                       slvt_share_pct 7.26
   window_read_slack_ps 36.0                  router_markers 0
   router_markers 0

Sign-off
--------

Each level was then judged with ``signoff run --record`` on these layouts, and ``make checks`` ran on both.

.. code-block:: text

   SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   period_ns=0.666 setup_slack_ns=0.034272 hold_slack_ns=0.016942 power_mw=4.0953

   OPEN  goals        3 of 4 items passed, 0 s
   goals period_ns fail 0.714 (at most 0.666)
   SIGNOFF OPEN wragby_ssa (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
   period_ns=0.714 setup_slack_ns=0.028501 hold_slack_ns=0.016379 power_mw=153.36

   flat-timing: func SS setup 23.0, hold 30.4; func FF hold 16.4
   SS inputs setup 29.4, hold 30.4; outputs setup 23.0, hold 112.5; mean arrival 345.3 ps, +6.7 from release 1.2's 338.6
   FF inputs setup 150.3, hold 17.0; outputs setup 168.3, hold 69.0; mean arrival 200.9 ps, -4.8 from release 1.2's 205.7
   checks: scan-sim, reset-sim, flat-timing, layout-figures and metal-width PASS

The first top sign-off of this build failed its ``faults`` check, because the clean copy's flat timing
failed: the ECO had trimmed the mean by RVT trunk levels alone, which left FF 18.8 ps early on the flow's
extraction (15.0 ps on sign-off's). The ECO then added root buffers while both corners were early, two in this build (+15.6 ps at SS and
+10.3 ps at FF for the first), and the mean came to +6.7 ps at SS and -4.8 ps at FF. A second sign-off was
started while the flow was still writing that layout and judged the one before it; it was run again.

Both levels were then judged again with ``--release`` on the same layouts, in folders of their own:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   fail period_ns: 0.714 (at most 0.666) [open: 1.5 GHz is not met: ...]
   SIGNOFF FAIL wragby_ssa (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

Under the release bars an open item fails, so the top's open period goal fails that run; every other check
passed and every recorded figure was met. ``make handoff`` and its check passed on these layouts: both LEFs
equal release 1.2's outline and pins, and the top's views lie within 9.2 ps (SS setup), 5.7 ps (SS hold) and
2.6 ps (FF hold) of flat timing.

Not run: ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout.
