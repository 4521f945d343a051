# ==============================================================================
# route_mend.tcl            Another routing round after the check
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_route_repair.odb 5_route.sdc
source [file join [file dirname [info script]] held_routing.tcl]

# ------------------------------------------------------------------------------
# Trunk nets to route, and supply via stacks beside the trunk
# ------------------------------------------------------------------------------

# Where a met4 stripe crosses a met1 rail, the via stack between them has a
# met3 pad of 1.58 x 0.33 um, and the met3 tracks on either side of the pad
# lie 0.025 um from it, under the spacing of 0.3 um. So a met3 wire that
# crosses a stripe has two of every eight tracks closed at that stripe, and
# four of eight where it crosses a VDD and VSS stripe pair. On run C0-R12's
# second check, within 4 um of each of its three trunk markers against such
# a pad, every met3 track across the stripe pair clear of the pads was held
# by a signal net. A trunk session routes its whole nets again, and the
# trunk went back next to a pad: C0-R11 kept one such marker through its
# last six checks, and in C0-R12 a blockage over each of the first three
# markers moved them to other pads of the same stripes.
#
# So a marker between a trunk net and the met3 or met2 pad of such a stack
# takes that one stack out: its three vias and its two pads. The rail keeps
# its stacks at every other stripe that it crosses. The trunk net is not
# routed again for such a marker. On a copy of C0-R12's second-check
# database (14 threads, in a folder of its own) one trunk session took out
# three stacks, and the check after it found no marker against a supply net;
# its nine were between signal nets, or between a trunk net and a signal net
# that the other session routes.
#
# A marker between a trunk net and a signal net that the other session of
# the same round routes again (with the trunk held) does not route the trunk
# net either, the first time that pair of nets is seen in a marker of that
# kind. A second time, the trunk net is routed as well. Other markers that
# name a trunk net, and the antenna report, route it as before. The pairs
# already seen are kept in the results folder for the stage.
proc supply_stack {block marker_box layer supply_net} {
  set spacing [$layer getSpacing]
  lassign $marker_box mx0 my0 mx1 my1
  set found {}
  foreach swire [$supply_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [$box getViaXY] cx cy
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] ne $layer} continue
        if {[$part xMin] + $cx - $spacing < $mx1 && [$part xMax] + $cx + $spacing > $mx0 &&
            [$part yMin] + $cy - $spacing < $my1 && [$part yMax] + $cy + $spacing > $my0} {
          lappend found [list $cx $cy]
        }
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    return {}
  }
  lassign [lindex $found 0] cx cy
  # The stack: every via of the net at that point and each small fill box
  # over it. A stack with a via or box longer than 2 um (a stripe's own via
  # to met5) is left alone.
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {2 * $dbu}]
  set boxes {}
  foreach swire [$supply_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getViaXY] ne [list $cx $cy]} continue
      } elseif {!([$box xMin] <= $cx && $cx <= [$box xMax] && [$box yMin] <= $cy && $cy <= [$box yMax])} {
        continue
      } elseif {[$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      if {[$box xMax] - [$box xMin] > $limit || [$box yMax] - [$box yMin] > $limit} {
        return {}
      }
      lappend boxes $box
    }
  }
  return [list $cx $cy $boxes]
}

proc trunk_choice {block markers trunk other} {
  set dbu [$block getDbUnitsPerMicron]
  set seen_path $::env(RESULTS_DIR)/5_7_route_mend_seen.txt
  set seen {}
  if {[file exists $seen_path]} {
    set channel [open $seen_path]
    set seen [split [string trim [read $channel]] \n]
    close $channel
  }
  set needed [dict create]
  set handled {}
  set stacks [dict create]
  foreach marker $markers {
    set names [lsort -unique [lmap {found name} [regexp -all -inline {net:(\S+)} $marker] {set name}]]
    set ours [lmap name $names { expr {[dict exists $trunk $name] ? $name : [continue]} }]
    if {![llength $ours]} continue
    set movable [lmap name $names { expr {[dict exists $other $name] ? $name : [continue]} }]
    set supply {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { lappend supply $net }
    }
    regexp {violation type: ([^\n]+)} $marker found kind
    if {[llength $supply] == 1 && ![llength $movable] &&
        [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
           found x0 y0 x1 y1 layer_name]} {
      set layer [[$block getTech] findLayer $layer_name]
      if {$layer ne "NULL" && $layer_name in {met2 met3}} {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        set stack [supply_stack $block $box $layer [lindex $supply 0]]
        if {[llength $stack]} {
          lassign $stack cx cy boxes
          dict set stacks "[[lindex $supply 0] getName] $cx $cy" $boxes
          lappend handled $marker
          puts "route_mend: $ours against the [[lindex $supply 0] getName] stack at\
                ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) on $layer_name, the stack is taken out"
          continue
        }
      }
    }
    set pair "[string trim $kind] [join $names { }]"
    if {[llength $movable] && ![llength $supply] && $pair ni $seen} {
      lappend seen $pair
      puts "route_mend: $ours held for $kind with $movable, which the other session routes again"
      continue
    }
    foreach name $ours { dict set needed $name [dict get $trunk $name] }
  }
  set channel [open $::env(REPORTS_DIR)/5_route_repair_antenna.rpt]
  set antenna_text [read $channel]
  close $channel
  foreach {found name} [regexp -all -inline -line {^Net: (\S+)} $antenna_text] {
    if {[dict exists $trunk $name]} { dict set needed $name [dict get $trunk $name] }
  }
  dict for {key boxes} $stacks {
    foreach box $boxes { odb::dbSBox_destroy $box }
  }
  puts "route_mend: [dict size $stacks] supply via stacks taken out beside the trunk"
  set channel [open $seen_path w]
  puts $channel [join $seen \n]
  close $channel
  return [list $needed $handled]
}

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
set check_text $text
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
set markers [lrange [split [regsub -all -line {^(\s*violation type)} $check_text "\x01\\1"] \x01] 1 end]
set handled {}
if {$part eq "trunk"} {
  lassign [trunk_choice $block $markers $trunk $routing] routing handled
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
  if {[llength $handled]} {
    orfs_write_db $::env(RESULTS_DIR)/5_5_route_repair.odb
  }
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

# A spacing or short marker between a net of this session and a supply
# net takes a blockage on its layer over the marker's box while the session
# routes, so that the wire keeps its spacing from the supply shape there. On
# run C0-R11 a trunk net on a met3 track 0.025 um from the met3 pad of a VSS
# stripe's via stack stayed there through the trunk sessions of the mend
# rounds, which routed that net alone against the supply shapes as they
# stand. From that run's fourth check, two rounds with the blockage came
# clean (3 threads, in a folder of its own). A box over a pin of the
# session's nets is left open, so that no pin loses its access.
set keep_out {}
set dbu [$block getDbUnitsPerMicron]
set pin_boxes {}
foreach net [dict values $routing] {
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach marker $markers {
  if {$marker in $handled} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker \
          found x0 y0 x1 y1 layer_name]} continue
  set supply 0
  set ours 0
  foreach {found name} [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} { set supply 1 }
    if {[dict exists $routing $name]} { set ours 1 }
  }
  if {!$supply || !$ours} continue
  set layer [[$block getTech] findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  set half [expr {max(1, [$layer getWidth] / 2)}]
  set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  lassign $box a0 b0 a1 b1
  if {$a1 - $a0 < 2 * $half} { set a0 [expr {($a0 + $a1) / 2 - $half}]; set a1 [expr {$a0 + 2 * $half}] }
  if {$b1 - $b0 < 2 * $half} { set b0 [expr {($b0 + $b1) / 2 - $half}]; set b1 [expr {$b0 + 2 * $half}] }
  set box [list $a0 $b0 $a1 $b1]
  set open 0
  foreach pin $pin_boxes {
    if {[held_routing::overlaps $pin $box]} { set open 1 }
  }
  if {$open} {
    puts "route_mend: no blockage at $x0 $y0 on $layer_name, over a pin"
    continue
  }
  lappend keep_out [odb::dbObstruction_create $block $layer {*}$box]
  puts "route_mend: blockage on $layer_name at ($x0, $y0) - ($x1, $y1) beside a supply net"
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
foreach blockage $keep_out {
  odb::dbObstruction_destroy $blockage
}
puts "route_mend: [dict size $routed] $part nets routed, $left routing violations left"

orfs_write_db $::env(RESULTS_DIR)/5_5_route_repair.odb
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.nets w]
puts $channel [join [lsort -unique [concat $stage_nets [dict keys $routed]]] \n]
close $channel
puts "route_mend: done"
