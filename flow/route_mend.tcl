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
# beside them, other than supply nets, clock nets of more than 64 pins and
# other nets of more than 128 pins, which stay held. Nets over the antenna
# rule are routed again too. C0-t4's last fault lay between a padded leaf and
# a scan enable net of 65 pins, which a limit of 64 for every net kept held
# through three rounds.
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
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 128 || ($pins > 64 && [held_routing::is_clock $net])} continue
  dict set routing $name $net
}
puts "route_mend: [dict size $routing] nets to route"
if {![dict size $routing]} {
  puts "route_mend: FAIL the check names no net that can be routed"
  exit 1
}

# Trunk nets that route_trunk.tcl put on the variant's trunk layers are
# routed again on those layers, in a round of their own after the others
set trunk [dict create]
if {[info exists ::env(CLOCK_TRUNK_LAYERS)] && $::env(CLOCK_TRUNK_LAYERS) ne ""} {
  set channel [open $::env(RESULTS_DIR)/5_4_route_trunk.nets]
  set trunk_nets [split [string trim [read $channel]] \n]
  close $channel
  dict for {name net} $routing {
    if {$name in $trunk_nets} {
      dict set trunk $name $net
      dict unset routing $name
    }
  }
}
file delete $report
set left 0
set routed [dict create]
if {[dict size $routing]} {
  lassign [held_routing::route $block $routing $report 1 30] left routed
}
if {[dict size $trunk]} {
  set trunk_report $::env(REPORTS_DIR)/5_route_repair_drc_trunk.rpt
  file delete $trunk_report
  set held_routing::layers $::env(CLOCK_TRUNK_LAYERS)
  lassign [held_routing::route $block $trunk $trunk_report 1 30] trunk_left trunk_routed
  set held_routing::layers {}
  set left [expr {$left + $trunk_left}]
  set routed [dict merge $routed $trunk_routed]
  if {[file exists $trunk_report]} {
    set channel [open $trunk_report]
    set text [read $channel]
    close $channel
    set channel [open $report a]
    puts $channel $text
    close $channel
  }
  puts "route_mend: [dict size $trunk_routed] trunk nets routed on $::env(CLOCK_TRUNK_LAYERS)"
}
puts "route_mend: [dict size $routed] nets routed, $left routing violations left"

orfs_write_db $::env(RESULTS_DIR)/5_5_route_repair.odb
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.nets w]
puts $channel [join [lsort -unique [concat $stage_nets [dict keys $routed]]] \n]
close $channel
puts "route_mend: done"
