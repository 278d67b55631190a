Run 026: the top at 695 ps with the fabric-reset fix
====================================================

Run 025 timed the top with the fabric-reset fix at 704 ps, 9 ps longer than release 1.3's 695 ps. This run
brings it back to 695 ps on the same layout. Synthesis, placement, the clock tree and routing are those of
run 025, byte for byte (``synth.v``, ``place.def`` and ``route.def`` were built again and compared). Only the
timing ECO changed: it now swaps the Vt of the cells on every path that the SDC's period leaves short, so no
cell moves and no wire changes. The tile is release 1.3's.

What missed at 695 ps
---------------------

Flat timing of run 025's final layout with the SDC at 695 ps:

===========================  ==================  =========  =============================================
Parasitics                   Setup WNS at SS     Failing    Worst path
===========================  ==================  =========  =============================================
sign-off's                   -7.4 ps             1          ``activation_data[123]`` to its register
the flow's                   -7.4 ps (TNS -16.1) 6          ``u_feeder.skew_q[15]`` to
                                                            ``u_dist.g_tile[7].data1_q[15]``
===========================  ==================  =========  =============================================

On sign-off's extraction the next paths were ``result_data[109]`` (+3.8 ps) and ``u_rst_sync.stage2`` to
``u_dist.g_tile[0].control_q[3]`` (+6.3 ps). ``activation_data[123]`` alone was short: a BUFx2 in RVT, put in
by placement's repair, drove the long wire from the port and took 100 ps at SS, while the input kept 58.8 ps
of hold at FF. On the flow's extraction six of the top's own paths missed, to a distribution register, an
output register and SRAM write data. The timing ECO repairs at the layout's 714 ps with a 20 ps margin, which
leaves only 1 ps at 695 ps, and the repair ended at +11.6 ps: 113 endpoints stood below 39 ps at 714 ps.

The fix
-------

The ECO already swapped to SLVT the buffers of stream outputs below its setup margin plus the difference of
the two periods (39 ps with the SDC at 695 ps). 278e4e3 adds two swaps with the same threshold, each into the
cell of the same footprint:

- each stream input's buffers between port and register, hold buffers excepted, taken back if its hold at FF
  falls below the 15 ps hold margin;
- the gates and buffers of the worst path to every other endpoint below the threshold, worst first,
  registers, hold buffers and spares excepted, taken back if any hold slack at FF falls below the margin or
  below the worst before the swaps.

Many of the buffers on those paths were held by the repairs (don't-touch), so the swap lifts the hold for the
swap alone, as it did for the port buffers of the outputs.

.. code-block:: text

   eco: 25 stream outputs below 39.0 ps of setup at SS, 77 buffers and inverters on them take SLVT
   eco: activation_data[123] setup 13.2 ps now 58.0 ps, hold 47.2 ps
   eco: 1 stream inputs below 39.0 ps of setup at SS, 2 buffers and inverters on them take SLVT
   eco: 56 endpoints below 39.0 ps of setup at SS, 214 cells on their paths take SLVT, setup 21.5 ps, hold 7.1 ps

No path's swap was taken back. The input swap alone, built first, left flat timing on the flow's extraction
at -7.4 ps on the same six paths; with the path swap as well it passed. The ECO's worst setup at 714 ps went
from +11.6 to +21.5 ps, on ``u_seq.activation_pointer[0]`` to ``u_seq.activation_tile[8]``, whose cells were
all SLVT already.

Flat timing at 695 ps (ps):

================  ==========  ==========  ===========  =======  ==========================================
Parasitics        Setup SS    Inputs SS   Outputs SS   Hold FF  Worst setup path
================  ==========  ==========  ===========  =======  ==========================================
sign-off's        +3.8        +8.4        +3.8         +9.2     ``result_data[109]``
the flow's        +2.5        +6.8        +12.0        +7.0     ``u_seq.activation_pointer[0]`` to
                                                                ``u_seq.activation_tile[8]``
================  ==========  ==========  ===========  =======  ==========================================

The clock tree did not change, so the insertion (341.0 to 383.7 ps at SS), the skews and the mean arrival
(338.0 ps at SS, 201.5 ps at FF) are run 025's. The top's SLVT share went from 5.52% to 6.26% (2,085 cells; 19.58%
block-wide), and its cell area stayed at 4,424.9 um2.

Sign-off at 695 ps
------------------

The SDC, the design file, the bounds that follow the period and the pending row were set to 695 ps, and the
top was built again from synthesis. ``make signoff-top SIGNOFF_ARGS=--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        3 of 4 items passed, 0 s
           fail period_ns: 0.695 (at most 0.666) [open: 1.5 GHz is not met: ...]
   PASS  faults       6 of 6 items passed, 121 s
   figures: ... power_mw=154.74 period_ns=0.695 setup_slack_ns=0.008331 hold_slack_ns=0.009162 ...
   SIGNOFF OPEN wragby_ssa (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The worst setup at SS is ``result_ready`` to ``u_out.skid_count[0]`` (+8.3 ps), the worst output
``result_data[109]`` (+41.8 ps in the top's own timing), and the worst hold at FF ``activation_data[177]``
(+9.2 ps). Mutants 30 of 30, control 18 of 20. Port register skew 17.3 ps at SS against 34.75 ps, clock pin
slew 36.9 ps at TT, static drop 1.55% VDD and 1.60% VSS. The bench's backpressure run took 6,640 cycles
(6,653 at 704 ps).

``make checks`` then passed (scan-sim, reset-sim, flat-timing, layout-figures, metal-width), and ``make
handoff`` wrote both levels' views and passed its check with the differences of run 025 (-3.3, -7.9 and -3.7
ps) and both LEFs equal to release 1.2's pins. ``make top-picture`` gave the same picture.

.. code-block:: text

   fce5c21d381521d52e384275165e1a68e395edb24b159fccfc3c591c136f8ebb  build/wragby_ssa/final.def
   4cb0fecbc2fa99fa56f73bcf6abbe382b1d9938ccb4a2b6537a288220491c0d4  build/ssa_tile/final.def

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 02cdc50, beside the project's other checkouts,
under an empty environment and home, with an empty build folder. Both levels were built from synthesis at
the default thread count (6), and both ``final.def`` files are byte for byte those above:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   FAIL  goals        3 of 4 items passed, 0 s
           fail period_ns: 0.695 (at most 0.666) [open: 1.5 GHz is not met: ...]
   PASS  faults       6 of 6 items passed, 115 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wragby_ssa (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt
   SS inputs setup 8.4, hold 40.1; outputs setup 3.8, hold 114.1; mean arrival 338.0 ps, -0.6 from release 1.2's 338.6
   FF inputs setup 128.5, hold 9.2; outputs setup 144.9, hold 65.5; mean arrival 201.5 ps, -4.2 from release 1.2's 205.7
   checks: PASS

Under the release bars the open period goal fails the top, and ``make signoff`` ends with "signoff: FAIL
(wragby_ssa)"; every other check of both levels passed and every recorded figure was met.

``make handoff`` in the same clone then wrote both levels' views and passed its check, with the same
differences as in the working folder (-3.3, -7.9 and -3.7 ps) and both LEFs equal to release 1.2's pins.
``.ci/run`` passed on another clean clone of 02cdc50 under an empty environment and home in 860 s.

More DRC draws
--------------

The deck draws 214 of the top's 1,066 windows a run. On the final top layout of the working folder (the same
``final.def`` as the release run's), the ``drc`` check was run again alone, each in a folder of its own:
``signoff run signoff/wragby_ssa.toml --only drc --seed N`` for N = 1 to 7, two or three cores each, 27 to 42
minutes a draw.

.. code-block:: text

   PASS  drc          3 of 3 items passed     (each of the 7 draws)
   note: the deck ran on 214 of the die's 1066 windows; --seed draws others
   note: 143956 to 146120 markers lie in 16 rules that stock blocks break too, and are not judged

No draw found a judged marker. Keyed by the centre of the cell shapes in each window's GDS, rounded to 1 um,
the seven draws and sign-off's own reached 718 different windows. This count was made by a short script
outside the repository and is not a check.

Not done
--------

The fix as an ECO on release 1.3's routed top was not tried, since main's own layout meets 695 ps. A shorter
period was not tried either: flat timing keeps 3.8 ps on sign-off's extraction and 2.5 ps on the flow's.
Registers were left out of the swap, because this stage times the functional mode alone and a faster
register would shorten the scan paths, whose hold only sign-off's shift mode sees.
