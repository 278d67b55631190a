Run 013: the top's DRC and levels
=================================

The top's whole run of run 011 stopped before its drc check ended, so drc and levels were run on their own on
the same layout (``signoff run signoff/wragby_ssa.toml --only drc,levels``, 49 minutes on four cores, beside
a CI run).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2957 s
           fail pending/*: nothing fails under the pending row wragby_ssa:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
           note: the deck ran on 214 of the die's 1066 windows; --seed draws others
           note: 144601 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s

The deck found nothing outside the rules that stock blocks also break, on the 214 windows that it drew, and
the only failure was the pending row, which is now removed. The markers of V5.M6.AUX.2, V6.M7.AUX.2 and the
other rules that runs 009 and 010 had shown in their partial windows are among the stock rules. The levels
check found the tile's passing run on the same GDS and RTL.

The goals and record checks of the top have still not run in a whole run, and the windows that the deck did
not draw are unchecked.
