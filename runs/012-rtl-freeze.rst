Run 012: RTL freeze
===================

The RTL is frozen at commit 390d3cd. Both levels have been routed to GDS from it (runs 007
to 011), the tile has passed the whole sign-off, and the top has run through every check but drc, levels,
goals and record, whose run stopped before its end. The testbenches answer every surviving mutant that a
port can show, and coverage and mutants now run in CI.

The outline that the tiles' 68% utilization and the floorplan give is 408.132 x 255.420 um (1.598:1), from
the floorplan of run 011. Each tile is 87.696 x 66.420 um, the band between the tile rows 109.08 um tall,
and the plain channels between tiles 10.8 um wide.

One RTL change is already known to follow. The PE's product assertion (``rtl/tile/pe.sv``) fires in the
top's gate-level runs that start from all ones or from seed 3, before the tile's reset has arrived through
the distribution registers, because the assertion's history of the first cycles is not a state that the
design ever reached. It changes no logic and needs a form that holds only after a reset.

=========================  ==================  ==================
Figure                     ssa_tile            wragby_ssa
=========================  ==================  ==================
sign-off                   PASS (run 011)      open (run 011)
setup and hold             met, all corners    met, all corners
synthesized cells          21,785              see README
die                        87.696 x 66.420 um  408.132 x 255.420 um
=========================  ==================  ==================
