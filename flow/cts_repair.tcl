# ==============================================================================
# cts_repair.tcl            Functional repair after the clock tree
# ==============================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

# Propagated clocks and port delays from the mean register arrival
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC_FILE)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup repair
repair_timing_helper -setup

# Hold repair
repair_timing_helper -hold

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
