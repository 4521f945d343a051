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
# A marker against a cell's own shapes names the cell (inst:NAME). On run
# C0-R5 a met1 short between a scan enable net and a spare flop's
# obstruction stayed through six rounds that routed that net alone. The
# signal nets on the cell's other pins are routed with it, within the same
# limits, so that the router can move their pin access as well. On C0-R5's
# database one such round cleared the short.
foreach {found name} [regexp -all -inline {inst:(\S+)} $text] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 128 || ($pins > 64 && [held_routing::is_clock $net])} continue
    dict set routing [$net getName] $net
  }
}
# Trunk nets that route_trunk.tcl put on the variant's trunk layers are
# routed again on those layers. The router stops on DRT-0218 (a guide not
# connected to its net) in a second round of one session, so the other nets
# and the trunk nets take a session each: MEND_PART is other or trunk.
set part [expr {[info exists ::env(MEND_PART)] ? $::env(MEND_PART) : "other"}]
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
if {$part eq "trunk"} {
  set routing $trunk
  set held_routing::layers $::env(CLOCK_TRUNK_LAYERS)
} elseif {$part ne "other"} {
  puts "route_mend: FAIL MEND_PART is '$part', not other or trunk"
  exit 1
}
puts "route_mend: [dict size $routing] $part nets to route"
if {$part eq "other"} {
  file delete $report
}
if {![dict size $routing]} {
  puts "route_mend: done"
  exit 0
}

# A net of this session's part that is over the antenna rule takes a diode
# at each of its loads, up to eight, before it is routed again. In trial
# C0-t7 a signal net routed again beside the trunk stayed over the rule
# through three rounds without one.
set channel [open $::env(REPORTS_DIR)/5_route_repair_antenna.rpt]
set antenna_text [read $channel]
close $channel
set diodes {}
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
foreach {found name} [regexp -all -inline -line {^Net: (\S+)} $antenna_text] {
  if {![dict exists $routing $name]} continue
  set net [dict get $routing $name]
  set count 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[[$term getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    if {[incr count] > 8} break
    set index 0
    while {[$block findInst mend_diode_$index] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $diode_master mend_diode_$index]
    lassign [[$term getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm DIODE] connect $net
    lappend diodes $inst
  }
  puts "route_mend: $name is over the antenna rule, diodes at [expr {min($count, 8)}] of its loads"
}
if {[llength $diodes]} {
  global_connect
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# The other nets' session starts the round's report, and the trunk session
# adds its own to it
if {$part eq "other"} {
  lassign [held_routing::route $block $routing $report 1 30] left routed
} else {
  set trunk_report $::env(REPORTS_DIR)/5_route_repair_drc_trunk.rpt
  file delete $trunk_report
  lassign [held_routing::route $block $routing $trunk_report 1 30] left routed
  if {[file exists $trunk_report]} {
    set channel [open $trunk_report]
    set text [read $channel]
    close $channel
    set channel [open $report a]
    puts $channel $text
    close $channel
  }
}
puts "route_mend: [dict size $routed] $part nets routed, $left routing violations left"

orfs_write_db $::env(RESULTS_DIR)/5_5_route_repair.odb
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.nets w]
puts $channel [join [lsort -unique [concat $stage_nets [dict keys $routed]]] \n]
close $channel
puts "route_mend: done"
