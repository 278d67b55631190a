# Router markers (report hook)
# Sourced with route_check_file set: writes the router's markers of the routed layout to that file.
# -check_only is the place-and-route tool's own option.
detailed_route -check_only -output_drc $route_check_file -verbose 0
