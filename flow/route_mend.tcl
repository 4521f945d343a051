# ==============================================================================
# route_mend.tcl            Another routing round after the check
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_route_repair.odb 5_route.sdc
source [file join [file dirname [info script]] held_routing.tcl]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_repair_drc.rpt
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.nets]
set stage_nets [split [string trim [read $channel]] \n]
close $channel

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# Every net that the reports name, and the held neighbours that they name
# beside them, other than supply nets and nets of more than 64 pins, which
# stay held. Nets over the antenna rule are routed again too.
set channel [open $::env(REPORTS_DIR)/5_route_check.rpt]
set text [read $channel]
close $channel
set channel [open $::env(REPORTS_DIR)/5_route_repair_antenna.rpt]
append text "\n" [regsub -all -line {^Net: } [read $channel] {net:}]
close $channel
set routing [dict create]
foreach {found name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 64} continue
  dict set routing $name $net
}
puts "route_mend: [dict size $routing] nets to route"
if {![dict size $routing]} {
  puts "route_mend: FAIL the check names no net that can be routed"
  exit 1
}

file delete $report
lassign [held_routing::route $block $routing $report 1 30] left routed
puts "route_mend: [dict size $routed] nets routed, $left routing violations left"

orfs_write_db $::env(RESULTS_DIR)/5_5_route_repair.odb
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.nets w]
puts $channel [join [lsort -unique [concat $stage_nets [dict keys $routed]]] \n]
close $channel
puts "route_mend: done"
