# ==============================================================================
# antennas.tcl              Antenna repair after global routing
# ==============================================================================

# The stock repair on global-route parasitics runs under the flow SDC's case
# analysis, so the nets behind scan_en and test_mode are repaired once more
# with both free, and routed incrementally as after the stock repair.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_repair.rpt

# A 30% margin leaves room for the detailed router's own wiring, and a
# variant may set its own in ANTENNA_RATIO_MARGIN. The SRAM input pins carry
# gate area in the run-time LEF, so nets into them count. Design repair
# cannot follow the diodes here, since the estimator refuses the routes that
# antenna repair has changed (EST-0104), so the cap and slew margins of
# design repair stand in for them. Where a variant sets ANTENNA_JUMPERS,
# layer jumps come first and diodes go only where a jump did not serve.
set ratio_margin [expr {[info exists ::env(ANTENNA_RATIO_MARGIN)] ? $::env(ANTENNA_RATIO_MARGIN) : 30}]
if {[info exists ::env(ANTENNA_JUMPERS)] && $::env(ANTENNA_JUMPERS)} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin $ratio_margin
}
repair_antennas -iterations 5 -ratio_margin $ratio_margin
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
