# ==============================================================================
# rcb_shift.sdc             Scan shift mode of the correlator bank
# ==============================================================================

set rcb_mode shift

# Scan shift: clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan shift: the tester holds the core reset released while it shifts
set_case_analysis 1 [get_ports rst_n]
# Scan shift: the tester holds the APB reset released while it shifts
set_case_analysis 1 [get_ports presetn]

# scan_en stays free, so that its 40% budget is timed against the scan flops'
# enable pins

source [file join [file dirname [info script]] rcb.sdc]
