# ==============================================================================
# congestion.tcl            Trial global route of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# The database is not written back, so the trial leaves the placement as it is
set report $::env(REPORTS_DIR)/3_congestion.rpt
file delete $report
global_route -congestion_report_file $report -allow_congestion -verbose
puts "congestion: done"
