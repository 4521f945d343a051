# ==============================================================================
# spares.tcl                Spare cell groups for metal-only changes
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# One scan flop with asynchronous reset and a fixed mix of small gates. The
# a2bb2o and mux2 cover the ECOs' qualify and select terms, and the buf_4
# drives the longer hops of a pipelined change.
set group_cells {
  flop    sky130_fd_sc_hd__sdfrtp_1
  nand2   sky130_fd_sc_hd__nand2_1
  nor2    sky130_fd_sc_hd__nor2_1
  and2    sky130_fd_sc_hd__and2_1
  or2     sky130_fd_sc_hd__or2_1
  inv     sky130_fd_sc_hd__inv_1
  mux2    sky130_fd_sc_hd__mux2_1
  a2bb2o  sky130_fd_sc_hd__a2bb2o_1
  o21ai   sky130_fd_sc_hd__o21ai_1
  buf     sky130_fd_sc_hd__buf_4
}
set grid_limit 160.0

# ------------------------------------------------------------------------------
# Nets the spare flops join
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]

# Each slice releases the core reset through its own stage, and a spare flop
# takes the stage of the slice nearest to it: the net on most of that slice's
# flop reset pins. One stage for the whole strip failed recovery at its far
# end.
set slice_resets {}
set slice_x {}
foreach inst [$block getInsts] {
  if {![regexp {^gen_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> slice]} continue
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  dict incr slice_resets "$slice|[[$pin getNet] getName]"
  dict lappend slice_x $slice [lindex [$inst getLocation] 0]
}
if {[dict size $slice_x] != 4} {
  utl::error FLW 943 "reset stages found for [dict size $slice_x] slices, 4 expected"
}
set reset_stages {}
foreach slice [lsort -integer [dict keys $slice_x]] {
  set counts [dict filter $slice_resets key "$slice|*"]
  set key [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set net [$block findNet [string range $key [string first | $key]+1 end]]
  set xs [dict get $slice_x $slice]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  lappend reset_stages [list $mean_x $net]
  puts [format "spares: slice %d at x %.0f um, reset net %s" $slice [expr {$mean_x / $dbu}] [$net getName]]
}
puts "spares: flops on clock net [$clock_net getName]"

proc nearest_reset {reset_stages x} {
  set best ""
  set best_distance inf
  foreach stage $reset_stages {
    lassign $stage mean_x net
    if {abs($x - $mean_x) < $best_distance} {
      set best_distance [expr {abs($x - $mean_x)}]
      set best $net
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Free regions
# ------------------------------------------------------------------------------

# The logic band, the south channel, the channels between SRAMs and the row
# ends, each as a box in database units
set halo_x [expr {round(10.0 * $dbu)}]
set halo_y [expr {round(5.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
set row_bottom [lindex $macros 0 1]
set row_top    [lindex $macros 0 3]

set regions [list \
  [list [$core xMin] [expr {$row_top + $halo_y}] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] [expr {$row_bottom - $halo_y}]]]
set edges [concat [$core xMin] [lmap macro $macros {list [lindex $macro 0] [lindex $macro 2]}] [$core xMax]]
set edges [concat {*}$edges]
foreach {west east} $edges {
  set west [expr {$west == [$core xMin] ? $west : $west + $halo_x}]
  set east [expr {$east == [$core xMax] ? $east : $east - $halo_x}]
  if {$east - $west >= 20 * $dbu} {
    lappend regions [list $west $row_bottom $east $row_top]
  }
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------

# Each region gets an even grid no coarser than 160 um, with the sites at the
# centres of its cells, so that no point of it lies more than about 113 um
# from a group.
set sites {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / ($grid_limit * $dbu)))}]
  set rows    [expr {int(ceil(($y1 - $y0) / ($grid_limit * $dbu)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend sites [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}
set grid_count [llength $sites]

# Follow a port's net through input buffers to the flops that it feeds
proc port_flops {block port_name} {
  set flops {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
      } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $flops
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Beside the seq_frame_active register, which ECO 1 uses, and beside each
# receiver's input stage, where ECO 2 detects over-range samples
set flops [port_flops $block seq_frame_active]
if {![llength $flops]} {
  utl::error FLW 941 "no register on seq_frame_active"
}
lappend sites [centre_of $flops]
for {set receiver 0} {$receiver < 4} {incr receiver} {
  set flops {}
  foreach component {i q} {
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend flops {*}[port_flops $block "adc_rx${receiver}_${component}\[$bit\]"]
    }
  }
  if {![llength $flops]} {
    utl::error FLW 942 "no input stage for receiver $receiver"
  }
  lappend sites [centre_of $flops]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Inputs are tied low by one tie cell per group. Gates are dont_touch so that
# no repair sizes or removes them. The flop is left free, because a dont_touch
# flop stops the clock tree builder.
set spare_area 0.0
set spare_gates {}
set index 0
foreach site $sites {
  lassign $site x y
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set prefix [format "spare_%03d" $index]

  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm LO] connect $low
  set cells [list $tie]

  foreach {role master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      switch [[$pin getMTerm] getName] {
        CLK     { $pin connect $clock_net }
        RESET_B { $pin connect [nearest_reset $reset_stages $x] }
        default { $pin connect $low }
      }
    }
    lappend cells $inst
  }

  # Two short rows of cells around the site, legalized later
  set offset 0
  foreach inst $cells {
    set master [$inst getMaster]
    set row [expr {$offset > 17 * $dbu ? 1 : 0}]
    set column_offset [expr {$row ? $offset - 17 * $dbu : $offset}]
    $inst setLocation [expr {$x + $column_offset}] [expr {$y + $row * [$master getHeight]}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  incr index
  lappend spare_gates {*}[lsearch -all -inline -not -glob [lmap inst $cells {$inst getName}] *_flop]
}

# Supplies first, since global connection skips dont_touch cells
global_connect
foreach name $spare_gates {
  [$block findInst $name] setDoNotTouch 1
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d groups (%d on the grid), %.0f um2, %.2f%% of %.0f um2 of cells" \
  $index $grid_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
