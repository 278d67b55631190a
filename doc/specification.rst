Wragby-SSA specification
========================

Wragby-SSA is the block-sparse FP8 systolic matrix engine of one compute cluster of the training accelerator. It multiplies an activation tile of 8 pixels by K reduction channels with a layer of weights pruned to at most four nonzeros in every block of eight, and returns 8 x ``COLUMNS`` output channels of each pixel as FP32. It is hardened as an ASAP7 macro for the slow corner (SS, 0.63 V, 100 C). Release 1.3 aims at 1.5 GHz (666 ps): the tile meets it, and the top, and so the block, is timed at 695 ps (1.439 GHz), which its routed layout meets with 3.8 ps of setup slack at SS in flat timing, since its stream ports missed 666 ps (section *Port budgets*). Release 1.2, the 1.4 GHz part, has the same function and ports and was timed at 714 ps. Its ports and registers are in :doc:`interface`.

The engine is built from eight identical compute tiles (``ssa_tile``, instances ``u_tile_0`` to ``u_tile_7``) under the top level ``wragby_ssa``. The top holds fourteen SRAM macros, the stream ports, the sequencer and the AHB-Lite slave. ``COLUMNS`` is the number of PE columns per tile, and it is 4. The tile's RTL also elaborates at 2 or 3, but the top is written for 4 only, so a block built at 2 or 3 is a later derivative. Any other value stops elaboration.

Number formats
--------------

Weights and activations are FP8 E4M3 as the OCP 8-bit floating point specification defines it. A value has a sign, a 4-bit exponent with a bias of 7 and a 3-bit mantissa. There are no infinities. The codes 0x7F and 0xFF are NaN, every other code with exponent 15 is a normal number, and the largest magnitude is 448. Exponent 0 gives the subnormals, down to 2^-9.

================  ===========================================================
Code              Value
================  ===========================================================
exponent e = 0    (-1)^s x m x 2^-9
exponent e > 0    (-1)^s x (8 + m) x 2^(e-10)
0x7F, 0xFF        NaN
================  ===========================================================

So every value is an integer significand of 4 bits (0 to 15) times 2^(E-10), where E = max(e, 1). The product of two values is a significand of up to 8 bits times 2^(Ea+Eb-20). Its least significant bit is at least 2^-18, so every product is exact as a signed fixed-point number with an LSB of 2^-18. Its magnitude is below 225 x 2^28, so it fits 36 bits and a sign. A product with a NaN operand is NaN, also when the other operand is zero, and any other product with a zero operand is zero.

Sums are 48-bit two's complement with an LSB of 2^-18, from -2^47 to 2^47 - 1 (about plus and minus 2^29). Each accumulation is exact and then saturates to that range. Every sum carries a NaN flag, which is the OR of the flags of all that was added into it since it was last cleared.

A drained sum converts to FP32 (IEEE 754 binary32) with round to nearest, ties to even. Zero gives +0.0. A sum with its NaN flag gives 0x7FC00000. Every other sum is a normal FP32 number, because 2^-18 and 2^29 are both well inside FP32's range.

Weight blocks
-------------

A block is four FP8 values and their 3-bit offsets within an eight-element block of the reduction dimension, 44 bits in all.

=========  ==========================
Bits       Field
=========  ==========================
7:0        value 0
15:8       value 1
23:16      value 2
31:24      value 3
34:32      offset of value 0
37:35      offset of value 1
40:38      offset of value 2
43:41      offset of value 3
=========  ==========================

A PE forms the sum over i of value i times activation byte (offset i) of its current activation block. The offsets need not differ, and an unused value is written as zero. A block with more than four nonzeros is written as two half-blocks that run in two passes over the same activations (a dense layer), as the S2TA paper describes for density-bound blocks ("S2TA: Exploiting Structured Sparsity for Energy-Efficient Mobile CNN Acceleration", Methods). Pruning activations is not part of this engine.

Layers, passes and chaining
---------------------------

The controller queues layers through the AHB-Lite port. A layer has a reduction of K = 16 x ``pairs`` channels, a count of output tiles and three flags (``dense``, ``clear`` and ``drain``). Its weights are loaded once into a weight set and used for every output tile. Layers alternate between sets A and B, so the next layer's weights load while the current one runs.

Each output tile of a sparse layer is one pass. Each output tile of a dense layer is two passes over the same activation tile, phase 0 and phase 1, one for each half-block. A pass of K channels takes K/2 cycles (K/16 block pairs of 8 pixels each).

========================  ==================  ==================
Pass                      clears first        drains at the end
========================  ==================  ==================
sparse                    ``clear``           ``drain``
dense, phase 0            ``clear``           no
dense, phase 1            no                  ``drain``
========================  ==================  ==================

A reduction longer than one layer allows (K = 512 sparse, K = 256 dense) is split over layers of one output tile each. The first has ``clear`` set and ``drain`` clear, the middle ones neither, and the last ``drain`` alone. The accumulators carry the sum from layer to layer. Chaining is the only way to reach saturation, because one sparse pass of K = 512 adds at most 256 products of 448 x 448, about 2^25.6, against a bound of about 2^29. The accumulators' contents are undefined after a compute-domain reset, so the first layer after a reset must have ``clear`` set.

Schedule
--------

A pass runs with the pixel as its inner loop. In its cycle u (0 to K/2 - 1), row 0 of every tile works on pixel u mod 8 and block 2 x (u div 8), and row 1 on the same pixel and block 2 x (u div 8) + 1, one cycle later. A PE's active block therefore stays for 8 cycles, and each tile loads one new block a cycle into the shadow registers of its 2 x ``COLUMNS`` PEs. The shadow block of slot s for pair j + 1 is written in cycle 8j + s of the pass, together with the window write of pixel s of pair j. The first pair's blocks are written during the last pair of the pass before, or, when the next pass is not known by then, in eight cycles ahead of the pass.

Passes follow each other with no gap cycle when their activations are in the buffer. The activation buffers have no spare cycles: during a sparse pass of K = 256 one buffer is read at one word a cycle and the other is written at one word a cycle. The next pass starts in the cycle after its last word is written, and the fill order is the read order.

Pixel p of a pass receives its last accumulation 8 cycles before the next pass's first accumulation to p. The sequencer drains pixel p in the cycle 7 cycles after that pixel's last window write, the first cycle in which the drain read includes it. Eight drain reads give 8 x 32 x ``COLUMNS`` bits a cycle (1,024 at ``COLUMNS`` = 4) to the top, which writes one staging row a cycle.

Tile pipeline
-------------

=====  =====================================================  ===========================================
Cycle  Row 0                                                  Row 1
=====  =====================================================  ===========================================
t      window write
t+1    window read, offset select, FP8 multiply               window write
t+2    align four products, compress to carry-save            window read, offset select, FP8 multiply
t+3                                                           align, add row 0's carry-save sum, compress
t+4                                                           carry-propagate add of the column sum
t+5                                                           accumulator entry read into a register
t+6                                                           add, saturate (or clear) and write back
=====  =====================================================  ===========================================

Two latencies are fixed.

- Window read to product register: one cycle. The window half written in cycle t is read in cycle t + 1, and the product register holds the product at the end of cycle t + 1. Each PE carries an assertion that its product register holds the products of the window bytes read in the cycle before.
- Window write to accumulator: seven cycles. The entry written in cycle t + 6 is readable by the drain port in cycle t + 7. The requirement allows eight.

The read-modify-write of the accumulator takes two cycles, because an 8:1 read, a 48-bit add and a saturating clamp did not fit 714 ps in LVT at SS, the period of the first releases. An entry is touched only every eight cycles, so no bypass is needed.

The column sum is below 8 x 2^36 = 2^39 in magnitude, so it is 40 bits with its sign.

The drain port reads the entry in cycle d, converts it in cycles d + 1 and d + 2 (leading-one detection, normalization, rounding) and presents it in cycle d + 3. The result register has no reset, so ``drain_result`` is undefined from a reset until the first drain read after it is presented.

Units
-----

=======  ======================  ============================================================================
Level    Unit                    Contents
=======  ======================  ============================================================================
tile     ``window_rf`` (x2)      16 x 8-bit flip-flops, half pointer, 16 read multiplexers of 16:1
tile     ``pe`` (x 2C)           shadow and active block, four FP8 multipliers, aligners, compressor
tile     ``accum_rf``            8 pixels x C columns x (48-bit sum and NaN flag), C read-modify-write ports, one drain port
tile     ``fp32_convert`` (xC)   leading-one detection, normalization, rounding, NaN
tile     ``tile_control``        row skew of the strobes, pixel and clear delay lines
top      ``stream_in`` (x2)      registered valid/ready skid buffers at the north edge
top      ``stream_out``          registered skid buffer of the result stream
top      ``activation_feeder``   fills one buffer and reads the other, row 1 skew register
top      ``weight_banks``        writes the loading set, reads four words a cycle from the active set
top      ``distribution``        equal-latency register stages to and from the eight tiles
top      ``drain_gather``        gathers 32 x C bits from each tile into one staging row
top      ``output_staging``      four staging macros, readout as 128-bit beats
top      ``sequencer``           layer queue, pass start, pass counters, strobes, drain timing
top      ``ahb_regs``            AHB-Lite slave and registers
top      ``cdc_bridge``          command and status crossings between ``hclk`` and ``clk``
=======  ======================  ============================================================================

C stands for ``COLUMNS``. SRAMs, clock gates and synchronizers stand behind the wrappers ``sram_256x128``, ``sram_64x256``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. Both register files are built from standard-cell flip-flops and multiplexers inside the tile, beside the PEs that they feed.

Memories
--------

=====================  =====  ====================  ==============================================================
Group                  Count  Macro                 Use
=====================  =====  ====================  ==============================================================
activation buffers     2      ``fakeram_256x128``   ping-pong, one activation tile of up to K = 512 (8 x K bytes)
weight banks           8      ``fakeram_256x128``   sets A and B of four banks, two blocks a word
output staging         4      ``fakeram7_64x256``   one 1,024-bit row a pixel, 64 rows (8 output tiles)
=====================  =====  ====================  ==============================================================

Every macro is single-ported, with one cycle from address to read data. A set holds 4 x 256 x 2 = 2,048 blocks, which is one dense layer of K = 256 (2 x 1,024 blocks) or one sparse layer of K = 512. Staging macro m holds output channels 8m to 8m + 7 of a row. The kit ships no simulation model for ``fakeram7_64x256``, and its model of ``fakeram_256x128`` merges writes into the old word, so the project's own models of both stand in ``model/macros``. Both macros have a typical timing view only, so their paths carry a 10% derate, and figures that rest on them are estimates.

Clocks, resets and crossings
----------------------------

``clk`` clocks the tiles, the SRAMs and all datapath logic. ``hclk`` clocks only the AHB-Lite slave, its registers and its side of the crossings.

``rst_n`` enters a ``reset_sync`` of two stages on ``clk``. Its output is the compute domain's synchronous reset, so the domain enters reset two or three edges after ``rst_n`` falls and leaves it two edges after ``rst_n`` rises. The stream handshake outputs are flip-flops cleared by that reset at the same edge as the logic behind them, so they never change between ``clk`` edges. In test mode the reset synchronizer is bypassed. The tiles take the reset from the distribution registers like any other strobe, so they enter reset one edge after the rest of the domain and leave it three edges later. The AHB slave takes ``hresetn`` with no added stage, so that a transfer in the first cycle after its release is served. ``hresetn`` may fall at any time, so at the first ``hclk`` edge after a fall some of the slave's flip-flops may take the reset and the others their next value, and at the edge after that all take it. The slave therefore starts a command only from the second cycle of its data phase on, and only while every flip-flop of the command's state is away from its reset value: the phase, the flag of that second cycle, the data phase's address and ``ahb_hreadyout``. It takes the layer's fields from copies of ``LAYER`` and ``TILES`` that follow the registers one cycle behind and have no reset. A command whose address phase ends at a torn edge is never started, since its second cycle begins at the edge that resets the whole slave, and a command in its data phase is started with the fields that the registers held before the fall, or not at all.

``rst_n`` must stay low for at least four ``clk`` cycles, with ``hclk`` running, and ``hresetn`` for at least one ``hclk`` cycle, which always holds one edge that samples it low at every flip-flop of the slave. Every register that ``rst_n`` resets takes it at a single edge, and the synchronizer's two stages, the three distribution stages and the tile, which has no synchronizer of its own, only delay the reset, so the length of ``rst_n`` is set by the ``sync_2ff`` that resets the ``hclk`` side of the crossings. Four ``clk`` cycles (2.78 ns at 695 ps) always hold two ``hclk`` edges (1.25 ns apart), so at least one of them samples ``rst_n`` low cleanly whatever the phase of ``hclk``.

A command crosses from ``hclk`` to ``clk`` by a four-phase handshake. The command bank (the layer's fields) is written in ``hclk`` when the handshake is idle and held until it is answered. It has no reset. The request and the answer flags on the ``hclk`` side are reset by the compute domain's reset as seen in ``hclk`` (``rst_n`` through a ``sync_2ff``), not by ``hresetn``. A fabric reset therefore never clears a command in flight, and the command is queued as written or, if the compute domain refuses it, not at all. The ``clk`` side is reset by the compute domain's reset. After that reset it waits until the request is low before it answers any, and it drives a ready level that is low meanwhile. The ``hclk`` side abandons a request with ERROR when it sees that level low or the compute domain in reset.

Status crosses from ``clk`` to ``hclk`` the same way, in a loop that repeats as long as both clocks run. Its ``hclk``-side copy is reset by the compute domain's reset as seen in ``hclk``, not by ``hresetn``, so the first read after a fabric reset returns the compute domain's state.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``.

Floorplan
---------

The die is a rectangle at 1.6:1, wider than tall, so that the north edge carries the 518 stream pins. The eight tiles stand in two rows of four, with plain channels of at most 12 um between tiles in a row. A band runs east to west between the two tile rows and holds all 14 SRAMs and the top's logic. Weight bank c of both sets stands at tile column c. The activation buffers and the output staging stand in the middle. SRAM pins face logic channels, and SRAMs are placed R0 or MY.

Tile pins are all on one edge. Tiles of the south row are placed R0 with that edge to the north, and tiles of the north row MX with it to the south, so every tile's pins face the band. The stream pins lie on the north edge above the middle of the band. The AHB-Lite pins, the clock, the resets and the scan ports lie on the south edge. The clock enters at the middle of the south edge and rises through the channel between the middle tiles of the south row to the band.

The outline was fixed at RTL freeze, and the floorplan scripts hold it as figures, so that a new synthesis cannot move it: the tile is 87.696 x 66.420 um, a core of 1,584 sites by 238 rows inside a 1.08 um margin, and the die is 408.132 x 255.420 um. The tile was sized then so that its core held its cells, the growth of every flip-flop into its scan twin and the taps at 68% utilization, with a height of 0.75 of its width so that two tile rows and the band fill a die of 1.6:1. The band must hold two staging macros stacked (2 x 46.8 um and an 8.1 um channel) with 8.1 um margins, 117.9 um, which set the die's height at 255.4 um with the two tile rows and the edge margins, and the width followed from the aspect ratio at 408.1 um. The four tiles of a row and three channels of 10.8 um take 383.2 um of that width.

Each synthesis is measured in the fixed core: the floorplan check holds the tile's start utilization within one point of 68%. Synthesis at 666 ps gives 68.42% (run 023).

Tiles route on M1 to M5 and have their supply pins on M5. The top routes signals on M1 to M7, and M8 and M9 carry its power mesh.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a fix after tape-out can be made in metal alone. The flow adds them after global placement, in groups that stand among the logic, and none is in the RTL. A group holds the cells that a fix of this design most often needs:

=====================  ============================  =====  ============================================================
Kind                   Cell                          Count  Use
=====================  ============================  =====  ============================================================
inverter               ``INVx1_ASAP7_75t_L``         2      polarity, the select of a multiplexer
buffer                 ``BUFx2_ASAP7_75t_L``         2      hold delay, a short repeater
strong buffer          ``BUFx4_ASAP7_75t_L``         1      a long or loaded net
NAND2, NOR2            ``NAND2x1``, ``NOR2x1`` (L)   2 + 2  enables and decodes
AND2                   ``AND2x2_ASAP7_75t_L``        1      a synchronous clear, as the design's registers have
AOI21, OAI21           ``AOI21x1``, ``OAI21x1`` (L)  1 + 1  the and-or logic of the control
XOR2                   ``XOR2x1_ASAP7_75t_L``        1      counters and compares
two-input multiplexer  ``AO22x1_ASAP7_75t_L``        1      with a spare inverter, since the kit has no multiplexer cell
scan flip-flop         ``SDFHx1_ASAP7_75t_R``        2      a state bit like the design's own, cleared through the AND2
flip-flop with reset   ``DFFASRHQNx1_ASAP7_75t_R``   1      a bit that a reset must clear at once
tie cells              ``TIELOx1``, ``TIEHIx1`` (L)  1 + 1  the group's inputs, and a constant for a fix
=====================  ============================  =====  ============================================================

Every input of a spare is tied low through its group's tie cell, except the set and reset pins of the flip-flop with reset, which are tied high. Outputs are left open. The flip-flops' clock pins are tied too and are not hung on the tree. A spare on a leaf would load the tree, toggle on every edge and have to be balanced, and a tied pin lets one spare serve either clock domain of the top. A fix connects the clock pin to the nearest leaf of the domain that it needs, which moves that leaf's latency by a picosecond or two.

The groups are spread by the logic's own placement. A group is seeded in each square of a grid that holds logic, 22 um in the tile and 60 um at the top, moved to the point that minimizes the farthest distance to the cells it serves, and set down on the nearest logic cell. A group is added while a logic cell is still beyond the site reach (22 um in the tile and 30 um at the top, before legalization and setup repair), which leaves room for legalization and the buffers of later stages. In the tile the groups stand among the PEs, the window and accumulator register files, the column adders and the control, since these fill the core. At the top they follow the band's logic: the sequencer, the AHB-Lite slave and the crossing, the stream ports, the distribution registers and the drain and staging logic, in the regions of both clocks. The specification's reach is that every logic cell has a spare of each kind within 30 um (Manhattan) in the tile and 50 um at the top, which ``make layout-figures`` reports and checks on the final layout. The top's logic is spread thin around the SRAMs and tiles, so it needs more groups for its cells than the tile, about 1.8% of its placed cells against 1.1% in the tile.

Once legal, the spares are locked in place and marked so that no repair step sizes, moves, removes or uses them. The flip-flops are marked once the clock tree stands, since the tree builder refuses a register that may not be touched. Spares count in every figure of utilization, SLVT share, power and cells. ``make layout-figures`` also gives each level's figures without them and the spares' leakage.

Budgets
-------

===========================  ============================================================================
Budget                       Figure
===========================  ============================================================================
clock insertion              at most 650 ps from the block clock pin to any flip-flop, tiles included: about 300 ps in the tile, 350 ps in the top
clock skew                   at most 60 ps within a tile and 120 ps block-wide
static IR drop               0.5% in the tile and 2.5% in the top, 3% per rail in all
SRAM power                   the Liberty's internal power plus 3 mW a macro, taken as an upper bound
SLVT share                   at most 25% of cells
tile utilization             68% at the start of placement
===========================  ============================================================================

Port budgets
~~~~~~~~~~~~

The 1.5 GHz grade asks for ``clk`` at 666 ps in the functional mode, with 25 ps of setup and 10 ps of hold uncertainty, and ``hclk`` at 1,250 ps with 35 ps and 10 ps. The tile is timed at 666 ps. The top is timed at 695 ps: it missed 666 ps after three attempts, on its stream ports, between the absolute port budgets, the wires over the north tile row and the inputs' hold at FF (runs 022 and 023). Its routed layout, built at 714 ps, the longest period that the specification allows, meets 695 ps in its own timing and in flat timing with the tiles, on sign-off's extraction and on the flow's own (run 026). In flat timing the ``result_data`` outputs limit it on sign-off's extraction, and the sequencer's activation tile registers on the flow's. The layout's scripts build it at 714 ps, and the SDC states 695 ps for sign-off and hand-off. The 666 ps goal stays in its sign-off configuration, where it is the one open item. The stream and AHB-Lite budgets are absolute and do not follow the period: 375 ps at the stream inputs, 333 ps at the stream outputs and 690 ps on AHB-Lite. The bounds below follow the top's period and are derived again for each period.

=================================  ================  ===================================================================
Bound                              Figure            Derivation
=================================  ================  ===================================================================
``rst_n`` to its synchronizers     695 ps            one ``clk`` period, in the functional and shift modes
fall of ``hresetn`` to the slave   1,250 ps          one ``hclk`` period of each mode (10 ns in shift), with no hold check; its rise has the AHB-Lite budget
command and status crossings       695 ps            one ``clk`` period in both directions and in both modes, with no hold check
scan ports on ``clk``              70 ps             10% of the period for the tester's side
scan ports on ``hclk``             125 ps            10% of the ``hclk`` period
shortest ``rst_n``                 4 ``clk`` cycles  2.78 ns holds two ``hclk`` edges 1.25 ns apart
=================================  ================  ===================================================================

The tile's budgets, at 666 ps, are the delays outside its pins that the top's own paths give. They were measured on release 1.2's final layouts under the 666 ps constraints at SS, with the top's wires extracted and the tiles timed by their views (``scripts/endpoint_classes.tcl``). An input's figure is its latest arrival at the tile pin after the mean clock arrival over the top's flip-flops, to which the top balances the tiles' flip-flops, and an output's is how long before the next mean arrival its data must reach the pin. Each budget adds 30 ps for a new top layout and is rounded up to 10 ps.

=================================================  =============  ======
Tile pins                                          Measured (ps)  Budget
=================================================  =============  ======
strobes, pixel indexes, weight blocks, scan        209.4          240
``weight_pe``                                      262.2          300
``window_data0``, ``window_data1``                 321.0          360
``drain_result``, ``drain_result_valid``, scan     261.6          300
=================================================  =============  ======

The strobes and indexes are ``rst_n``, ``window_valid``, ``window_swap``, ``accum_clear``, ``accum_pixel``, ``weight_valid``, ``weight_block``, ``drain_valid`` and ``drain_pixel``, and scan means ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, which carry no functional data and take the budget of their group. The latest strobe was ``window_swap`` at 209.4 ps, and ``weight_block`` came next at 202.4 ps.

``make flat-timing`` times both levels together and so checks these budgets on each new layout. The hand-off SDC is written from the mode SDCs and carries the same figures.
