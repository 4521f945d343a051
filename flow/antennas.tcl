# ==============================================================================
# antennas.tcl              Antenna repair after global routing
# ==============================================================================

# A 30% margin leaves room for the detailed router's own wiring. The SRAM
# input pins carry gate area in the run-time LEF, so nets into them count.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Design repair again with the diodes in place, and with scan_en and test_mode
# free, since the stock pass ran before the diodes and under the flow SDC's
# case analysis. New nets are routed incrementally and checked once more.
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
