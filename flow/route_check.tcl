# ==============================================================================
# route_check.tcl           Check of the repair stage's routing
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_route_repair.odb 5_route.sdc
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_repair_drc.rpt
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.antennas]
set antennas_before [string trim [read $channel]]
close $channel
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.nets]
set stage_nets [split [string trim [read $channel]] \n]
close $channel

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The router judges a routing round against the held nets as fixed shapes
# and missed a met1 spacing error to one of them that sign-off found. The
# nets that the stage routed are checked again here with every net in
# place, in boxes around their pins. The check loads the design into the
# router, which then no longer sees the held nets as fixed, so a routing
# round after it gave 158 violations where it should give a few. Check and
# routing therefore run in sessions of their own, and this one writes no
# database.
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set boxes {}
foreach name $stage_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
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
    if {$index == [llength $result]} { lappend result $box }
  }
  set boxes $result
}

# A marker whose sources are all nets that the stage did not route lies in
# A0's own wiring and is listed apart. On run M the check named an li1 NS
# Metal marker at a pin of a held net, which sign-off's decks do not flag
# and which routing that net again left in place.
set stage [dict create]
foreach name $stage_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set stage $net 1 }
}
# The router's own report of the last round is judged by the check here.
# In a trial on C0-R5's database, a mend round that routed a spare flop's
# nets again cleared a short there, and its router report then named two
# met1 spacing errors whose shapes stood 0.155 um apart (0.14 um rule),
# which the check with every net in place did not find. A marker of the
# router's report that lies inside a checked box is therefore left to the
# check and listed apart; one outside every box still counts.
set router_markers {}
if {[file exists $report]} {
  set channel [open $report]
  set router_text [read $channel]
  close $channel
  set router_markers [lrange [split [regsub -all -line {^(\s*violation type)} $router_text "\x01\\1"] \x01] 1 end]
}
proc marker_box {marker} {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker found x0 y0 x1 y1]} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}
set text ""
set inside ""
foreach marker $router_markers {
  set box [marker_box $marker]
  set checked 0
  if {[llength $box]} {
    lassign $box x0 y0 x1 y1
    foreach checked_box $boxes {
      lassign $checked_box a0 b0 a1 b1
      if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
        set checked 1
        break
      }
    }
  }
  if {$checked} {
    append inside \n $marker
  } else {
    append text \n $marker
  }
}
set held_text ""
set index 0
set found 0
foreach box $boxes {
  set file $::env(REPORTS_DIR)/5_route_check_$index.rpt
  file delete $file
  drt::check_drc -box $box -output_file $file -marker_name route_check_$index
  if {[file exists $file]} {
    set channel [open $file]
    set markers [read $channel]
    close $channel
    foreach marker [lrange [split [regsub -all -line {^(\s*violation type)} $markers "\x01\\1"] \x01] 1 end] {
      incr found
      set ours 1
      set names [regexp -all -inline {net:\S+} $marker]
      if {[llength $names]} {
        set ours 0
        foreach name $names {
          set net [$block findNet [string range $name 4 end]]
          if {$net ne "NULL" && [dict exists $stage $net]} { set ours 1 }
        }
      }
      if {$ours} {
        append text \n $marker
      } else {
        append held_text \n $marker
      }
    }
  }
  incr index
}
set violations [regexp -all -line {^\s*violation type} $text]
set held [regexp -all -line {^\s*violation type} $held_text]
set router_count [llength $router_markers]
set inside_count [regexp -all -line {^\s*violation type} $inside]
puts "route_check: $violations violations, $found found in [llength $boxes] checked boxes,\
  [expr {$router_count - $inside_count}] of the last round's $router_count outside them;\
  $held more on nets that the stage did not route"
puts "route_check: $inside_count markers of the last round's report inside the boxes, left to the check\
  (5_route_check_router.rpt)"
set channel [open $::env(REPORTS_DIR)/5_route_check_router.rpt w]
puts $channel $inside
close $channel
set channel [open $::env(REPORTS_DIR)/5_route_check_held.rpt w]
puts $channel $held_text
close $channel

set antenna_report $::env(REPORTS_DIR)/5_route_repair_antenna.rpt
set antennas [check_antennas -report_file $antenna_report]
puts "route_check: $antennas nets over the antenna rule, $antennas_before before"

set channel [open $::env(REPORTS_DIR)/5_route_check.rpt w]
puts $channel $text
close $channel
if {!$violations && $antennas <= $antennas_before} {
  puts "route_check: clean"
} else {
  puts "route_check: done, another round needed"
}
