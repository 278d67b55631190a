# Rows by count (floorplan hook)
# Sourced with rows, sites and core_space set. Giving the core as a count of rows and sites loses nothing to
# snapping; -rows and -sites are the place-and-route tool's own options.
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_space
