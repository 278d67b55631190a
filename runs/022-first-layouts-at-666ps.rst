Run 022: first layouts at 666 ps
================================

Both levels were built from the sources with the 666 ps constraints, the frozen outlines and the new tile
budgets. The figures below are the flow's own, stage by stage: placement and global route on estimated
wires, detailed route and the ECO on the flow's extraction.

Tile
----

Synthesis at 666 ps gave 21,965 cells (21,785 at 714 ps) and a start utilization of 68.18% in the frozen
core. The tile then closed on the flow's figures with no change to its RTL or floorplan:

.. code-block:: text

   timing ECO: ssa_tile
   setup_wns_ps 26.5
   hold_wns_ps 17.1
   slvt_share_pct 16.06
   window_read_slack_ps 34.5

Top: the stream ports
---------------------

Run 021 showed ``result_ready`` reaching the enable of the result register's clock gate 33.1 ps late, and
``activation_valid`` its own gate 15.0 ps late. A clock gate on this tree fires about 100 ps before the
flip-flops behind it, since the tree builder hangs it above the buffers that it drives, and an ICGx2 wants
its enable 54.7 ps before its clock at SS. Four ways were tried, each judged at global route.

==========================================================  ===================  =================================
Change                                                      Global route WNS     What failed
==========================================================  ===================  =================================
``result_ready`` and the valids as data selects, gates on   -51.0 ps             ``result_ready`` into 128
registers (79dff74; the stream inputs alike, uncommitted)                        multiplexers and the skid count
one gate for every 16 flip-flops, enables as in 1.2         -55.7 ps             the tree hung the eight gates
(257b6c8, 67d4643)                                                               two levels up, as before
gates opened by registers alone, ``result_ready`` the last  -45.6 ps             the distribution (clock skew of
select of the result register (1b128d5, cf512f5, 64175ae)                        80 ps on ``skew_q`` to tile 4)
==========================================================  ===================  =================================

The first row also met a flow fault: the clock stage's SLVT swap for the stream registers walked from every
register that a stream input reaches, ungated ones too, up to the root, and so gave the trunk SLVT. The
gated branches then arrived up to 50 ps after the mean. The swap now starts only at the stream gates.

Each RTL change was committed alone, with the top's bench (16 of 16), coverage (lines 98.2 to 99.0%,
branches 97.8 to 98.5%) and mutants (30 of 30, control 19 of 20, the survivor being finding E2) run on it,
and none left a new survivor. With the third form, detailed routing read -13.8 ps of setup, and -48.8 ps of
hold on the stream inputs, which the clock stage then no longer repaired before routing. None of the three
forms did better than release 1.2's own (-33.1 ps in run 021), and each moved the placement so that other
paths failed, so run 023 returned the stream registers to release 1.2's RTL.

Top: the stream inputs' hold
----------------------------

A stage was tried between routing and the ECO that repaired hold at FF alone, since with both corners in
one session the gated stream registers had read up to 40 ps late at FF at global route. It put 1,033 cells
on the stream inputs and slowed their buffers where SS could not see it: setup went from -16.6 ps after
routing to -184.5 ps after the ECO. The stage was dropped, and the ECO, with both corners loaded, repairs
the stream inputs' hold. That ECO ended at -39.6 ps, all on stream inputs whose hold buffers met long
input wires.

Top: the clock
--------------

The routed tree's mean arrival at the top's flip-flops, the figure that the L2 slice and the router are
balanced to, was 354.1 ps at SS, 15.5 ps after release 1.2's 338.6 ps. The first two trunk levels now take
SLVT, and the next routed tree read 341.8 ps on the flow's extraction.

The stream registers sat from 45 ps before to 43 ps after that mean in three builds, so the clock stage now
sets each stream gate's arrival by measurement after the tree is built. A first version moved a gate by a
delay buffer or one level up the tree, about 30 ps either way, and swung between the two around its 8 ps
tolerance. It now finishes with the SLVT or RVT cell on the buffers below the gate.

A region that held all 505 stream registers and gates to an 8.1 um strip along the band's north edge
failed: placement read -27.3 ps, the tree -60.7 ps, and global routing stopped on congestion (GRT-0116),
beside the north tiles' distribution and gather registers. It was taken out again. The result register
alone stood beside the output staging, 115 um from its pins, and missed setup both from ``result_ready``
and to ``result_data`` by about 50 ps, so it now has a region of its own, 20 um tall under the result pins.
