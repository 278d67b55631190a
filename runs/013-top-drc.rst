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
the only failure was the pending row, which is now removed. Of the rules that runs 009 and 010 had shown in
their partial windows, the via rules (V4.M5.AUX.2 to V7.M8.AUX.2) and M4.S.5 and M5.S.5 are among the stock
rules. M4.W.5 and M5.W.5 are not, and no marker of them lies in the windows drawn here. Those windows are a
sample, and the earlier markers came from earlier layouts, so these two rules remain a risk in the windows
not drawn. The levels check
found the tile's passing run on the same GDS and RTL.

The goals and record checks of the top have still not run in a whole run, and the windows that the deck did
not draw are unchecked.
