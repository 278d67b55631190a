Wragby-SSA interface
====================

Wragby-SSA has four interfaces at its top level (``wragby_ssa``): an activation stream and a weight stream into the engine, a result stream out of it, and an AHB-Lite port for configuration and status. The three streams and the compute datapath run on ``clk``. The AHB-Lite port runs on ``hclk``, which is asynchronous to ``clk``. This document gives what you see at the ports and registers of both levels. The number formats, the schedule and the sizes behind it are derived in :doc:`specification`.

A signal is sampled at the rising edge of its clock. "Cycle n" is the clock period that ends with edge n, so a transfer "in cycle n" is one with valid and ready both high at edge n.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ===========================================================
Port                Dir    Width  Description
==================  =====  =====  ===========================================================
``clk``             in     1      compute clock, 695 ps (714 ps in release 1.2)
``rst_n``           in     1      compute-domain reset, active low
``hclk``            in     1      fabric clock, 1250 ps, asynchronous to ``clk``
``hresetn``         in     1      fabric-domain reset, active low
``scan_en``         in     1      scan shift enable, 0 in functional mode
``test_mode``       in     1      test mode, 0 in functional mode
``scan_in``         in     9      scan chain inputs
``scan_out``        out    9      scan chain outputs
==================  =====  =====  ===========================================================

Both resets may be asserted asynchronously and must be released synchronously to their own clock. Until the compute domain has entered reset, two or three ``clk`` edges after ``rst_n`` falls, the stream handshake outputs hold their power-up state and must be ignored. In a compute reset the stream handshake outputs are low at every ``clk`` edge from the fourth after ``rst_n`` falls (the fifth if its synchronizer resolves late) to the third after it rises, and a beat taken at an earlier edge is discarded. Each must stay low for as long as :doc:`specification` requires under "Clocks, resets and crossings". Scan chains 0 to 7 are on ``clk`` and chain 8 on ``hclk``.

Activation stream (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ======================================================
Port                     Dir    Width  Description
=======================  =====  =====  ======================================================
``activation_valid``     in     1      beat offered
``activation_ready``     out    1      beat accepted when high together with valid
``activation_data``      in     256    two buffer words, word 2b in bits 127:0
=======================  =====  =====  ======================================================

Weight stream (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ======================================================
Port                     Dir    Width  Description
=======================  =====  =====  ======================================================
``weight_valid``         in     1      beat offered
``weight_ready``         out    1      beat accepted when high together with valid
``weight_data``          in     128    two weight blocks, bits 43:0 and 87:44, bits 127:88 unused
=======================  =====  =====  ======================================================

Result stream (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ======================================================
Port                     Dir    Width  Description
=======================  =====  =====  ======================================================
``result_valid``         out    1      beat offered
``result_ready``         in     1      beat taken when high together with valid
``result_data``          out    128    four FP32 results, channel 4q+m in bits 32m+31:32m
=======================  =====  =====  ======================================================

All three streams follow the usual valid/ready rules. The sender must hold valid and data stable until the beat is taken. The engine never withdraws ``result_valid`` or changes ``result_data`` before the beat is taken, except by a compute-domain reset. The engine's ``activation_ready``, ``weight_ready`` and ``result_valid`` are driven from ``clk`` flip-flops only and are low in every cycle in which the compute domain is in reset.

AHB-Lite (south edge)
~~~~~~~~~~~~~~~~~~~~~

=======================  =====  =====  ======================================================
Port                     Dir    Width  Description
=======================  =====  =====  ======================================================
``ahb_hsel``             in     1      slave select
``ahb_haddr``            in     12     byte address, only bits 4:2 are decoded
``ahb_htrans``           in     2      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``           in     1      write transfer
``ahb_hsize``            in     3      transfer size: reads of 0 to 2, writes of 2
``ahb_hready``           in     1      previous transfer complete on the bus
``ahb_hwdata``           in     32     write data
``ahb_hrdata``           out    32     read data
``ahb_hreadyout``        out    1      transfer complete
``ahb_hresp``            out    1      0 OKAY, 1 ERROR
=======================  =====  =====  ======================================================

The port is an AHB-Lite slave as the AMBA AHB-Lite specification defines it. A NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high starts an address phase. A read of ``ahb_hsize`` 0, 1 or 2 is served in the same way: OKAY with no wait state, and ``ahb_hrdata`` carries the whole register word, from which the master takes its byte lanes. Address bits 1:0 are not decoded. A read of size 3 or more, and a write of any size but 2, get the two-cycle ERROR response and change nothing. An ERROR response always takes two cycles, with ``ahb_hreadyout`` low in the first. Release 1.1 serves only transfers of size 2, answers every other size with ERROR, and its ``ID`` reads version 0x01.

Registers
---------

Register offsets are from the slave's base. Reads of an unused offset return zero with OKAY, and writes to a read-only or unused offset are ignored with OKAY.

======  ============  ======  ==================================================================
Offset  Name          Access  Fields
======  ============  ======  ==================================================================
0x00    ``ID``        RO      31:16 0x5753, 15:8 version 0x02, 7:0 ``COLUMNS``
0x04    ``LAYER``     RW      5:0 ``pairs`` (K/16), 8 ``dense``, 9 ``clear``, 10 ``drain``
0x08    ``TILES``     RW      15:0 ``tiles``, output tiles in the layer
0x0C    ``COMMAND``   WO      any write queues the layer that ``LAYER`` and ``TILES`` describe, reads 0
0x10    ``STATUS``    RO      0 ``in_reset``, 1 ``busy``, 3:2 ``queued``
0x14    ``DONE``      RO      15:0 layers completed since the compute domain left reset
======  ============  ======  ==================================================================

Bits outside the fields read as zero, and writes to them are ignored.

``LAYER`` and ``TILES`` reset to zero with ``hresetn``.

A read of ``COMMAND`` returns zero with OKAY and no wait state, at every size that a read may have, and has no other effect.

``ID`` names the register map, not the speed grade. Releases 1.2 and 1.3 both read version 0x02, since they have the same registers and behaviour at every port. A part's speed grade is given by its documents, not by a register (:doc:`specification`, section "Port budgets").

``in_reset`` is 1 while the compute domain is in reset as seen from ``hclk``. ``in_reset`` follows ``rst_n`` two or three ``hclk`` edges after each of its edges. ``busy`` is 1 while a layer is queued or running. ``queued`` counts the layers that are queued or running (0 to 2). ``DONE`` counts modulo 2^16. A layer counts as done, and leaves ``queued``, in the cycle in which its last pass ends, so before the results of its last output tile are offered. ``busy``, ``queued`` and ``DONE`` are copies of compute-domain state. They lag it by at most 16 ``hclk`` cycles, return to zero with ``rst_n``, and are not changed by ``hresetn`` alone.

Layer commands
~~~~~~~~~~~~~~

A write to ``COMMAND`` takes the values of ``LAYER`` and ``TILES`` at its data phase and offers them to the compute domain. The slave holds ``ahb_hreadyout`` low until the compute domain has answered, for at most 12 wait states. The answer is one of the following.

- OKAY: the layer is queued. It will run after the layers queued before it.
- ERROR: the layer is refused and nothing is queued. This happens when the compute domain is in reset or enters reset before it answers, when two layers are already queued, or when the layer is invalid.

A layer is invalid when ``pairs`` is 0 or over 32, when ``dense`` is set with ``pairs`` over 16, or when ``tiles`` is 0.

While a command is being offered to the compute domain, a later write to ``COMMAND`` waits with ``ahb_hreadyout`` low until the first has been answered. A read or a write to another register during that time is served at once.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other working.

- ``rst_n`` alone discards every queued and running layer, all data in the buffers, the accumulators' contents and all results not yet taken. The streams' ready and valid outputs are low while the compute domain is in reset. Beats taken before the reset are discarded with the rest. The AHB side reports ``in_reset`` and refuses commands with ERROR. After the reset the engine is idle, and ``DONE`` is zero. A sender must drop valid when ``rst_n`` is asserted, since a beat still offered when the compute domain leaves reset is taken as a beat of the next layer.
- ``hresetn`` alone resets ``LAYER``, ``TILES`` and the AHB slave. A command whose write was in its data phase when ``hresetn`` asserted is either queued as written or not queued at all, and one whose write was only in its address phase is never queued. The compute domain keeps running its layers and the streams keep flowing. ``STATUS`` and ``DONE`` read the compute domain's state in the first transfer after the reset.

You may stop ``hclk`` while no AHB transfer is in progress, and ``clk`` once a ``STATUS`` read has shown busy 0, with no ``COMMAND`` written until ``clk`` runs again. After ``hclk`` restarts, the 16-cycle lag of ``STATUS`` and ``DONE`` counts from the restart.

In the first cycle after either reset ends, the port behind it serves a transfer. The first AHB transfer after ``hresetn`` rises is served. A command written then may see wait states while a command from before the reset is still being answered.

Streams and layers
------------------

Weights
~~~~~~~

Each queued layer takes one weight set. Layers use set A and set B in turn. The weight stream carries the layers' weights in queue order, 4 x K/2 beats for a sparse layer and 4 x K beats for a dense one. Beat n of a layer is written to bank (n mod 4) at address (n div 4) of the layer's set. ``weight_ready`` is low while no queued layer is waiting for weights, and while the set for the next layer is still used by an earlier layer.

A bank word holds the blocks of two tiles. Bits 43:0 go to tile c and bits 87:44 to tile c + 4, where c is the bank. The word at address a holds, for phase h, pair j and slot s, the weights with a = h x K/2 + 8j + s. Slot s is the processing element (PE) with row s div ``COLUMNS`` and column s mod ``COLUMNS``, and slots at or above 2 x ``COLUMNS`` are not used. Phase 0 is the sparse layer's single pass and the dense layer's first pass, phase 1 the dense layer's second pass. Row 0 takes block 2j of the reduction and row 1 block 2j + 1.

Activations
~~~~~~~~~~~

Each output tile of a layer takes an activation tile of K/4 beats. Word w = 8j + p of the tile holds pixel p, with block 2j in bytes 7:0 and block 2j + 1 in bytes 15:8 (byte i in bits 8i+7:8i). Beat b carries words 2b and 2b + 1. The activation tiles follow the queued layers in order. ``activation_ready`` is low while no queued layer is waiting for activations and while both buffers are full or in use.

At most one word is written to the filling buffer each cycle, so a beat is taken at most every other cycle. A sparse pass of K = 256 reads 128 words in 128 cycles while the next tile's 128 words are written, so the engine keeps its full throughput only if the sender offers a beat at least every other cycle. Each cycle in which no word is available costs one engine cycle.

Results
~~~~~~~

Each output tile of a layer with ``drain`` set gives 16 x ``COLUMNS`` beats, pixel 0 to 7 in order, 2 x ``COLUMNS`` beats a pixel. Beat q of pixel p carries output channels 4q to 4q + 3 of that pixel. Output channel i x ``COLUMNS`` + c is column c of tile i. A layer without ``drain`` gives no beats.

Order and conflicts
~~~~~~~~~~~~~~~~~~~

============================================  ==========================================================================
Requests that meet                            Outcome
============================================  ==========================================================================
last activation word and next pass start      the pass starts in the cycle after the word is written, if the previous pass has ended
drain and result readout on output staging    the drain write wins, readout waits, no beat is lost
drain pass and full staging                   the pass does not start until staging has room for its eight rows
command during a running layer                queued if fewer than two layers are queued, else ERROR
command during compute reset                  ERROR, nothing queued
weight beats for the next layer               accepted into the other set while the current layer runs
activation beats before any layer             not accepted, ``activation_ready`` stays low
============================================  ==========================================================================

Latency
~~~~~~~

With the engine idle, the layer's last weight beat taken at least 10 cycles before the last beat of the activation tile and ``result_ready`` high, the first result beat of an output tile is offered exactly P x K/2 + 20 cycles after the cycle in which the last beat of its activation tile is taken. P is 1 for a sparse layer and 2 for a dense one.

In steady state a sparse layer of K = 256 gives one output tile every 128 cycles and a dense one every 256 cycles. A layer of another K gives one output tile every P x K/2 cycles, or every 16 x ``COLUMNS`` + 8 cycles if it drains and that is longer.

Tile ports
----------

``ssa_tile`` is driven only by the top's distribution registers. Its inputs are sampled at the rising edge of ``clk``. ``COLUMNS`` is the tile's only parameter.

=========================  =====  ============  ======================================================
Port                       Dir    Width         Description
=========================  =====  ============  ======================================================
``clk``                    in     1             compute clock
``rst_n``                  in     1             synchronous reset, active low
``window_valid``           in     1             row 0 window write in this cycle
``window_swap``            in     1             with ``window_valid``: first pixel of a block pair
``window_data0``           in     64            row 0 block, byte i in bits 8i+7:8i
``window_data1``           in     64            row 1 block, one cycle after its row 0 block
``accum_pixel``            in     3             with ``window_valid``: pixel of this write
``accum_clear``            in     1             with ``window_valid``: first accumulation overwrites
``weight_valid``           in     1             shadow block write in this cycle
``weight_pe``              in     3             slot of the PE written, row x ``COLUMNS`` + column
``weight_block``           in     44            the block
``drain_valid``            in     1             drain read in this cycle
``drain_pixel``            in     3             pixel read
``drain_result``           out    32 x COLUMNS  FP32 sum of column c in bits 32c+31:32c
``drain_result_valid``     out    1             ``drain_result`` holds a drain read
``scan_en``                in     1             scan shift enable
``test_mode``              in     1             test mode
``scan_in``                in     2             scan chain inputs
``scan_out``               out    2             scan chain outputs
=========================  =====  ============  ======================================================

A window write in cycle t (``window_valid`` high) writes ``window_data0`` into row 0's window in cycle t, and ``window_data1`` of cycle t + 1 into row 1's window in cycle t + 1. The writes alternate between the two halves of each window, starting with the lower half after reset. Row 0 reads the half written in cycle t in cycle t + 1, and row 1 reads its half in cycle t + 2.

With ``window_swap`` high, each row-0 PE takes its shadow block as its active block at the end of cycle t, and each row-1 PE at the end of cycle t + 1. A shadow write in the same cycle as its PE's swap is kept for the next swap.

A weight write in cycle w (``weight_valid`` high) writes ``weight_block`` into the shadow block of slot ``weight_pe`` at the end of cycle w. A write to a slot at or above 2 x ``COLUMNS`` is ignored.

The column sums of the window write in cycle t land in the accumulator entry of ``accum_pixel`` in cycle t + 6. A drain read in cycle t + 7 includes them, and one in cycle t + 6 does not. With ``accum_clear`` high, the sum replaces the entry and its NaN flag instead of adding to them. Window writes with the same ``accum_pixel`` must be at least two cycles apart, since the read-modify-write of an entry has no bypass.

A drain read in cycle d (``drain_valid`` high) reads every column's entry of ``drain_pixel`` as it stands at the start of cycle d. The converted results are on ``drain_result`` with ``drain_result_valid`` high in cycle d + 3. ``drain_result_valid`` is low in all other cycles, and ``drain_result`` then holds its last value. Its register has no reset, so ``drain_result`` is undefined from a reset until the first drain read after it is presented. A reset in cycle r discards the drain reads in flight, and ``drain_result_valid`` is low from cycle r + 1.
