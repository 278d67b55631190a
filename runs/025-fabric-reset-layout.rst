Run 025: the top laid out again for the fabric-reset fix
========================================================

The AHB-Lite slave was changed so that ``hresetn`` may fall at any time (d55e94f), which changed the top's
netlist, so the top was laid out again from synthesis. The tile did not change: its ``final.def`` is byte for
byte that of run 023, and its sign-off run passed with every figure equal to the record. This run gives the
new top its layout, its period and its sign-off. Stage figures are the flow's own, at the layout period of
714 ps; sign-off and flat timing are at the SDC's period.

The test before the fix
-----------------------

``+test=reset_fabric +then=reset_fabric_edges`` (020dc8f) lets ``hresetn`` fall 25 ps before the edges of a
``COMMAND`` write, 144 times, and ``tb/top/reset_tear.sv``, bound into the top in the simulator's runs, lets a
random half of the slave's reset flip-flops take each fall one edge late. On the RTL before the fix the run
failed for seeds 1 to 8 (521 to 5,661 errors; each seed queued a command cut in its address phase 4 to 7
times). With the fix it passes for seeds 1 to 8, and all 12 runs of ``make top-sim`` pass. Sign-off's bench
runs the same tries without the model, since its bench may not bind into the design.

Distribution registers beside their tiles
-----------------------------------------

The first layout of the fixed netlist missed 695 ps by 11.8 ps at SS in sign-off's own timing of the top:
tile 0's ``window_valid`` register stood 251 um from its tile (197 um in release 1.3's layout), so the long
wire came after the register, where the tile's setup takes 147 ps. ``flow/lib/near_pins.tcl`` (07f423b)
moves each ``u_dist.g_tile*`` register that lies more than 30 um from the tile pin it drives beside that
pin, after global placement; 7 registers moved. A placement seeded from release 1.3's cell locations was
also tried and dropped: synthesis numbers the new netlist's gates afresh, so only the registers matched,
and setup at placement read about -250 ps.

The period
----------

With the registers moved, the top (built at 714 ps) met 695 ps in sign-off's own timing of the top (+0.9 ps
at SS), but flat timing of both levels on the flow's extraction, which the ``flat_tile_caps`` fault reads,
did not:

======  ======================  ==========================
Period  Flat setup WNS at SS    Worst path
======  ======================  ==========================
695 ps  -8.7 ps                 ``result_data[121]``
700 ps  -3.7 ps                 the same
702 ps  -1.7 ps                 the same
704 ps  +0.3 ps                 the same
706 ps  +2.3 ps                 the same
======  ======================  ==========================

The top is therefore timed at 704 ps (1.420 GHz, c29f0d0): the SDC's period, the design file, the ``rst_n``
and crossing bounds that follow the period, and the pending row of the 666 ps goal. The scan budgets stay at
70 ps. Its layout scripts still build it at 714 ps.

Spare reach
-----------

The first sign-off of that layout at 704 ps (``--record``) passed every check but ``faults``: ``make
layout-figures`` failed the clean layout, with one logic cell 50.1 to 52.6 um from the nearest spare of eight
kinds, against the specification's 50 um. The cell was ``load_slew67739``, a buffer that placement's setup
repair strung along a wire on the die's west edge (33.2, 159.2 um) after the spares were sited, where no
logic had stood. Two changes were built side by side from placement:

===========================================  ==============  ==============  =============================
Change                                       Route WNS (ps)  ECO WNS (ps)    Spares
===========================================  ==============  ==============  =============================
none (site reach 34 um)                      -2.5            +5.4            532 in 28 groups, 52.6 um
site reach 30 um                             -17.1           +10.8           608 in 32 groups, 43.9 um
spares sited after placement's setup repair  -20.9           -21.0           532 in 28 groups, 39.1 um
===========================================  ==============  ==============  =============================

Both met the reach. The second moves the spares in the placement script that the tile shares (its tile was
not rebuilt here) and ended 31.8 ps further from timing, so the top now sites its spares at 30 um
(``spare_site_reach``, a setting of the top alone). Flat timing of that layout on the flow's extraction read
setup +0.7 ps and hold +7.0 ps at 704 ps.

Stream outputs
--------------

``make checks`` on that layout, with both levels' sign-off runs, failed flat timing: setup -7.4 ps at SS on
``result_data[109]`` (and -1.7, -1.3 and -1.3 ps on ``[68]``, ``[54]`` and ``[105]``), where the flow's
extraction had read +0.7 ps. The data arrival was nearly the same (676.9 against 680.6 ps); the budget
counts from the register nearest the mean clock arrival, and the one picked on sign-off's extraction,
``u_dist.g_tile[2].data0_q[40]``, shares less of the output register's clock path (9.2 ps of reconvergence
credit against 21.7 ps). The timing ECO had left ``result_data[109]`` at +10.7 ps at its 714 ps.

The ECO now swaps to SLVT the buffers and inverters between each stream output's register and its port
wherever the output's setup slack at SS is below its setup margin plus the difference of the two periods
(20 + 10 ps). On this layout 15 outputs qualified and 46 cells were swapped, with no wire moved. The stages
up to the route were rebuilt byte for byte; the ECO ended at +13.2 ps setup and +7.1 ps hold.

Flat timing at 704 ps after the swap, on each extraction (ps):

================  =========  ==========  ===========  =======  ======================
Parasitics        Setup SS   Inputs SS   Outputs SS   Hold FF  Mean arrival SS / FF
================  =========  ==========  ===========  =======  ======================
sign-off's        +1.6       +1.6        +12.8        +9.2     338.0 / 201.5
the flow's        +1.6       +3.3        +21.0        +7.0     337.6 / 200.5
================  =========  ==========  ===========  =======  ======================

Sign-off at 704 ps
------------------

``make signoff-tile`` and ``make signoff-top SIGNOFF_ARGS=--record`` on the layouts of 8f1998b's scripts, in
the working folder:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 125 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   period_ns=0.704 setup_slack_ns=0.001688 hold_slack_ns=0.009162 power_mw=153.84
   SIGNOFF OPEN wragby_ssa (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The top's worst setup at SS is ``activation_data[123]`` to its input register (+1.7 ps), its stream outputs
+50.8 ps (+30.8 ps before the swap), and its worst hold at FF ``activation_data[177]`` (+9.2 ps). Mutants:
all 30 of 30, control 18 of 20. Port register skew at SS 17.3 ps against 35.2 ps, clock pin slew 36.9 ps at
TT, static drop 1.54% VDD and 1.58% VSS.

``make checks`` then passed (scan-sim, reset-sim, flat-timing, layout-figures, metal-width), and ``make
handoff`` wrote both levels' views and passed its check:

.. code-block:: text

   lef-pins: outline and 630 pins equal those of flow/wragby_ssa/pins.txt
   check-views: wragby_ssa: SS setup: worst difference -3.3 ps (scan outputs), bound 10
   check-views: wragby_ssa: SS hold: worst difference -7.9 ps (result inputs), bound 10
   check-views: wragby_ssa: FF hold: worst difference -3.7 ps (result inputs), bound 6
   check-views: PASS

The port registers' mean arrival in the hand-off views is 317.4 ps at SS and 195.3 ps at FF; chain 8 holds
115 flip-flops (89 before the fix).

The release run
---------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 8f1998b, beside the project's other checkouts,
with an empty build folder. Both levels were built from synthesis, at the default thread count (6), and both
``final.def`` files are byte for byte those of the working folder, whose top was built at 7 threads from
placement on:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   FAIL  goals        3 of 4 items passed, 0 s
           fail period_ns: 0.704 (at most 0.666) [open: 1.5 GHz is not met: ...]
   PASS  faults       6 of 6 items passed, 115 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL wragby_ssa (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt
   flat-timing: func SS setup 1.6, hold 35.5; func FF hold 9.2
   SS inputs setup 1.6, hold 40.1; outputs setup 12.8, hold 114.1; mean arrival 338.0 ps, -0.6 from release 1.2's 338.6
   FF inputs setup 137.5, hold 9.2; outputs setup 153.9, hold 65.5; mean arrival 201.5 ps, -4.2 from release 1.2's 205.7
   flat-timing: window read ports at SS, worst slack 78.9 ps over eight tiles (78.9 to 78.9)
   checks: PASS

Under the release bars an open item fails, so the top's open period goal fails the run and ``make signoff``
ends with "signoff: FAIL (wragby_ssa)"; every other check of both levels passed and every recorded figure
was met. A first release run, from a clone outside the project's folder, was stopped after the tile's
sign-off, whose ``lock`` check found no lock to compare there (N/A). The final layouts' SHA-256 sums:

.. code-block:: text

   4cb0fecbc2fa99fa56f73bcf6abbe382b1d9938ccb4a2b6537a288220491c0d4  build/ssa_tile/final.def
   6be3076437603170f9d759fda677fce91dd5540a00b64dd7b3b59dc09f9c6a89  build/wragby_ssa/final.def

``make handoff`` in the same clone then wrote both levels' views and passed its check, with the same
differences as in the working folder (-3.3, -7.9 and -3.7 ps) and both LEFs equal to release 1.2's pins.
``.ci/run`` passed on another clean clone of 8f1998b under an empty environment and home in 707 s.

The GDS files hold the dates of their records, so their sums change with every build; the tile's differed
between two builds of this run, and run 024's note that the tile's stayed the same no longer holds.

More DRC draws
--------------

The deck draws 214 of the top's 1,066 windows a run. On the final top layout of the working folder (the same
``final.def`` as the release run's), the ``drc`` check was run again alone, each in a folder of its own:
``signoff run signoff/wragby_ssa.toml --only drc --seed N`` for N = 1 to 7, two or three cores each, 27 to 41
minutes a draw.

.. code-block:: text

   PASS  drc          3 of 3 items passed     (each of the 7 draws)
   note: the deck ran on 214 of the die's 1066 windows; --seed draws others
   note: 143956 to 146120 markers lie in 16 rules that stock blocks break too, and are not judged

No draw found a judged marker. How many of the top's windows the draws reached together was not counted
for this layout.
