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
