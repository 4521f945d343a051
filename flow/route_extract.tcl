# ==============================================================================
# route_extract.tcl         Extraction of the routed database at ss and ff
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The kit's OpenRCX rules, so that the repair after routing sees the loads
# and clock arrivals that sign-off will extract
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/5_route_$corner.spef
}
puts "route_extract: done"
