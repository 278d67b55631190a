Run 015: release 1.0
====================

Release 1.0 is commit 6691556. ``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of that
commit, with the locked limits beside it, rebuilt both levels from the RTL and judged them with the release
bars (71 minutes), under which no item may be open and every figure is compared with ``runs/signoff.csv``. The top's
final DEF is identical to that of run 014.

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wragby_ssa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: PASS
   signoff: ssa_tile PASS
   signoff: wragby_ssa PASS
   signoff: PASS

Every figure of the README therefore comes from ``make signoff`` on a clean checkout of 6691556 as well as
of f77c354, which differs from it only in documents and the record. ``make handoff`` and its check passed
after run 014's ``make signoff`` (the top's port timing on its own view within 9.3 ps of flat timing, against
a bound of 10 ps). CI passed on a clean clone of 6691556 in 1,409 s.
