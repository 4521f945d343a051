# ==============================================================================
# resize.tcl                Hook after repair at placement
# ==============================================================================

# The flow SDC holds scan_en and test_mode at 0, so the stock repair left the
# nets behind them unrepaired, among them the scan enable trunk and the reset
# bypasses. One more pass runs with both pins free.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]

# repair_design fixes only slew, capacitance and fanout. The dump select of a
# slice gathers all its lanes over about 1 mm, and its last gates were unit
# cells on long wires with slews near 1.3 ns, under the limit. A setup pass
# sizes and buffers them here rather than after the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
report_worst_slack -max -digits 3
report_tns -digits 3
