Run 020: release 1.2
====================

Release 1.2 is commit ef7d6de (tag ``release-1.2``). ``make signoff SIGNOFF_ARGS=--release`` ran on a clean
checkout of that commit, with the locked limits beside it, rebuilt both levels of release 1.1 from the RTL,
made the functional ECO on the top's final database and judged all three with the release bars (82
minutes), under which no item may be open and every figure is compared with ``runs/signoff.csv``. The three
final DEFs are identical to those of run 019.

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 163 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wragby_ssa: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  frozen       14 of 14 items passed, 135 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wragby_ssa_narrow_reads: 31 passed; not applicable: antenna, rebuilt, faults
   checks: PASS
   checks-eco: PASS
   signoff: PASS

The first release run, on e2d5658, failed the tile's ``faults`` check: its ``handoff_ff_net`` fault runs
``make handoff`` for the tile alone, and the new comparison of the top's LEF with release 1.1's asked for the
changed top, which the fault's copy does not hold, so the clean run failed. ``make handoff`` now compares
with release 1.1 only when the top is among its levels (ef7d6de). Both levels' ``faults`` checks then passed
on their own before this run started.

``make handoff`` on this run's layouts passed. The top's LEF equals release 1.1's, the GDS differs from 1.1's
on 8 of 44 layers (M2 to M5 and V1 to V4) with 223 via cells added or removed and no other placement
changed, and the worst differences of the top's timing view from flat timing were -2.4 ps for setup at SS
(AHB-Lite outputs), -8.1 ps for hold at SS and -3.9 ps for hold at FF (both on ``hresetn``), within the
bounds of 10, 10 and 6 ps.

The mutant check of both tops left one control survivor, in the status crossing's load enable (finding E2),
and the tile's the five on the window's half pointer that ``tb/README.rst`` explains. The layout figures of
the changed top report the free spares' reach of INV 60.4, NAND2 60.5, AND2 62.5 and OAI21 61.8 um, over the
50 um of the spares as placed.
