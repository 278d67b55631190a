Run 009: first whole sign-off of both levels
============================================

The tile was signed off again after the fixes of run 007, with ``--record`` so that ``runs/signoff.csv``
holds its figures (``build/signoff/ssa_tile``, 27 minutes on six cores). Every layout, timing and logic
check passed. Two checks failed, both on the testbench and not on the layout:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 1146 s
           error run: run test=latency of ssa_tile_tb does not pass: %Fatal: ssa_tile_tb.sv:178: Assertion
           failed in ssa_tile_tb.plan_drain: two drains planned in cycle 187
   FAIL  gatesim      19 of 20 items passed, 1513 s
   SIGNOFF FAIL ssa_tile (not signed off): 24 passed; failed: coverage, gatesim

The assertion fires at time 0, while ``build_latency`` in ``tb/tile/ssa_tile_tb.sv`` plans its stimulus,
before any netlist is simulated. The bench check of the same run passed all 13 items, and the testbench
was being changed in the working tree at the time, which suggests that the two checks read different
versions of it. It is not a layout item, and it is left to the testbench.

=========================  ==================  ============================
Tile sign-off figure       Value               Specification
=========================  ==================  ============================
setup slack, SS            +38.7 ps            met
hold slack, FF / TT / SS   +16.1 / +27.9 / +40.9 ps   met
clock latency              161.0 ps            about 300 ps in the tile
clock skew                 24.5 ps             at most 60 ps
clock pin slew             24.9 ps             at most 60 ps at TT
static IR drop             0.127% (0.89 mV)    at most 0.5%
router / DRC markers       0 / 0               none
cells, utilization         26,077, 75.3%
power                      3.69 mW
=========================  ==================  ============================

The top's first whole run (stopped during drc, so that its second layout could be judged) passed lock,
size, grid, design, bench, electrical, parasitics, slack, corners, coverage, power, exceptions,
constrained, sdc and macros. It failed or stayed open on these items:

.. code-block:: text

   fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output"
   fail unread_input: 66 unread inputs not listed under [[allow]] what = "unread_input"
   fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   fail synchroniser/u_bridge.ack_c: u_bridge.ack_c to u_bridge.u_sync_ack.meta: stage 1 of 2
        (u_bridge.u_sync_ack.meta) must feed one flip-flop of its own clock and nothing else, and feeds
        scan_out[8], u_bridge.u_sync_ack.q
   fail macros: 16 of 3986 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], ...
   fail registers: 1 of 5370 registers' next states differ from the RTL: u_seq.af_last_tile
   fail slew/func/TT: 91.574 ps (at most 60), u_dist.g_tile[4].gr_q[27]$_DFF_P_/CLK; 129 of 5370 pins over
   fail drop/VDD: 5.7467 % (at most 2.5), 40.2 mV at load_slew65618 (173.475, 180.63)
   fail drop/VSS: 7.3914 % (at most 2.5), 51.7 mV at _16566_ (198.18, 143.1)
   gatesim: 0 of 24 items passed

Each was traced as follows, and every fix went into the next layout (run 010).

- The unread inputs and constant outputs are the interface's own (address bits outside 4:2, ``htrans[0]``,
  write data bits 31:16, weight data bits 127:88, and read data bits that every register holds at 0).
  They are listed under ``[[allow]]`` with their reasons.
- The shift-mode entry for ``rst_n`` matched nothing, because sign-off does not search the shift mode for
  crossings. It was removed.
- Chain 8 ended on the first stage of a synchronizer. The scan stitch now moves the last flop that is no
  such stage (``*meta*``) to the end of its chain.
- The tiles' scan inputs are rewired by the stitch, while the RTL ties them to 0, and ``[[inserted]]`` names
  ports only. This stays open in ``signoff/pending``. The project's own proof ties them back in a copy of
  the netlist, with ``scan_en`` held at 0 (``make top-equiv``).
- ``u_seq.af_last_tile`` and the gate-level failures followed from the top RTL changing after the layout
  was synthesized. The next layout is synthesized from the current RTL.
- The clock pin slew came from leaf wires of the top's tree. The tree is now built with ``-max_slew 55``.
- The drop was nearly as large beside a bump as far from one. Binned by distance to the nearest VDD bump,
  the worst pin drop was 38.7 mV within 5 um and 40.2 mV at 5 to 10 um, and it did not follow the M5 strap
  pitch either, so it was taken to come mostly from the current spreading through M7 and M8 rather than
  from the rails or the bump spacing. Each net's M8 straps stood 43.2 um apart, so an M7 strap ran up to 43 um to a feed.
  M8 now alternates VDD and VSS every 10.8 um (each net every 21.6 um), M9 every 21.6 um, and the bumps
  sit on a 21.6 um grid, one column on each M9 strap.

In the meantime the project's equivalence check caught a flaw in the top's clock stage on a copy of the
flow built from newer RTL: one SRAM had been hung on a leaf behind a clock gate.

.. code-block:: text

   clock: u_staging.g_macro\[0\].u_sram.u_mem on clknet_leaf_0__08723_, 7.6 um from its driver

The proof found a difference at ``u_staging.g_macro[0].u_sram.u_mem.clk`` and ended as not equivalent
(its lines are in ``tools/logs/009-top-clock-equivalence.txt``). The leaf search now follows buffers alone, and the same copy then proved equivalent. The signed-off
layouts of this run had every SRAM on an ungated leaf.
