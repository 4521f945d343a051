# ==============================================================================
# global_place.tcl          Hook after global placement
# ==============================================================================

# Spare groups go in once the logic has its places, and are legalized with it
source [file join [file dirname [info script]] spares.tcl]

# Chains follow the placed flops, spare flops included
source [file join [file dirname [info script]] scan_chains.tcl]
