Run 024: the top's period on its best routed layout
===================================================

Run 023 timed the top at 714 ps, the longest period that the specification allows, with its 666 ps goal
open. The rule for a level that misses its goal is the shortest period that its best routed layout meets.
This run timed run 023's layout at shorter periods, gave the top the shortest one that every timing of it
meets, and signed it off there. The layout is unchanged: its scripts still build it at 714 ps.

The top's own timing at shorter periods
---------------------------------------

Sign-off's timing script of run 023 (``timing/func/SS``), run again on run 023's layout and sign-off
parasitics with the SDC's period changed and every bound that follows it:

======  =================  ===========================================================================
Period  Setup WNS at SS    Worst path
======  =================  ===========================================================================
714 ps  +28.5 ps           ``u_seq.queue_tiles[0][0]`` to ``u_seq.activation_last_tile``
700 ps  +14.5 ps           the same
695 ps  +9.5 ps            the same
690 ps  +4.5 ps            the same
686 ps  +0.5 ps            the same; ``activation_valid`` to ``u_feeder.port_beat[0]`` +0.6 ps
======  =================  ===========================================================================

Every setup slack moved one for one with the period. The stream ports' budgets are absolute, so their paths
lose the same as the top's own.

Flat timing
-----------

``scripts/flat_timing.py`` (both netlists, each level's parasitics) on the same layout. Its stream outputs
count from the register nearest the mean arrival of all the top's flip-flops, and they limit it:

=======================================  ======  ===================  ===============================
Parasitics                               Period  Setup WNS at SS      Worst path
=======================================  ======  ===================  ===============================
sign-off's (run 023's sign-off folders)  691 ps  -0.0 ps              ``u_out.output_data[97]`` to
                                                                      ``result_data[97]``
sign-off's                               692 ps  +1.0 ps              the same
the flow's (``make trial-signoff-*``)    692 ps  -2.1 ps              ``result_data``
the flow's                               695 ps  +0.9 ps              ``result_data``
=======================================  ======  ===================  ===============================

The first line was read as a pass: the report gives tenths of a ps, and ``scripts/flat_timing.py`` took
-0.0 for zero. It now keeps the sign (59ed045), and run again at 691 ps it fails ("setup WNS -0.0 ps in
func at SS").

The top was first timed at 692 ps. Its sign-off then failed the ``flat_tile_caps`` fault, whose clean run
reads flat timing on the flow's own extraction: -2.1 ps on ``result_data`` (FAIL). At 695 ps both
extractions meet, so 695 ps is the shortest period that every timing of this layout meets, and the top is
timed there (1.439 GHz).

Building at 714 ps, signing off at 695 ps
-----------------------------------------

The SDC states 695 ps and the bounds that follow it: the reset and crossing bounds (695 ps) and the scan
budgets on ``clk`` (70 ps). The layout's stages and synthesis read the SDC with ``::build_period`` set to
``layout_period`` of ``flow/wragby_ssa/setup.tcl`` (714 ps), so that the layout stays run 023's; sign-off,
flat timing and the hand-off views read 695 ps. The Makefile stops when the setup names no
``layout_period`` (seen with the line changed to ``714ps``: "flow/wragby_ssa/setup.tcl gives no
layout_period. Stop.").

With these scripts (df92cbc), both levels were rebuilt from synthesis in a copy of the build folder. Every
stage's output that was compared was byte for byte run 023's: the tile's ``synth.v``, ``floorplan.def``,
``place.def``, ``clock.def``, ``groute.def``, ``route.def``, ``eco.def``, ``final.def`` and ``final.gds``,
and the top's ``synth.v``, ``floorplan.def``, ``place.def``, ``clock.def``, ``groute.def``, ``route.def``,
``eco.def`` and ``final.def``. The top's GDS was not written again, since its input was unchanged.

Sign-off at 695 ps
------------------

``make signoff-top SIGNOFF_ARGS=--record`` on run 023's layout with the sources of e19fb56 (a503502 holds the record):

.. code-block:: text

   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 98 s
   period_ns=0.695 setup_slack_ns=0.009501 hold_slack_ns=0.016379 power_mw=155.35
   SIGNOFF OPEN wragby_ssa (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

Setup at TT and FF: +89.2 and +131.7 ps; shift mode at SS: +77.8 ps. The bench ran at 0.695 ns: 16 of 16
items, 128 and 256 cycles per output tile. ``.ci/run`` passed on a clean clone of e19fb56 under an empty
environment and home in 1,292 s.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of a503502, with an empty build folder. Both levels
were built from synthesis again: both ``final.def`` files are byte for byte run 023's, and the top's GDS
differs only in the dates of its library and structure records (1,614 bytes, the same length).

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   FAIL  goals        3 of 4 items passed, 0 s
           fail period_ns: 0.695 (at most 0.666) [open: 1.5 GHz is not met: ...]
   PASS  faults       6 of 6 items passed, 83 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wragby_ssa (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt
   checks: PASS

   flat-timing: slack (ps)
       func   SS            4.0          0.0       30.4          0.0
       shift  SS           78.2          0.0       30.4          0.0
       func   FF          131.3          0.0       16.4          0.0
       shift  FF          341.3          0.0       16.4          0.0
       SS inputs setup 10.4, hold 30.4; outputs setup 4.0, hold 112.5; mean arrival 345.3 ps, +6.7 from release 1.2's 338.6
       FF inputs setup 131.3, hold 17.0; outputs setup 149.3, hold 69.0; mean arrival 200.9 ps, -4.8 from release 1.2's 205.7
   flat-timing: window read ports at SS, worst slack 69.9 ps over eight tiles (69.9 to 69.9)

Under the release bars an open item fails, so the top's open period goal fails the run and ``make signoff``
ends with "signoff: FAIL (wragby_ssa)"; every other check of both levels passed and every recorded figure
was met. The port register skew at SS is 12.5 ps against 34.75 ps, 5% of 695 ps.

``make handoff`` in the same clone then wrote both levels' views, the top's at 695 ps (``create_clock -name
clk -period 695.0000`` in its functional SDC), and passed:

.. code-block:: text

   lef-pins: outline and 630 pins equal those of flow/wragby_ssa/pins.txt
   check-views: wragby_ssa: SS setup: worst difference -9.2 ps (ahb inputs), bound 10
   check-views: wragby_ssa: SS hold: worst difference -5.7 ps (ahb inputs), bound 10
   check-views: wragby_ssa: FF hold: worst difference -2.6 ps (ahb inputs), bound 6
   check-views: PASS

The port registers' mean arrival in the hand-off views is 324.3 ps at SS and 191.8 ps at FF, as in run 023.

The release run again, on a fresh machine
-----------------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of de283bb, on a newly laid machine with an empty
build folder, took 53 minutes beside a CI run. Both levels were built from synthesis, and every figure of
both levels met the record again:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   FAIL  goals        3 of 4 items passed, 0 s
           fail period_ns: 0.695 (at most 0.666) [open: 1.5 GHz is not met: ...]
   PASS  faults       6 of 6 items passed, 148 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wragby_ssa (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt
   flat-timing: func SS setup 4.0, hold 30.4; func FF hold 16.4
   SS inputs setup 10.4, hold 30.4; outputs setup 4.0, hold 112.5; mean arrival 345.3 ps, +6.7 from release 1.2's 338.6
   FF inputs setup 131.3, hold 17.0; outputs setup 149.3, hold 69.0; mean arrival 200.9 ps, -4.8 from release 1.2's 205.7
   flat-timing: window read ports at SS, worst slack 69.9 ps over eight tiles (69.9 to 69.9)
   checks: PASS

``make handoff`` and its check then passed in the same clone, with the same view differences as above
(-9.2, -5.7 and -2.6 ps). The flat-timing check is the one of 59ed045, which keeps the sign of a slack just
below zero. The final layouts' SHA-256 sums, for comparison with a later build:

.. code-block:: text

   4cb0fecbc2fa99fa56f73bcf6abbe382b1d9938ccb4a2b6537a288220491c0d4  build/ssa_tile/final.def
   d8db83eaf21f66e7d58e4b8ab37c7258524154d21bfc656afcb82dafa56b849d  build/wragby_ssa/final.def
   84a1a0b198c20b8b6cb2a97d4694b041defcfe7c23a892b5d03dbc1a53db3e7a  build/ssa_tile/final.gds

The top's GDS holds the dates of its records, so its sum changes with every build.

``.ci/run`` passed on another clean clone of de283bb under an empty environment and home in 1,235 s.

More DRC draws
--------------

The deck draws a sample of each level's 10 um windows (214 of the top's 1,066, 36 of the tile's 63), and
``--seed`` draws others. On the final layouts of the release run above, each level's ``drc`` check was run
again alone, in a folder of its own, for each seed: ``signoff run signoff/wragby_ssa.toml --only drc --seed
N`` for N = 1 to 17, and the same for the tile for N = 1 to 7.

.. code-block:: text

   PASS  drc          3 of 3 items passed     (each of the 17 draws of the top and the 7 of the tile)
   note: the deck ran on 214 of the die's 1066 windows; --seed draws others
   note: 141272 to 147048 markers lie in 16 rules that stock blocks break too, and are not judged

No draw found a judged marker. Counted by the place of each drawn window's shapes in a grid of the die's
windows, the draws overlap: with the release run's own draw, the top's 18 draws reached about 800 of its
1,066 windows and the tile's 8 draws all 63. Of the about 270 top windows not drawn, 57 lie mostly over the
top's own standard cells, 81 mostly over a tile and 130 mostly over an SRAM. A tile's own layout is covered by
the tile's draws, so what no draw has checked is the top's standard cells in those 57 windows and the top's
wires over the tiles and SRAMs in the rest; ``make metal-width`` covers its two rules there.

The stream gates' SLVT swap in the clock stage
----------------------------------------------

Finding E3 asks for the stream registers' clock to be brought forward in the clock stage rather than in the
timing ECO. On the release run's build, the ECO's swap (the SLVT cell on the buffers between each stream gate
and its registers) was moved as it stands into the clock stage, before its setup and hold repair, and the top
was built again from the clock stage at 714 ps in a scratch copy. Both gates qualified there on estimated
wires (-42.5 and -36.8 ps of stream hold at FF before the repair) and took 25 SLVT buffers. Stage figures,
the flow's own (setup at SS and hold at FF, ps):

==================  ======================  ======================
Stage               swap in the ECO (023)   swap in the clock stage
==================  ======================  ======================
clock tree          +11.8, +20.0            +9.4, +20.0
global route        +0.7, +19.6             +9.3, +19.0
detailed route      +15.4, +14.6            +30.7, +6.7
timing ECO          +20.6, +15.6            +14.9, +3.7
==================  ======================  ======================

The routed stream inputs came out short of hold (``activation_data[209]``, +3.7 ps at FF after the ECO,
under its 15 ps margin), since the clock stage's hold repair had put in fewer buffers against the earlier
clock, and the ECO's trim of the mean then stepped trunk level 2 to RVT. Setup after the ECO fell by 5.7 ps.
The build was not taken, and E3 stays open.

``.ci/run`` passed again on a clean clone of 0fefb35 under an empty environment and home, in 642 s, with the build above beside it for part of the run.
