Narrow AHB-Lite reads (release 1.2)
===================================

Release 1.2 serves byte and halfword reads of the registers. A read of ``ahb_hsize`` 0 or 1 is answered as a word read is, OKAY with no wait state and the whole register word on ``ahb_hrdata``, and the ``ID`` register's version field reads 0x02. Release 1.1 gives such reads the two-cycle ERROR response. ``doc/interface.rst`` describes the port.

The change is made in metal on release 1.1's final top database, from the spare cells that 1.1 carries. Every cell of 1.1, fill included, stays where it is, and the tile does not change. Release 1.1's RTL, constraints and flow scripts are not edited, so ``make`` still builds 1.1's databases.

This folder is the record of release 1.2, which builds from its own commit (ef7d6de). The make targets below, the sign-off configuration ``signoff/wragby_ssa_narrow_reads.toml`` and ``scripts/compare_cones.py`` are in that commit. From release 1.3 on, both patches are applied to ``rtl/`` and ``tb/`` and the layout is built from them, so the targets are no longer in the Makefile.

Files
-----

==============================  ================================================================================
File                            Use
==============================  ================================================================================
``rtl.patch``                   the RTL change, to ``rtl/top/ahb_regs.sv``
``tb.patch``                    the testbench change, to ``tb/top/wragby_ssa_tb.sv``
``wragby_ssa.json``             the patched design for sign-off, reading the patched copy under ``build/eco/narrow_reads/``
``functional_eco.tcl``          the functional ECO on 1.1's final top database
==============================  ================================================================================

``make eco-patch`` copies ``rtl/`` and ``tb/`` to ``build/eco/narrow_reads/`` and applies both patches. ``make eco-synth`` synthesizes the patched RTL as the top is synthesized, and ``signoff/wragby_ssa_narrow_reads.toml`` names that netlist for the equivalence proof. ``make eco-layout`` runs the ECO on ``build/wragby_ssa/final.odb`` and writes ``build/wragby_ssa_narrow_reads/final.{odb,def,v}``, and ``make eco-gds`` streams its GDS. ``make eco-equiv`` proves the ECO's netlist equal to the patched RTL, and ``make signoff`` judges the result with ``signoff/wragby_ssa_narrow_reads.toml``.

Which cones differ
------------------

``scripts/compare_cones.py`` compares release 1.1's top synthesis with the synthesis of the patched RTL by random simulation of every register input and output port, with registers paired by name. Of 9,536 points, five differ, with the same support in both netlists:

==================================  ===================================================================
Point                               Reads
==================================  ===================================================================
``u_ahb.phase[1]`` (next state)     ``ahb_hsize``, ``ahb_hwrite``, the transfer and the slave's state
``u_ahb.ahb_hreadyout`` (next)      the same, and the layer check
``u_ahb.ahb_hresp`` (next)          the same, and the layer check
``ahb_hrdata[8]``                   the data phase's address and phase, ``LAYER``, ``TILES``, ``DONE``
``ahb_hrdata[9]``                   the same
==================================  ===================================================================

``phase[0]`` and ``phase[2]`` do not differ, because the read phase (1) and the first ERROR phase (3) differ only in bit 1. In release 1.1 the three register cones read ``ahb_hsize`` only through the refusal of every size but a word (an OR3 of ``~hsize[1]``, ``hsize[0]`` and ``hsize[2]`` in its synthesis). The patched synthesis builds the new refusal from an AO221, a NAND2 and an AO32. The spare groups hold neither AO221 nor AO32, and those gates would need every load of the OR3 to be found and rewired.

What the change needs
---------------------

The fix therefore leaves 1.1's refusal as it is and changes what it reads. For a read of size 0 or 1, size bit 1 is forced high and bit 0 low, so that the refusal and everything behind it see a word read. Every other transfer passes unchanged::

    size1_new = size1 | ~(write | size2)
    size0_new = size0 & (write | size2 | size1)

``ahb_hrdata[16]`` is 1 exactly when ``ID`` is read, since no other register has a bit in 31:16. Its logic net serves as the ID select (``id``). The version moves the ID's 1 from bit 8 to bit 9. In 1.1 both bits leave their logic through an inverter, so the fix takes each inverter's input (``bit8_low`` and ``bit9_low``) and adds no stage to these paths, which keep the least setup slack of the port::

    data8 = ~(bit8_low | id)
    data9 = ~(bit9_low & ~id)

The change needs no flip-flop, so the clock tree stays as 1.1's. The two inverters that drove bits 8 and 9 stay in place with their outputs unloaded.

Gates and nets
--------------

The script finds its nets by query. It follows ``ahb_hsize`` and ``ahb_hwrite`` through their port buffers to the nets that the logic reads, follows ``ahb_hrdata[8]``, ``[9]`` and ``[16]`` back through their port buffers, and takes each gate from the nearest spare group with one free. A spare is free while its output is open. Its inputs leave the group's tie net. All seven gates came from group 09, which stands next to the AHB-Lite slave's logic:

=====================  =========  ==========  ====================================
Spare                  Kind       Distance    Function
=====================  =========  ==========  ====================================
``spare_09_inv_0``     INVx1      5.1 um      ``~size1``
``spare_09_oai21_0``   OAI21x1    5.6 um      ``size1_new``
``spare_09_nand2_0``   NAND2x1    4.9 um      ``write | size2 | size1``
``spare_09_and2_0``    AND2x2     3.8 um      ``size0_new``
``spare_09_nor2_1``    NOR2x1     2.3 um      ``data8``
``spare_09_inv_1``     INVx1      3.8 um      ``~id``
``spare_09_nand2_1``   NAND2x1    4.0 um      ``data9``
=====================  =========  ==========  ====================================

Distances are from the centre of the logic that the gate joins, for the size gates the pins of size bit 1's net, for the read data gates the inverter that they replace.

Seventeen nets change their pins: the four nets that the logic read from the size and write inputs, the ID select, both inverters' inputs and outputs, the seven new nets, and the tie net of group 09. Only these lose their wires. They are routed again with the routing guides held to M2 to M4, and reach the spares' pins on M1. The router may move a neighbour's wire where the new wires need room, so sign-off's bound on rerouted nets is one neighbour for each changed net, 34 in all. Every layer above M5 is held unchanged in ``[frozen]``, so sign-off fails if the fix reaches M6 or above.

Result
------

In run 019 sign-off counted no cell added, removed, resized or moved and 22 rerouted nets, the 17 above and five neighbours, one of them moved on M5. The changed top kept release 1.1's slack, +15.7 ps of setup at SS and +13.9 ps of hold at FF, and the changed paths at least +101.4 ps of setup and +32.0 ps of hold (``make eco-paths``). ``runs/019-functional-eco.rst`` records the run and the two tries that were not kept.
