Run 005: placement repair in a sparse die
=========================================

With the region gone the top placement missed by 1,977 ps and held 67,059 cells against 28,000 before.
The placer's log (excerpt in ``tools/logs/005-top-placement.txt``) showed why. The repair pass at the start
of the incremental placement added 2,254 um2 of buffers (+59%), the placement's TNS then fell from -303 ns
to -935 ns over 460 iterations, and the following repair put in 16,471 buffers on 5,682 nets.

The incremental timing-driven placement that followed scan stitching started from a spread placement,
buffered its long wires and then spread the cells further. Even without it, the repair passes inside the
first global placement of the top grew the logic by 50 to 72% in two runs, for the same reason: the top's
logic is about 3,000 um2 in a band of some 40,000 um2.

The placement stage now puts in the port buffers before global placement, stitches the chains into the
placed design with no second global placement, and repairs setup on the legal placement
(``repair_timing -setup``). At the top the placer's own repair passes are off
(``-keep_resize_below_overflow 0`` in ``flow/wragby_ssa/setup.tcl``). The scan stitch now passes through
the port buffers of ``scan_in`` and ``scan_out``.

==============  ======================  ======================
Level           Before                  After
==============  ======================  ======================
wragby_ssa      -1977.0 ps, 67,059      +9.8 ps / 0, 26,629
ssa_tile        +28.5 ps, 22,846        +39.5 ps / 0, 22,963
==============  ======================  ======================

The first top figure after the change read +21.2 ps with 26,126 cells. That netlist had been synthesized
against an older view of the tile, because the top's stamps hashed the tile's LEF, which had not changed,
and not its Liberty views. The Makefile now hashes all four tile views into the top's stages, and a run
from an empty build folder gave the +9.8 ps above.

In the tile the window read slack is +54.3 ps, the SLVT share 12.9% and the register files hold 36.8% of
the cell area (window 7.1%, accumulator 29.7%). At the top the worst paths still run from
``result_ready`` through ``stream_out``'s skid logic to its 384 data registers (+9.8 ps), which stays the
tightest interface (see ``signoff/pending``). Hold (ideal clocks), congestion and routing were not checked.
