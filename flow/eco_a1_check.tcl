# ==============================================================================
# eco_a1_check.tcl          Check of the A1 stage's routing in a new session
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] held_routing.tcl]

read_db $::env(RESULTS_DIR)/6_eco_a1.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routed nets
# ------------------------------------------------------------------------------

set by_name [dict create]
foreach net [$block getNets] {
  dict set by_name [string map {\\ ""} [$net getName]] $net
}
set routing [dict create]
set channel [open $::env(REPORTS_DIR)/6_eco_a1_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  if {![dict exists $by_name $name]} {
    puts "eco_a1_check: FAIL no net $name in the routed database"
    exit 1
  }
  set net [dict get $by_name $name]
  dict set routing [$net getName] $net
}
close $channel

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The held nets are copied into special wiring through the wire path
# iterator, which leaves out their RECT patches, so the detailed router did
# not see the met1 patches at held pins and sign-off found a short and a
# spacing error against two of them. Every routed net is checked again here
# with all nets in place, in boxes around its pins with a margin of 10 um.
set margin [expr {10 * $dbu}]
set boxes {}
foreach net [dict values $routing] {
  set box {}
  foreach term [$net getITerms] {
    set pin [$term getBBox]
    if {![llength $box]} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                    [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  if {![llength $box]} continue
  lassign $box x0 y0 x1 y1
  lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Overlapping boxes merged
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set index 0
    foreach other $result {
      lassign $other a0 b0 a1 b1
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set merged 1
        break
      }
      incr index
    }
    if {$index == [llength $result]} {
      lappend result $box
    }
  }
  set boxes $result
}

set text ""
set index 0
foreach box $boxes {
  set file $::env(REPORTS_DIR)/6_eco_a1_check_$index.rpt
  file delete $file
  drt::check_drc -box $box -output_file $file -marker_name eco_a1_check_$index
  if {![file exists $file]} {
    puts "eco_a1_check: FAIL no report for box $index"
    exit 1
  }
  set channel [open $file]
  append text [read $channel]
  close $channel
  incr index
}

# Held wires and cells are unchanged, which the stage checks, so a marker
# that names no routed net lies in A0 as well and does not count. On run J's
# database three NS Metal markers on li1 are of that kind.
set report $::env(REPORTS_DIR)/6_eco_a1_check.rpt
set channel [open $report w]
set ignored 0
foreach marker [lrange [split [regsub -all -line {^violation type:} $text "\x01&"] \x01] 1 end] {
  set named 0
  foreach {found name} [regexp -all -inline {net:(\S+)} $marker] {
    if {[dict exists $routing $name]} {
      set named 1
    }
  }
  if {$named} {
    puts -nonewline $channel $marker
  } else {
    incr ignored
  }
}
close $channel

# ------------------------------------------------------------------------------
# Nets in the way
# ------------------------------------------------------------------------------

# A held net beside a marker is freed for the next session under the
# stage's rule: signal nets of at most 128 pins, clock nets held
set held_routing::free_pins 128
lassign [held_routing::violations $block $report $routing] count named
set in_way {}
foreach name [dict keys $named] {
  if {![dict exists $routing $name]} {
    lappend in_way $name
  }
}
puts "eco_a1_check: [llength $boxes] boxes, $count markers on routed nets, $ignored on held nets alone"
puts "eco_a1_check: [llength $in_way] held nets in the way"
if {$count} {
  set channel [open $::env(REPORTS_DIR)/6_eco_a1_free.txt a]
  foreach name $in_way {
    puts $channel $name
  }
  close $channel
  puts "eco_a1_check: FAIL $count markers on routed nets, [llength $in_way] held nets freed for the next session"
  exit 1
}

file rename -force $::env(RESULTS_DIR)/6_eco_a1.odb $::env(RESULTS_DIR)/6_1_fill.odb
file rename -force $::env(RESULTS_DIR)/6_eco_a1.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_a1_check: PASS, wrote $::env(RESULTS_DIR)/6_1_fill.odb"
