# ==============================================================================
# rcb_capture.sdc           Scan capture mode of the correlator bank
# ==============================================================================

set rcb_mode capture

# The capture session names the one clock it pulses
if {![info exists rcb_capture_clock] || $rcb_capture_clock ni {clk pclk}} {
  error "rcb_capture.sdc: set rcb_capture_clock to clk or pclk before reading this file"
}

# Scan capture: clock gates forced open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan capture: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Resets stay released through capture
set_case_analysis 1 [get_ports {rst_n presetn}]

# Each capture cycle pulses one clock and the tester holds the other low. The
# held clock is still defined, so every constraint of rcb.sdc finds its clock,
# but its port is held at 0 and it reaches no register. No path then runs
# between clk and pclk, and the crossing exceptions match nothing.
if {$rcb_capture_clock eq "clk"} {
  set_case_analysis 0 [get_ports pclk]
} else {
  set_case_analysis 0 [get_ports clk]
}

source [file join [file dirname [info script]] rcb.sdc]

# The scan flops' SCD checks carry no condition on SCE. With scan_en low the
# scan data pins are not read, and shift mode times them, so they are left
# out here.
set_false_path -to [get_pins -hierarchical -filter "lib_pin_name == SCD"]
