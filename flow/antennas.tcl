# ==============================================================================
# antennas.tcl              Antenna repair after global routing
# ==============================================================================

# A 30% margin leaves room for the detailed router's own wiring. The SRAM
# input pins carry gate area in the run-time LEF, so nets into them count.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
