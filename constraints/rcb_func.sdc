# ==============================================================================
# rcb_func.sdc              Functional mode of the correlator bank
# ==============================================================================

set rcb_mode func

# Functional use holds test mode and scan shift off
set_case_analysis 0 [get_ports test_mode]
# Functional use holds test mode and scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rcb.sdc]
