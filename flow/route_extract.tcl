# ==============================================================================
# route_extract.tcl         Slow-corner extraction of the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Cut resistances and rules of the kit's OpenRCX set-up, so that the repair
# after routing sees the loads that sign-off will extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(RESULTS_DIR)/5_route_slow.spef
puts "route_extract: done"
