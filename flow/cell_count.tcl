# ==============================================================================
# cell_count.tcl            Cell counts of the synthesized netlist
# ==============================================================================
#
# tclsh flow/cell_count.tcl SYNTH_STAT_REPORT

set channel [open [lindex $argv 0] r]
set report [read $channel]
close $channel

# Logic cells leave out buffers and ties, as the sign-off size bar does
set all 0
set buffers 0
set ties 0
set macros 0
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\d+)\s+\S+\s+(sky130_\S+)\s*$} $line -> count cell]} continue
  incr all $count
  if {[regexp {__(buf|clkbuf)_\d+$} $cell]} {
    incr buffers $count
  } elseif {[regexp {__conb_1$} $cell]} {
    incr ties $count
  } elseif {[regexp {^sky130_sram} $cell]} {
    incr macros $count
  }
}
if {$all == 0} {
  error "no cells found in [lindex $argv 0]"
}
puts "synth_cells  $all"
puts "logic_cells  [expr {$all - $buffers - $ties}]"
puts "buffers      $buffers"
puts "ties         $ties"
puts "macros       $macros"
