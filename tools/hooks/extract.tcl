# Extraction for timing (hook)
# Sourced wherever routed wires are timed. -for_timing is the place-and-route tool's own option.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
