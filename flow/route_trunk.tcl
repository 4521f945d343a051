# ==============================================================================
# route_trunk.tcl           Clock trunk routed again on the upper layers
# ==============================================================================

# The global router gives the trunk nets whatever layers it finds room on,
# and its clock layer range, which the platform sets to met3 and above, left
# them unchanged: on C0-t4 the west half net (clock_half_0) ran 1,022 um on
# met1 and 492 um on met2, at 0.89 ohm per um in the platform's RC against
# 0.157 on met3 and met4, and the west slices' clk pins came 0.35 to 0.42 ns
# later than at the tree, the east ones 0.13 to 0.24 ns. Where a variant
# names a layer range in CLOCK_TRUNK_LAYERS, the trunk nets that
# clock_tree.tcl built (clock_trunk_*, _half_* and _quarter_*), and the
# split nets that clock_balance.tcl hung on them or on one another, are
# routed again within it, with every other net held, ahead of the extraction
# that the repair stage reads. The splits of the builder's own nets are left
# as routed. A trunk net that then breaks the antenna rule gets a diode at
# each of its loads and is routed once more. The repair stage's route check
# covers the trunk nets with its own nets, and its mend rounds route them on
# the same layers. Without the setting the database goes on unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] held_routing.tcl]
set block [ord::get_db_block]

# Antenna count of the routed database, which the repair stage's check holds
# its own result to, so that the trunk's new wiring counts against it
set antennas_before [check_antennas]
set channel [open $::env(RESULTS_DIR)/5_4_route_trunk.antennas w]
puts $channel $antennas_before
close $channel

set routing [dict create]
if {[info exists ::env(CLOCK_TRUNK_LAYERS)] && $::env(CLOCK_TRUNK_LAYERS) ne ""} {
  foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|half|quarter)_[0-9]+$} [$net getName]]} {
      dict set routing [$net getName] $net
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {![regexp {^clock_split_[0-9]+$} $name] || [dict exists $routing $name]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $routing [[$input getNet] getName]]} {
        dict set routing $name $net
        set grown 1
      }
    }
  }
  if {![dict size $routing]} {
    puts "route_trunk: FAIL CLOCK_TRUNK_LAYERS is set but no trunk net was found"
    exit 1
  }
  set report $::env(REPORTS_DIR)/5_4_route_trunk_drc.rpt
  file delete $report
  set held_routing::layers $::env(CLOCK_TRUNK_LAYERS)
  lassign [held_routing::route $block $routing $report 1 30] left routed
  puts "route_trunk: [dict size $routed] trunk nets routed on $::env(CLOCK_TRUNK_LAYERS), $left routing violations left"

  # Diodes on the trunk nets over the antenna rule, at each load
  set antenna_report $::env(REPORTS_DIR)/5_4_route_trunk_antenna.rpt
  check_antennas -report_file $antenna_report
  set channel [open $antenna_report]
  set text [read $channel]
  close $channel
  set over [dict create]
  foreach {found name} [regexp -all -inline -line {^Net: (\S+)} $text] {
    if {[dict exists $routing $name]} { dict set over $name [dict get $routing $name] }
  }
  if {[dict size $over]} {
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set diodes {}
    dict for {name net} $over {
      foreach term [$net getITerms] {
        if {![$term isInputSignal] || [[[$term getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
        set inst [odb::dbInst_create $block $diode_master trunk_diode_[llength $diodes]]
        lassign [[$term getInst] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm DIODE] connect $net
        lappend diodes $inst
      }
    }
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
    file delete $report
    lassign [held_routing::route $block $over $report 1 30] diode_left diode_routed
    set left [expr {$left + $diode_left}]
    puts "route_trunk: [llength $diodes] diodes on [dict size $over] trunk nets over the antenna rule\
      ([join [dict keys $over] {, }]), routed again with $diode_left routing violations left"
  }

  # Wire by layer of each trunk net, for the record
  foreach name [lsort [dict keys $routing]] {
    set wire [[$block findNet $name] getWire]
    set lengths [dict create]
    if {$wire ne "NULL"} {
      set path [odb::dbWirePath]
      set shape [odb::dbWirePathShape]
      set walker [odb::dbWirePathItr]
      $walker begin $wire
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
          set box [$shape cget -shape]
          if {![$box isVia]} {
            dict incr lengths [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY]) / 1000}]
          }
        }
      }
    }
    puts "route_trunk: $name $lengths"
  }
}
puts "route_trunk: [check_antennas] nets over the antenna rule, $antennas_before before"
orfs_write_db $::env(RESULTS_DIR)/5_4_route_trunk.odb
set channel [open $::env(RESULTS_DIR)/5_4_route_trunk.nets w]
puts $channel [join [lsort [dict keys $routing]] \n]
close $channel
puts "route_trunk: done"
