# ==============================================================================
# route_mend.tcl            Another routing round after the repair stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_route_repair.odb 5_route.sdc
source [file join [file dirname [info script]] held_routing.tcl]

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_repair_drc.rpt
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.antennas]
set antennas_before [string trim [read $channel]]
close $channel

# Nets to route
# Every net that the last round's report names, and the held neighbours
# that it names beside them, other than supply nets and nets of more than
# 64 pins, which stay held. Nets over the antenna rule are routed again too.
set routing [dict create]
set text ""
if {[file exists $report]} {
  set channel [open $report]
  set text [read $channel]
  close $channel
}
set antenna_report $::env(REPORTS_DIR)/5_route_repair_antenna.rpt
if {[file exists $antenna_report]} {
  set channel [open $antenna_report]
  append text "\n" [regsub -all -line {^Net: } [read $channel] {net:}]
  close $channel
}
foreach {found name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 64} continue
  dict set routing $name $net
}
puts "route_mend: [dict size $routing] nets to route"
if {![dict size $routing]} {
  puts "route_mend: FAIL the last round's reports name no net that can be routed"
  exit 1
}

set report_next $::env(REPORTS_DIR)/5_route_mend_drc.rpt
file delete $report_next
lassign [held_routing::route $block $routing $report_next 1 30] violations routed
file rename -force $report_next $report
set antennas_after [check_antennas -report_file $antenna_report]
puts "route_mend: [dict size $routed] nets routed, $violations routing violations left"
puts "route_mend: $antennas_after nets over the antenna rule, $antennas_before before"

if {$violations || $antennas_after > $antennas_before} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_route_repair.odb
  puts "route_mend: done, another round needed"
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "route_mend: done, clean"
}
