# Track alignment (floorplan hook)
# Sourced by a floorplan script after the platform's tracks are made: lines the routing tracks up with the
# cell sites and pins, a command of the place-and-route tool's own.
align_tracks
