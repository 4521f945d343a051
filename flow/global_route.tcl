# ==============================================================================
# global_route.tcl          Hook before global routing
# ==============================================================================

source [file join [file dirname [info script]] detail_place.tcl]

# Lower layers keep more room for pin access, which shortens detailed
# routing. The upper two carry the long nets between the slices.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
