# Router markers after fill (final-stage hook)
# Sourced by the final stage after the rows are filled: mends the router markers that the fill leaves and
# sets route_markers_left to the number that remain. A command of the place-and-route tool's own.
set route_markers_left [finish_route]
