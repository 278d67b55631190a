Run 006: first clock tree of the tile
=====================================

``flow/ssa_tile/clock.tcl`` builds the tile's tree from the placed database of run 005, with clock wires
priced on M5, a BUFx12f root, BUFx4 to BUFx12f in the tree and a skew bound of 60 ps, the specification's
limit for the tile. The constraints are read again with the tree in place, so that the port budgets count
from the mean register arrival, and setup is repaired on the legal placement.

=========================  =========================
Figure (SS, estimates)     Value
=========================  =========================
register clock latency     151.9 to 206.4 ps
register skew              54.5 ps
setup WNS / TNS            +13.7 ps / 0
hold WNS                   -53.2 ps, not repaired
window read slack          +21.8 ps
cells                      23,310
=========================  =========================

The skew report, which also counts the clock-gate pins, reads 123.1 ps. The tile's views still carry the
assumed 300 ps insertion of the specification's budget, not the 152 to 206 ps found here. Hold was not
repaired because the stage loads the SS corner only, and the tree is not part of ``make ci`` yet.
