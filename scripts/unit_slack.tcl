# ==============================================================================
# unit_slack.tcl            Worst setup slack by unit after the tree
# ==============================================================================

# Run through the flow's run target on a variant's 4_cts.odb, with placement
# parasitics and propagated clocks, as flow/cts_report.tcl times it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] .. flow clock_wire.tcl]
estimate_parasitics -placement

set units {
  lanes       *.u_lane.total_*
  dump        *.u_slice.dump_*
  update      *.u_slice.write_data*
  butterfly   *.u_butterfly.*
  fifo        *.u_result_fifo.*entry*
  merge       u_merge.*
}
set missing 0
foreach {unit pattern} $units {
  set cells [get_cells -quiet $pattern]
  set data_pins [get_pins -quiet [lmap cell $cells {string cat [get_full_name $cell] /D}]]
  if {![llength $cells] || ![llength $data_pins]} {
    puts "unit_slack: no cells match $pattern"
    incr missing
    continue
  }
  set paths [find_timing_paths -to $data_pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "unit_slack: no timed path into $unit"
    incr missing
    continue
  }
  set path [lindex $paths 0]
  puts [format "unit_slack: %-10s %5d registers  worst %7.3f ns  %s" $unit [llength $cells] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts [format "unit_slack: design     worst %7.3f ns" [sta::format_time [sta::worst_slack_cmd max] 3]]
if {$missing} {
  puts "unit_slack: FAIL ($missing units not timed)"
  exit 1
}
puts "unit_slack: done"
