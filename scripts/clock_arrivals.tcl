# ==============================================================================
# clock_arrivals.tcl        Clock arrival of every clk sink, one line each
# ==============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc give_up {reason} {
  puts "clock_arrivals: FAIL ($reason)"
  exit 1
}

set ::clock_check_procs_only 1
source [file join [file dirname [info script]] check_clocks.tcl]

set database    [file join $::env(RESULTS_DIR) [setting ARRIVALS_DB 6_final.odb]]
set constraints [file rootname $database].sdc
set output      [setting ARRIVALS_OUT ""]
if {$output eq ""} { give_up "ARRIVALS_OUT names no file" }
foreach file [list $database $constraints] {
  if {![file readable $file]} { give_up "can't read $file" }
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
source /opt/signoff/sdc.tcl

# Parasitics
# ARRIVALS_SPEF holds slow=FILE fast=FILE. Without it the database is timed
# on the estimate that its stage used: placement before global routing,
# global routes after.
set spef [setting ARRIVALS_SPEF ""]
if {$spef ne ""} {
  foreach pair $spef {
    if {![regexp {^(slow|fast)=(.+)$} $pair -> corner file]} { give_up "ARRIVALS_SPEF entry $pair is not slow=FILE or fast=FILE" }
    if {![file readable $file]} { give_up "can't read $file" }
    read_spef -corner $corner $file
  }
  set parasitics "SPEF"
} else {
  set parasitics [setting ARRIVALS_ESTIMATE placement]
  estimate_parasitics -$parasitics
}

# Sinks
set sinks [::clock_check::sinks clk]
set arrival [dict get $sinks arrival]
if {![dict size $arrival]} { give_up "no clk sinks" }
set channel [open $output w]
puts $channel "# [file tail $database], $parasitics: pin, leaf net, slow (ns), fast (ns)"
dict for {pin times} $arrival {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  puts $channel [format "%s %s %.4f %.4f" $pin $net [expr {[dict get $times slow] * 1e9}] [expr {[dict get $times fast] * 1e9}]]
}
close $channel
puts "clock_arrivals: [dict size $arrival] pins written to $output"
