Run 019: release 1.2's functional ECO
=====================================

Release 1.2 serves byte and halfword reads of the registers, made in metal on release 1.1's final top. This
run rebuilt release 1.1 with ``make signoff`` on d50f6f0 and then made and judged the functional ECO on its
final top database. Release 1.1's levels passed again with every figure equal to the record (``record`` 14
of 14 for the tile, 18 of 18 for the top), and the new ``spare_gap`` fault failed as planned. The scripts of
the project's own checks and the top bench were being edited while that run went on, so it is not a clean
run of any one commit; run 020 is.

.. code-block:: text

   SIGNOFF PASS ssa_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 171 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wragby_ssa: 31 passed; not applicable: frozen, antenna, rebuilt

Deriving the change
-------------------

``make eco-synth`` synthesizes the patched RTL as the top is synthesized, and ``make eco-cones`` compares it
with 1.1's synthesis by random simulation, registers paired by name. Five of 9,536 points differ: the next
state of ``u_ahb.phase[1]``, ``u_ahb.ahb_hreadyout`` and ``u_ahb.ahb_hresp``, and ``ahb_hrdata[8]`` and
``[9]``. The three registers read ``ahb_hsize`` only through 1.1's refusal of every size but a word, so the
ECO forces the size bits of a narrow read to a word's, and it takes the inverters' inputs on read data bits
8 and 9 to move ID's 1 to bit 9 (``eco/narrow_reads/README.rst``).

The first ECO took its gates from spares nearest the centre of each net. The AND2 for bit 8 then came from a
group 58.1 um away, since the size logic had taken group 09's only AND2, and it was added after the inverter
that drove the port's long wire. The flow's timing read -6.0 ps of setup on ``ahb_hrdata[8]``:

.. code-block:: text

   1   14.35  182.26   81.50  467.99 ^ _15348_/Y (INVx1_ASAP7_75t_L)
   1   16.80  115.33   89.23  557.22 ^ spare_10_and2_0/Y (AND2x2_ASAP7_75t_L)
                                -6.00   slack (VIOLATED)

The same run also took one inverter twice, because a spare counted as free until its output was connected.
The script now keeps a list of the spares it has taken, finds the inverter on each read data bit and takes
its input, so that a NOR2 and a NAND2 replace the inverters and no stage is added, and takes each gate from
the spare nearest the inverter that it replaces. All seven gates then came from group 09, within 2.3 to 5.6
um of their logic, and the flow's slack was that of release 1.1 (setup +6.8 ps, hold +15.5 ps).

Holding the change to the lower metals
--------------------------------------

With the router's own layers, the changed nets reached M6. The script now sets the signal layers to M2 to M4
for the incremental global route. A try that also bounded the detailed router to M2 to M4 left 167,466
router markers and -25.2 ps of hold at FF, since the router then rerouted the old wires above M4 too; it was
not kept. With the guides alone held low, the 17 changed nets run on M1 to M4, and the router moved five
neighbours, one of them on M5.

Sign-off's ``[frozen]`` table names the layers that must stay as they were. The first configuration listed
the layers that the fix routes on, and ``frozen`` failed on each of them
(``layer/M1: 18 changes`` and so on). The table now holds V5 to M9, which must not change, and its reason
names the layers that the fix routes on.

Sign-off of the changed top
---------------------------

``signoff run signoff/wragby_ssa_narrow_reads.toml --record`` on the final outputs:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 1365 s
         note: survivor 96 (control): .../rtl/top/cdc_bridge.sv:203: '!sreq_c' stuck at 1, in the logic of u_bridge.sbank_c
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS wragby_ssa_narrow_reads: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================================  ==============  ==============
Figure                                 Release 1.1     Release 1.2
=====================================  ==============  ==============
setup slack at SS                      +15.7 ps        +15.7 ps
hold slack at FF                       +13.9 ps        +13.9 ps
flat timing, setup SS and hold FF      +15.1, +13.3    +15.1, +13.3
cells added, removed, resized, moved                   0, 0, 0, 0
nets rerouted                                          22 (bound 34)
wire length                            642,411 um      642,459 um
vias                                   379,025         379,090
power at TT                            149.6 mW        149.6 mW
worst IR drop                          1.63%           1.63%
synthesized cells                      13,257          13,166
=====================================  ==============  ==============

``make checks-eco`` passed: the nine chains hold the same flops in the same order as 1.1's and shift
correctly, the reset simulation finds no unknown control output on the patched RTL or on the ECO's netlist,
and flat timing gives 1.1's figures. The layout figures count seven used spares and report the free spares'
reach: INV 60.4, NAND2 60.5, AND2 62.5 and OAI21 61.8 um, over the 50 um that the spares as placed meet. The
check first failed on that reach, and now reports it, since the limit holds for the spares as placed and a
used spare cannot be put back.

``doc/images/wragby_ssa_narrow_reads.png`` (``make eco-picture``) shows the changed nets' wires and the cells that they join, with every other cell and wire left out.

``make eco-equiv`` proved the ECO's netlist equal to the patched RTL, and the bench of release 1.2 passed
its 12 runs in the simulator (``make eco-sim``) and in sign-off's ``bench`` and ``gatesim``.

Hand-off
--------

``make handoff`` wrote release 1.2's views from the changed top and 1.1's tile. The top's LEF equals the one
that the same script writes from 1.1's final database. ``make handoff-masks`` found 8 of 44 GDS layers
different (M2 to M5 and V1 to V4), with 223 via cells added or removed and no other placement changed.
``make handoff-check`` passed: the worst differences of the view from flat timing were -2.4 ps for setup at
SS (AHB-Lite outputs), -8.1 ps for hold at SS and -3.9 ps for hold at FF (both on ``hresetn``).

Not run or not kept
-------------------

- The DRC deck drew its sample of 214 windows; no other seed was run on the changed top.
- The status crossing's mutant survives in sign-off, since the check that catches it binds inside the
  design, which sign-off's bench may not.
