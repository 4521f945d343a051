# ==============================================================================
# report_place.tcl          Slow-corner timing after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_slow.rpt
set slow   [sta::find_scene slow]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Slack at the slow corner, with the SDC's derates and uncertainty
set setup_wns [sta::format_time [sta::worst_slack_scene $slow max] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]
set hold_wns  [sta::format_time [sta::worst_slack_scene [sta::find_scene fast] min] 3]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set channel [open $report w]
puts $channel "setup_wns_slow_ns   $setup_wns"
puts $channel "setup_tns_slow_ns   $setup_tns"
puts $channel "hold_wns_fast_ns    $hold_wns"
puts $channel [format "cells               %d" $cells]
puts $channel [format "cell_area_um2       %.0f" $cell_area]
puts $channel [format "core_um             %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $channel [format "utilization_pct     %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $channel
puts [exec cat $report]

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 40 -format end -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 >> $report

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# KLayout draws the picture from the DEF
write_def $::env(RESULTS_DIR)/3_place.def
puts "report_place: done"
