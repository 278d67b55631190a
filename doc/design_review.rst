Design review
=============

Each row below is a case in which the architecture plan, as first written, fails against the requirements. The first table holds the findings taken into the plan before the design work, and the second the cases worked through the plan afterwards. Each row gives the failing case, its severity, the change made or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs (see ``tb/README.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At K = 256 the fill of the next activation tile ends in the last cycle of the running pass, so a start rule that waits for a registered full flag costs a cycle a pass (129 cycles), and each missing beat costs a cycle that is never recovered.
     - medium
     - The next pass starts in the cycle after its last word is written, the fill order equals the read order, and the interface document states that full throughput needs a beat at least every other cycle.
     - top bench ``test=workload`` (128 cycles an output tile) and ``test=backpressure`` (loss measured)
   * - R2
     - An RTL that registers the read ports at t+1 and multiplies at t+2 but merges two later stages keeps the 7-cycle accumulator latency and passes every port check.
     - low
     - Each PE asserts that its product register holds the products of the window bytes read in the cycle before.
     - the PE assertion in every bench run, seen to fail on a delayed copy
   * - R3
     - A reset of one domain alone creates a false command or loses one, because the toggle, seen and acknowledge registers disagree after it.
     - high
     - Four-phase handshakes whose ``hclk``-side state is reset only by the compute reset as seen in ``hclk``, a command bank without reset, and a ``clk`` side that waits for the request to fall after its own reset (specification, Clocks, resets and crossings).
     - top bench ``test=reset_compute`` and ``test=reset_fabric``, each with a command in flight
   * - R4
     - ``hresetn`` released just after an ``hclk`` edge keeps a slave behind a two-flop synchronizer in reset for two more edges, and a write in the first cycle is lost.
     - high
     - The slave takes ``hresetn`` with no added stage, and the reset is released synchronously by the cluster's reset controller.
     - top bench ``test=reset_fabric`` (write and read in the first ``hclk`` cycle after release)
   * - R5
     - A synchronous reset clears the stream ready flop only at the next edge, where the L2 slice hands over a beat.
     - medium
     - Replaced by S3. The ready and valid outputs come from flip-flops cleared by the synchronized reset at the same edge as the logic behind them, so they change only at ``clk`` edges. A beat taken before that edge is discarded with the rest of the compute domain's state, which the interface document states.
     - top bench ``test=reset_compute`` (ready and valid low in every cycle of the reset)
   * - R6
     - A dense layer of K = 512 needs 4,096 blocks, while a set holds 2,048.
     - medium
     - A layer is at most K = 512 sparse or K = 256 dense, a longer reduction chains layers, and a dense layer with more than 16 pairs is refused with ERROR.
     - top bench ``test=dense`` (K = 256 dense) and ``test=saturation`` (23 chained layers of K = 512)
   * - R7
     - The tile's cell limit allowed more synthesized cells than one level's sign-off fits.
     - medium
     - The locked tile limit is 72,000 cells, a ceiling. The synthesized count of each level is compared with its estimate, and ``COLUMNS`` is chosen to come nearest it.
     - first synthesis (``runs/``)
   * - R8
     - The sign-off power adds 3 mW to each SRAM on top of its Liberty's power, and the IR split gave the tile a share that it cannot use.
     - medium
     - The split is 0.5% for the tile and 2.5% for the top. The SRAM figure is the Liberty's power plus 3 mW, taken as an upper bound.
     - the IR drop of each level in its sign-off run
   * - R9
     - An 8:1 accumulator read, a 48-bit add and a saturating clamp take about 755 ps at SS in LVT against 689 ps.
     - medium
     - The entry is read into a register in t+5 and added, clamped and written in t+6. The latency becomes 7 of the 8 allowed.
     - placed timing of the tile at SS, tile bench ``test=latency``
   * - R10
     - A gated tree to about 4,200 flip-flops needs about 270 ps, against the 150 ps that the first plan gave the tile.
     - low
     - About 300 ps in the tile and 350 ps in the top, with the 650 ps cap judged on flat timing.
     - insertion and skew report on flat timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``hresetn`` clears the configuration while a command is crossing, and the compute domain captures reset values.
     - high
     - The command bank has no reset and changes only while the handshake is idle. Its request is not reset by ``hresetn``. Since ``hresetn`` may fall at any time, the slave starts a command only from the second cycle of its data phase, with every flip-flop of its command state away from its reset value, and takes the fields from copies of ``LAYER`` and ``TILES`` that have no reset, so a fall that some of its flip-flops take one edge late starts no command from torn fields and none whose address phase it cut (specification, Clocks, resets and crossings).
     - top bench ``test=reset_fabric``; ``test=reset_fabric,then=reset_fabric_edges``, whose falls of ``hresetn`` the simulator's runs tear with ``tb/top/reset_tear.sv``
   * - S2
     - The two domains can disagree on whether both are in reset, which creates a command that nobody wrote.
     - high
     - No state depends on both resets. Each side of a handshake is reset by one reset only, and the ``clk`` side waits for the request to fall after its reset.
     - top bench ``test=reset_compute`` and ``test=reset_fabric``
   * - S3
     - The stream outputs driven low by the asynchronous ``rst_n`` change inside the L2 slice's setup window.
     - medium
     - The outputs come from flip-flops cleared by the synchronized reset.
     - top bench ``test=reset_compute``, and the structure of the stream outputs in the netlist
   * - S4
     - A command written just after ``rst_n`` asserts gets OKAY and is lost.
     - high
     - The slave holds ``ahb_hreadyout`` low until the compute side answers and gives ERROR when it is in reset or does not answer.
     - top bench ``test=reset_compute``
   * - S5
     - After a fabric reset the status reads idle while a layer is still running.
     - medium
     - The ``hclk`` copy of the status is reset only by the compute reset and keeps updating during a fabric reset.
     - top bench ``test=reset_fabric``

Review of the first full pass
-----------------------------

These findings came from the first routed layouts of both levels and their sign-off runs (runs 009 to 013). Each row names the run or check that now covers it, and the figures of the closing layouts are in ``runs/014-closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Clock pin slew of the top reached 133.7 ps at TT against 60 on the flops of a few leaves.
     - high
     - The cause was not the wire values. Each SRAM clock pin (25 fF) had been hung on the nearest register leaf after the tree was built, and two on one BUFx4 leaf took its slew to 195 ps at SS. Each SRAM pin now has a buffer of its own in the clock stage, and no ECO repair of the tree is needed.
     - sign-off ``clocks`` (slew) of the top
   * - C2
     - Port register skew 38.5 ps against 35.7 at SS, and flat timing 3.9 ps short at SS on ``result_data[48]``.
     - high
     - The late registers sat on those slow leaves. With the SRAM buffers, every register of the top arrives within 29 ps of the mean, and flat timing meets setup at SS.
     - sign-off ``clocks`` (port skew), ``make flat-timing``
   * - C3
     - Static drop of the top 2.85% on VDD against its 2.5% share, on the band's north edge.
     - medium
     - A map of node voltages by layer, solved from the grid's own netlist, put every node above 9.5 mV on one row, the first above the halo of the staging SRAMs. The M5 straps stop at the halo, so that row's VDD rail had no via for 17 um and was fed along M1 and M2 alone. The floorplan now finds every VDD rail stretch more than 8.1 um from a via and keeps its rows free of cells. The VSS stretches of the same kind lie in the channel between the staging SRAMs, where blocking them overflowed global routing, so they stay, and VSS is the worse net.
     - sign-off ``ir`` of both levels
   * - C4
     - The top's ``equiv`` and ``rtl`` checks failed because the scan stitch rewired the tiles' scan inputs, which the RTL tied to 0.
     - medium
     - The top RTL takes ``scan_in[k]`` through tile k's two chains to ``scan_out[k]``, and the stitch inserts the top's own flops after the tile, so it rewires no tile input.
     - sign-off ``equiv`` and ``rtl`` of the top, ``make scan-sim``
   * - C5
     - Gate-level runs of the top from seed 3 and all ones stopped on the PE product assertion before the tiles were reset.
     - medium
     - The assertion starts once the PE has seen its reset (simulation state only, and the synthesized tile is byte-identical). The specification gives the minimum ``rst_n`` length. The top bench then showed that it counted stream handshakes before the domain's first reset, which the interface leaves undefined, and now counts them from the third edge.
     - sign-off ``gatesim`` of the top at every seed and start
   * - C6
     - The signed-off figures came from layouts built out of uncommitted work.
     - medium
     - Every figure in the README comes from ``make signoff`` on a clean checkout of a named commit.
     - ``runs/014-closure.rst``, ``runs/signoff.csv``
   * - C7
     - No whole sign-off run of the top had reached its end.
     - medium
     - Run 011 stopped because the session ended during its DRC. The top's run now takes eight cores, and ``make signoff`` judges the tile while the top is built.
     - sign-off ``goals`` and ``record`` of the top
   * - C8
     - Flow scripts outside ``tools/`` used the layout tool's own commands.
     - medium
     - Those commands, and the tool's own options (row counts, the tree builder's bounds, extraction for timing, the router check and per-corner reports), moved to hooks in ``tools/hooks``. The tile rebuilt through them is identical to the one before.
     - ``tools/README.rst``, a search of ``flow/`` and ``scripts/`` for the tool's own commands and options
   * - C9
     - M4.W.5 and M5.W.5, outside the stock rules, had been seen in partial DRC windows of earlier layouts, and the deck draws only a sample of the top's windows.
     - low
     - The earlier layouts came from uncommitted work and cannot be rebuilt, so their structure is not known. ``make metal-width`` checks both rules over the whole of each final GDS.
     - ``make metal-width``
   * - C10
     - Abbreviated RTL names, and no check of ``COLUMNS`` at elaboration.
     - low
     - The top's names use whole words, except the handshake registers that the crossing entries name. Both levels stop at elaboration on a ``COLUMNS`` outside 2 to 4. The netlists before and after prove equal with the names mapped.
     - equivalence proofs of both levels, elaboration with ``COLUMNS`` of 1 and 5
   * - C11
     - The value of ``drain_result`` before the first drain was not stated.
     - low
     - The specification and the interface state that it is undefined until the first drain after a reset.
     - the documents

Review of release 1.0
---------------------

These findings came from the review of release 1.0 (run 015). Release 1.1 takes them together with the spare cells, and ``runs/016-release-1.1.rst`` and ``runs/017-release-1.1-sign-off.rst`` hold the runs behind each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's worst drop was cured by keeping rows empty along VDD rails that no strap fed above the staging SRAMs' halo, and the VSS rails of the same kind were left unfed.
     - medium
     - The SRAMs' grid halo is 1 um above and below them and 2 um at their pin edges, so the core's M5 straps reach the first rail beyond the 2 um placement halo and drop a via on it. The row blockages are gone, and the floorplan stops if any VDD or VSS rail stretch lies more than 8.1 um from a via. A 1 um halo on every side also fed the rails but put via stacks across the SRAM pins' escapes and left 1,388 router markers in the staging channel. The top now reads 1.37% (VDD) and 1.64% (VSS) against 1.84% and 1.94%.
     - sign-off ``ir`` of the top, the floorplan's rail check (seen to stop on the 2 um halo), the drop by layer in run 016
   * - D2
     - Top setup +3.7 ps at SS and hold +6.4 ps at FF are thin for a base that will take metal ECOs.
     - medium
     - Fixed. Both ECOs keep more in hand (tile setup 20 ps, top setup 20 and hold 15 ps), and the top's ECO ends with a slew repair. Three attempts at the stream ports' cause were not kept (run 016): stream inputs repaired to zero hold before routing, the stream registers' clock gates hung one level up the tree, and an ECO hold repair of the stream inputs. The cause was the stream registers' clock, two buffer levels below their gates and 8.7 ps after the top's mean at FF. The top's ECO now gives the buffers below a stream register gate the SLVT cell of the same footprint where that gate's registers keep less than 20 ps of hold at FF (31 buffers under the activation and weight gates), and no wire moves. Sign-off gives the top setup +15.7 ps (SS) and hold +13.9 ps (FF), and the tile +39.0 and +16.3 ps (run 017). Flat timing gives +15.1 and +13.3 ps, with its stream budgets counted from the top's own reference register as in sign-off.
     - sign-off ``slack`` of both levels, ``make flat-timing``, the ECO's log lines in run 017
   * - D3
     - The top's ECO took back 100 hold buffers from stream inputs, put there before routing with a 20 ps margin.
     - medium
     - Open in part. The clock stage put 382 hold buffers on 279 stream inputs and global routing 257 more. Both repair on estimates, which placed the gated stream registers' clock against the mean arrival 7 to 20 ps off extraction, in either direction from run to run. Repairing these inputs to zero before routing left them 21 ps short of hold in one run, which the routed repair could not mend, so the margin stays. In run 016 the stream inputs kept 12.6 to 46.9 ps of hold at FF after the ECO, and the ECO took none back, nor in run 017.
     - the ECO's log line, the stream slack probe of run 016
   * - D4
     - The DRC deck draws a sample of windows, and only two rules are checked over the rest.
     - medium
     - The deck was run on release 1.1's GDS with other draws, seeds 1 to 4 for the top and 1 and 2 for the tile. Every draw found no judged marker (214 of 1,066 windows a draw at the top, 36 of 63 in the tile). The top's draws were run again on run 017's layout, which the ECO changed, with the same result. On release 1.3's final layouts, seeds 1 to 17 of the top and 1 to 7 of the tile found no judged marker either; with each level's own draw they reached every window of the tile and about 800 of the top's 1,066, and 57 windows over the top's own standard cells were not drawn (run 024).
     - ``runs/016-release-1.1.rst``, ``runs/017-release-1.1-sign-off.rst``, ``runs/024-top-period.rst``
   * - D5
     - The specification said that ``COLUMNS`` of 2 or 3 is accepted, but only the tile elaborates at those values.
     - low
     - The specification says that the top is written for 4 only and that a block at 2 or 3 is a later derivative.
     - the specification
   * - D6
     - The mutant on bit 12 of ``u_seq.activation_tile`` survived.
     - low
     - The top bench's ``long_layer`` test runs a layer of 4,097 output tiles at K = 16 after ``dense_rate`` and checks every result beat, the beat counts and ``DONE``.
     - sign-off ``mutants`` of the top (the mutant is caught by ``test=dense_rate,then=long_layer``)
   * - D7
     - The hand-off check compared port timing with flat timing at SS only.
     - low
     - Hold at FF is compared too, within 6 ps, and each corner's view is written in a session of its own, which the script now enforces.
     - ``make handoff-check``
   * - D8
     - The project's own checks were shown to fail on a bad input once, by hand.
     - low
     - Each is a ``[[fault]]`` of a sign-off configuration: reset simulation and hand-off read-back in the tile's, scan shift, flat timing, layout figures (SLVT share and spare cells) and metal width in the top's.
     - sign-off ``faults`` of both levels

Review of release 1.1
---------------------

These findings came from the review of release 1.1 (runs 017 and 018). Release 1.2 takes them with its functional ECO, and ``runs/019-functional-eco.rst`` and ``runs/020-release-1.2.rst`` hold the runs behind each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare check was seen to fail only through its count ("has no spare cells").
     - low
     - Fixed. The top's sign-off plants ``spare_gap``, which renames the spare groups in the quarter of the die that holds the most of them (eight groups), so that ``make layout-figures`` finds logic 102.5 to 104.3 um from a spare of every kind and fails on the reach alone.
     - sign-off ``faults`` of the top
   * - E2
     - The control mutant in the status crossing survives: the status bank loads while the status request is high.
     - low
     - Handled in part. The top bench's simulator runs bind a check into every ``cdc_bridge`` that fails a run when the status bank changes while the four-phase loop is busy (``tb/top/crossing_checks.sv``). With the load enable changed to ``!sack_c``, 11 of the 12 runs fail. The bench of release 1.2 carries it. The sign-off's bench may not reach inside the design, so its mutant check still counts the change as a survivor (19 of 20 control mutants caught, against a bar of 14).
     - ``make top-sim`` in CI (``make eco-sim`` at release 1.2)
   * - E3
     - The stream inputs' hold buffers are still put in on estimates (D3), and the stream registers' clock is brought forward by an SLVT swap in the timing ECO rather than in the clock stage.
     - medium
     - Open. Release 1.3 tried both: the clock stage set each stream gate's arrival by measurement after the tree, and the stream inputs' hold was repaired only on extracted wires, at FF alone, by buffer chains, or in the routed repair. None converged: the gates' arrival moved 10 to 15 ps between estimates and extraction, and every way of adding the hold delay after routing cost more setup than the inputs had. Release 1.3 keeps release 1.2's method, hold repaired in the clock stage on the built tree and the SLVT swap in the ECO. Moving the ECO's swap as it stands into the clock stage of the final build left a stream input at +3.7 ps of hold at FF after the ECO, under its 15 ps margin, and 5.7 ps less setup (run 024), so it was not taken.
     - runs 022 to 024, the stream port figures of ``make flat-timing``
   * - E4
     - The README's paragraph on the hand-off views is long.
     - low
     - The README keeps one line on the hand-off, and the detail is in ``doc/integration.rst`` and the run records.
     - the README

Review of the release 1.3 plan
------------------------------

These findings came from the review of the plan for the 1.5 GHz part, and F1 and F2 from release 1.2's own runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The tile's core was sized from its synthesized cell area and the top's die from the tile, so a new synthesis at 666 ps moves both outlines and either fails the die-area goal or moves the pins.
     - high
     - Fixed. The floorplan scripts hold the frozen outlines as figures (a tile core of 1,584 sites by 238 rows, a die of 408.132 x 255.420 um), and the start utilization is measured in that core: 68.42% after synthesis at 666 ps (run 023), within the floorplan check's point of 68%.
     - ``make ci-floorplan`` in CI, and ``make handoff-pins``, which compares both LEFs with release 1.2's outline and pins
   * - S2
     - A level that misses 666 ps after three attempts, with the SDC still at 666 ps, passes its period goal and fails setup unlisted, so the release run fails.
     - medium
     - A level that misses is given another period in its SDC, design file and every bound derived from the period, and the 0.666 goal stays as the one open row. The tile meets 666 ps. The top's routed layout, built at 714 ps, meets 695 ps in its own timing and in flat timing on both extractions, so the top is timed at 695 ps and its scripts still build it at 714 ps.
     - the sign-off verdicts of runs 023 to 026, and ``signoff/pending``
   * - S3
     - Copying the locked bench in alone fails the top's bench on the ID version and byte reads, and the functional ECO's patch step then fails on a bench that already holds its change.
     - medium
     - One landing brought in the lock, the RTL patch, the patched bench's run list and the removal of the functional ECO from CI and ``make signoff``.
     - ``.ci/run`` on that landing (1a81ba5, 773 s)
   * - S4
     - An RTL timing fix can leave a mutant that the locked bench cannot catch, and a level under a mutant bar cannot pass the release run.
     - medium
     - Each RTL change was committed alone with the top's bench, coverage and mutant runs, and none left a new survivor; the only survivor is E2's. None improved the top either, so the stream registers went back to release 1.2's RTL.
     - the runs named in each RTL commit (run 022)
   * - S5
     - A new tree with the stream arrival set in the clock stage can move the mean clock arrival at the top's port registers, to which the L2 slice and the router balance, by 15 ps, and sign-off does not see it.
     - medium
     - The timing ECO trims the Vt of the first four trunk levels on the extracted tree until the mean lies within 5 ps of release 1.2's 338.6 ps at SS; routed means had ranged from 315 to 354 ps before. ``make flat-timing`` fails when the mean moves more than 10 ps from 338.6 ps at SS or 205.7 ps at FF, and :doc:`integration` says that release 1.3's SDC replaces release 1.2's whole.
     - ``make flat-timing``
   * - F1
     - After release 1.2's ECO the free spares around the AHB-Lite slave reached 60.4 to 62.5 um, over the 50 um of the spares as placed.
     - low
     - Release 1.3 places every spare afresh and free. ``make layout-figures`` reports the reach over the slave's region beside the whole level's.
     - ``make layout-figures``
   * - F2
     - The interface gave no read value for ``COMMAND``, and the bench assumed zero.
     - low
     - :doc:`interface` states that a read of ``COMMAND`` returns zero with OKAY, as the RTL does.
     - the top bench's ``+test=narrow_reads``
