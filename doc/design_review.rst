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
     - The command bank has no reset and changes only while the handshake is idle. Its request is not reset by ``hresetn``.
     - top bench ``test=reset_fabric``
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
