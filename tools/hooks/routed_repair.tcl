# Repair on extracted wires (timing ECO hook)
# Sourced by a level's ECO stage with eco_rounds, and eco_setup_margin and eco_hold_margin in ps. Each round
# repairs setup at SS and hold at FF, routes the changed nets again and extracts; a round that loses slack is
# taken back. A command of the place-and-route tool's own.
repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
