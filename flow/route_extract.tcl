# ==============================================================================
# route_extract.tcl         Extraction and shift hold of the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The database after the clock buffer split where route_split.tcl wrote one,
# else the one after the trunk was routed again
set database $::env(RESULTS_DIR)/5_4_route_split.odb
if {![file exists $database]} { set database $::env(RESULTS_DIR)/5_4_route_trunk.odb }
puts "route_extract: [file tail $database]"
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's OpenRCX rules, so that the repair after routing sees the loads
# and clock arrivals that sign-off will extract
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/5_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_$corner.spef
}

# Shift hold at ff by register
# The repair stage delays some clock leaves and loads only the functional
# mode, so it reads the shift-mode hold slack of their registers from here.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set fast [sta::find_scene fast]
puts "route_extract: shift hold at ff [sta::format_time [sta::worst_slack_scene $fast min] 3] ns"
# The worst path into each endpoint is written by its capture register and,
# for the repair that makes tree pads faster, by its launch register.
set channel [open $::env(RESULTS_DIR)/5_route_shift_hold.txt w]
set launch [open $::env(RESULTS_DIR)/5_route_shift_launch.txt w]
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 0.5] {
  set slack [format %.4f [expr {[$path slack] * 1e9}]]
  set pin [get_full_name [$path pin]]
  set slash [string last / $pin]
  if {$slash < 0} continue
  puts $channel "[string range $pin 0 [expr {$slash - 1}]] $slack"
  set start [get_full_name [get_property $path startpoint]]
  set slash [string last / $start]
  if {$slash < 0} continue
  puts $launch "[string range $start 0 [expr {$slash - 1}]] $slack"
}
close $channel
close $launch
puts "route_extract: done"
