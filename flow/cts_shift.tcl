# ==============================================================================
# cts_shift.tcl             Scan shift hold repair after the clock tree
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] clock_wire.tcl]

# The SDC places its port delays at the mean register arrival, so the
# parasitics come first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)

# In shift both clocks come from the tester's one source, and the pclk tree
# is padded to the clk tree's mean on placement parasitics. Where a variant
# sets SHIFT_CROSSING_HOLD_MARGIN (ns), the clk to pclk paths are repaired to
# that much more hold, for the error of the clk tree's estimate.
if {[info exists ::env(SHIFT_CROSSING_HOLD_MARGIN)]} {
  set_clock_uncertainty -hold [expr {0.05 + $::env(SHIFT_CROSSING_HOLD_MARGIN)}] \
    -from [get_clocks clk] -to [get_clocks pclk]
}

set fast [sta::find_scene fast]
puts "shift_hold_before_fast_ns   [sta::format_time [sta::worst_slack_scene $fast min] 3]"

# Hold repair
repair_timing_helper -hold

# Legalize the new buffers
source [file join [file dirname [info script]] detail_place.tcl]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set channel [open $::env(REPORTS_DIR)/4_cts_shift.rpt w]
puts $channel "shift_hold_wns_fast_ns  [sta::format_time [sta::worst_slack_scene $fast min] 3]"
puts $channel "shift_hold_tns_fast_ns  [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 3]"
close $channel
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 \
  >> $::env(REPORTS_DIR)/4_cts_shift.rpt
puts [exec cat $::env(REPORTS_DIR)/4_cts_shift.rpt]

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
puts "cts_shift: done"
