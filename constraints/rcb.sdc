# ==============================================================================
# rcb.sdc                   Timing constraints of the correlator bank
# ==============================================================================
#
# Each mode sets rcb_mode and its case analysis first, then reads this file.
# The flow reads the functional mode up to placement.

if {![info exists rcb_mode]} {
  set rcb_mode func
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Scan shift and capture run at the tester's 20 MHz. Shift pulses both
# clocks in phase, and each capture cycle pulses one of them.
if {$rcb_mode in {shift capture}} {
  set clk_period  50.0
  set pclk_period 50.0
} else {
  set clk_period  12.121
  set pclk_period 20.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

# The SRAM's hold times are negative in its typical view and shrink at ff by
# an unknown amount, so its clock pins carry the hold time as uncertainty
# instead. A pin's uncertainty replaces the clock's for every clock, so the
# setup value is the larger of the two clocks'.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"] -filter "lib_pin_name =~ clk*"]
set_clock_uncertainty -setup 0.60 $sram_clock_pins
set_clock_uncertainty -hold  0.11 $sram_clock_pins

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only. Its delays take the largest ss/tt ratio
# of standard-cell paths (2.233) and its setup times the flop's (2.530), its
# early delays the least ff/tt ratio (0.630), each with the 5% OCV. These
# replace the design-wide derate on the SRAM and hold at every corner.
set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  2.35 -cell_delay $sram_cell
set_timing_derate -late  2.66 -cell_check $sram_cell
set_timing_derate -early 0.59 -cell_delay $sram_cell

# ------------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design-wide slew limit, the cells' own. A limit here can name only the
# design, ports and clocks, so the SRAM's data and control inputs are held
# to 0.5 ns by the flow's run-time view of the macro instead.
set_max_transition 1.5 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Functional budgets are the neighbours' own figures. In scan shift and
# capture the tester drives and samples every port with 40% of the period
# each way.
set scan_budget [expr {0.4 * $clk_period}]
if {$rcb_mode in {shift capture}} {
  set adc_budget    $scan_budget
  set seq_budget    $scan_budget
  set ready_budget  $scan_budget
  set result_budget $scan_budget
  set apb_budget    [expr {0.4 * $pclk_period}]
} else {
  set adc_budget    4.3
  set seq_budget    6.1
  set ready_budget  5.5
  set result_budget 5.5
  set apb_budget    10.0
}

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# ADC samples, south edge
set adc_ports [get_ports {adc_rx*}]
set_input_delay {*}$clk_outside -max $adc_budget $adc_ports
set_input_delay {*}$clk_outside -min 0.0         $adc_ports

# Sequencer, west edge
set seq_ports [get_ports {seq_frame seq_frame_active}]
set_input_delay {*}$clk_outside -max $seq_budget $seq_ports
set_input_delay {*}$clk_outside -min 0.0         $seq_ports

# Result stream, north edge
set_input_delay {*}$clk_outside -max $ready_budget [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0           [get_ports res_ready]

set result_ports [get_ports {res_valid res_i* res_q* res_gate* res_rx* res_tx* res_frame res_last}]
set_output_delay {*}$clk_outside -max $result_budget $result_ports
set_output_delay {*}$clk_outside -min 0.0            $result_ports

# APB completer, north edge
set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay  {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0         $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0         $apb_outputs

# Scan and test mode, west edge. test_mode is static in use and held by case
# analysis in every mode. Chain 7 starts on the pclk flops of the APB band and
# every other chain on clk flops, and all eight end on clk flops, so each
# scan port is timed against the clock of the flop it meets.
set scan_clk_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$clk_outside -max $scan_budget $scan_clk_inputs
set_input_delay  {*}$clk_outside -min 0.0          $scan_clk_inputs
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0.0          [get_ports scan_out*]

set pclk_scan_budget [expr {0.4 * $pclk_period}]
set_input_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0               [get_ports {scan_in[7]}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# In scan shift both clocks come from one tester source in phase, so the two
# domains are timed together and the chain crosses through a lockup latch.
if {$rcb_mode ne "shift"} {
  # APB to core: the request passes a two-flop synchronizer, and the address
  # and write data are held stable by the request. One clk period bounds the
  # skew between them, and there is no hold relation.
  set_max_delay 12.121 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # APB to core: no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

  # Core to APB: the acknowledge passes a two-flop synchronizer, and the read
  # data are held by the acknowledge. One clk period bounds the skew.
  set_max_delay 12.121 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # Core to APB: no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The tester holds both resets high through scan shift, so the bounds below
# serve the other modes.
if {$rcb_mode ne "shift"} {
  # rst_n asserts at once and is released through a clk synchronizer, or
  # reaches every flop directly in test mode. One clk period bounds its spread.
  set_max_delay 12.121 -ignore_clock_latency -from [get_ports rst_n]
  # rst_n has no clock, so there is no hold relation
  set_false_path -hold -from [get_ports rst_n]

  # presetn asserts at once and is released through a pclk synchronizer, or
  # reaches every flop directly in test mode. One clk period bounds its spread.
  set_max_delay 12.121 -ignore_clock_latency -from [get_ports presetn]
  # presetn has no clock, so there is no hold relation
  set_false_path -hold -from [get_ports presetn]
}
