# Routed repair of flow/route_eco.tcl: the layout tool's own loop of extraction, repair and rerouting
repair_routed_timing -extract_args $extract_args -setup_margin $routed_setup_margin -hold_margin $hold_margin \
    -design_args [list -cap_margin $routed_load_margin -slew_margin $routed_load_margin] -route_args $route_args
