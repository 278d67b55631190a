Run 001: first tile placement
=============================

The first full pass of the tile flow (synthesis, floorplan, scan swap, timing-driven placement, scan
stitching, repair) on the RTL as it stood, with a square core. It established that the flow reaches a legal
placement in about 25 seconds and set the baseline below. All figures are at SS with placement estimates
and ideal clocks.

========================  =========
Figure                    Value
========================  =========
synthesized cells         21,483
placed cells (no taps)    22,649
setup WNS / TNS           +22.4 ps / 0
utilization               69.67%
SLVT share                11.76%
window read slack         +36.5 ps
========================  =========

The scan check (``scripts/check_floorplan.tcl``) found 5,026 flops in two chains of 2,513. It was then
shown to fail on two damaged copies of the placed DEF: with ``clk`` moved to the west edge it reported
``clk at (0.000, 39.982) is not on the top edge``, and with one SI connection removed it reported
``chain 1 does not end at scan_out[1]`` and 1,577 flops in no chain. Both runs exited 1.

Not checked: hold, which is meaningless before the clock tree, and congestion, since global routing is not
part of the flow yet. The tile RTL was still being written, so the cell count is below the specification's
estimate of 39,000.
