Run 004: a region for the stream registers, dropped
===================================================

The stream pins stand on the north edge above the north tile row, so every stream input crosses about
66 um of tile on M6 and M7 before it reaches a register in the band. After run 002 the worst paths were
of this kind, for example:

.. code-block:: text

   375.00  375.00 ^ input external delay
    64.39  452.51 ^ max_length20973/Y (BUFx2_ASAP7_75t_R)
    71.84  524.34 ^ max_length20974/Y (BUFx2_ASAP7_75t_R)
    74.59  598.93 ^ max_length20975/Y (BUFx2_ASAP7_75t_R)
   -62.71   slack (VIOLATED)   weight_data[24] -> u_wt_in.out_data[24]

The buffers stood in the channel between tiles 5 and 6, a detour from the pin at x = 170 um. Two changes
were tried. A 123 x 8 um inclusive region held the 756 registers of ``u_act_in``, ``u_wt_in`` and
``u_out`` at the band's north edge, and hard blockages kept cells out of the channels between tiles. The
region first had no effect, because the scan swap recreated the flops outside their group (now mended in
``flow/lib/scan_swap.tcl``). Once it held them, ``result_ready`` had to reach 384 skid-buffer enables
packed in the strip, and the miss grew:

=================================  =================  =======================
Step                               WNS / TNS          Violating endpoints
=================================  =================  =======================
after run 002                      -65.6 / -1.98 ns   97
region, members lost in the swap   -71.9 / -2.03 ns   n/a
region holding its members         -197.1 / -57.0 ns  400
region 12 um deep, plain channels  -128.3 / -27.1 ns  401
=================================  =================  =======================

The region was removed. The plain channels stay: the specification asks for them, and they keep repair
buffers out of the detours. Their row pieces and taps are removed too, since rows without taps failed the
tap rule of ``signoff --early`` (10.62% of the rows over 30 um from a tap).
