# ==============================================================================
# rcb_shift.sdc             Scan shift mode of the correlator bank
# ==============================================================================

set rcb_mode shift

# Scan shift: clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rcb.sdc]
