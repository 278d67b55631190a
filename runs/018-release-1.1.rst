Run 018: release 1.1
====================

Release 1.1 is commit cb892e9 (tag ``release-1.1``). ``make signoff SIGNOFF_ARGS=--release`` ran on a clean
checkout of that commit, with the locked limits beside it, rebuilt both levels from the RTL and judged them
with the release bars (89 minutes), under which no item may be open and every figure is compared with
``runs/signoff.csv``. Both levels' final DEFs are identical to those of run 017.

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  faults       5 of 5 items passed, 266 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wragby_ssa: 31 passed; not applicable: frozen, antenna, rebuilt
   checks: PASS
   signoff: ssa_tile PASS
   signoff: wragby_ssa PASS
   signoff: PASS

cb892e9 differs from 82caf6a, the commit of run 017, only in documents, the layout picture and the record, so
every figure of the README comes from ``make signoff`` on a clean checkout of either. CI passed on a clean
clone of 82caf6a in 1,326 s.
