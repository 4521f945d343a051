# ==============================================================================
# check_floorplan.tcl       Floorplan and scan targets on the placed design
# ==============================================================================
#
# openroad -exit scripts/check_floorplan.tcl, with RESULTS_DIR set by the flow.
# CHECK_DB names another placed database, CHECK_FLOORPLAN_DB another floorplan.

set results   $::env(RESULTS_DIR)
set placed    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_3_place_gp.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set misses 0
set opens  0

# A miss that stands in the pending list (signoff/pending or tb/pending, as
# the project keeps it) under check_floorplan/LEVEL/ITEM is open rather than
# failed. LEVEL is CHECK_FLOORPLAN_LEVEL (rcb by default), and ITEM is the
# check's name with underscores. A listed item that passes fails the check,
# since its row must go.
set level   [expr {[info exists ::env(CHECK_FLOORPLAN_LEVEL)] ? $::env(CHECK_FLOORPLAN_LEVEL) : "rcb"}]
set listed  {}
set root [file join [file dirname [file normalize [info script]]] ..]
foreach pending [list [file join $root signoff pending] [file join $root tb pending]] {
  if {![file exists $pending]} continue
  set stream [open $pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp "^check_floorplan/$level/(\\S+)\\s+(.+)$" $line -> item reason]} {
      dict set listed $item $reason
    }
  }
  close $stream
}

proc result {what ok detail} {
  global misses opens listed
  set item [string map {" " _} $what]
  if {$ok && [dict exists $listed $item]} {
    puts "check_floorplan: MISS $what passes ($detail) but stands in the pending list"
    incr misses
  } elseif {$ok} {
    puts "check_floorplan: pass $what ($detail)"
  } elseif {[dict exists $listed $item]} {
    puts "check_floorplan: OPEN $what ($detail), pending: [dict get $listed $item]"
    incr opens
  } else {
    puts "check_floorplan: MISS $what ($detail)"
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

# Cells and macros over the core, taps left out, within a point of 46%
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDefUnits]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
result "utilization at the floorplan" [expr {abs($utilization - 46.0) <= 1.0}] \
  [format "%.1f%% of %.0f x %.0f um, target 46%%" $utilization [um [$core dx]] [um [$core dy]]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result "outline aspect" [expr {abs($aspect - 5.0) <= 0.1}] [format "%.2f, target 5" $aspect]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $placed
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Macro order and orientation
# ------------------------------------------------------------------------------

# One row along the south side, receiver 0 at the west end, bank 0 in R0 and
# bank 1 mirrored
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
set order_ok [expr {[llength $srams] == 8}]
set orient_ok 1
set row_ok 1
set names {}
set slot 0
foreach entry $srams {
  set inst [lindex $entry 1]
  set receiver [expr {$slot / 2}]
  set bank [expr {$slot % 2}]
  if {[string map {"\\" ""} [$inst getName]] ne "gen_slice\[$receiver\].u_slice.u_bank.u_sram$bank.u_macro"} {
    set order_ok 0
  }
  if {[$inst getOrient] ne [expr {$bank ? "MY" : "R0"}]} {
    set orient_ok 0
  }
  if {[[$inst getBBox] yMin] != [[[lindex $srams 0 1] getBBox] yMin]} {
    set row_ok 0
  }
  lappend names "[$inst getName]:[$inst getOrient]"
  incr slot
}
result "macro order" $order_ok "[llength $srams] SRAMs west to east, receiver 0 first, bank 0 before bank 1"
result "macro orientation" $orient_ok "bank 0 R0, bank 1 MY"

set first [[lindex $srams 0 1] getBBox]
set south_channel [um [expr {[$first yMin] - [$core yMin]}]]
set channels {}
for {set index 1} {$index < [llength $srams]} {incr index} {
  lappend channels [um [expr {[[[lindex $srams $index 1] getBBox] xMin] - [[[lindex $srams $index-1 1] getBBox] xMax]}]]
}
set narrowest [tcl::mathfunc::min {*}$channels]
result "macro row" [expr {$row_ok && $south_channel >= 60.0 && $narrowest >= 60.0}] \
  [format "one row, south channel %.1f um, channels %.1f to %.1f um, at least 60" $south_channel $narrowest [tcl::mathfunc::max {*}$channels]]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row and no cell within 10 um of a macro's east or west face, or 5 um of
# its north or south face
set halo_x [expr {round(10.0 * $dbu)}]
set halo_y [expr {round(5.0 * $dbu)}]
set intruders {}
set keepouts {}
foreach entry $srams {
  set box [[lindex $entry 1] getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc overlaps {box keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 1
    }
  }
  return 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
    lappend intruders "row [$row getName]"
  }
}

# Cells count once they are legalized, since global placement may still
# spread them over the keep-outs
set row_height [expr {round(2.72 * $dbu)}]
set legal 1
foreach inst [lrange [$block getInsts] 0 2000] {
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
}
set cells_checked [expr {$legal ? "cells" : "cells not yet legalized, not checked"}]
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} {
      lappend intruders [$inst getName]
    }
  }
}
result "macro keep-outs" [expr {![llength $intruders]}] \
  "rows and $cells_checked, [llength $intruders] inside 10 um (east, west) or 5 um (north, south) of a macro [lrange $intruders 0 4]"

# ------------------------------------------------------------------------------
# Pin sides and layers
# ------------------------------------------------------------------------------

set west_ports {clk rst_n pclk presetn test_mode scan_en scan_in* scan_out* seq_frame seq_frame_active}
set north_ports {res_* psel penable pwrite paddr* pwdata* prdata* pready pslverr}
set south_ports {adc_rx*}
proc expected_side {name} {
  foreach {side patterns} [list west $::west_ports north $::north_ports south $::south_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return none
}

set wrong {}
set signal_count 0
set supply_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      if {$supply} {
        incr supply_count
        if {$side ne "west" || $layer ne "met5"} {
          lappend wrong "$name $layer $side"
        }
      } else {
        incr signal_count
        if {$side ne [expected_side $name] || $layer ni {met2 met3}} {
          lappend wrong "$name $layer $side, expected [expected_side $name]"
        }
      }
    }
  }
}
result "pin sides" [expr {![llength $wrong]}] \
  "$signal_count signal pins on met2 or met3 by side, $supply_count supply pins on met5 at the west edge, none east; [llength $wrong] wrong [lrange $wrong 0 4]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals on met1 to met4 in the flow's settings, met5 for the supply alone
set min_layer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "unset"}]
set max_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
set signal_met5 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getName] eq "met5"} {
      incr signal_met5
      break
    }
  }
}
set supply_met5 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        incr supply_met5
      }
    }
  }
}
result "routing layers" [expr {$min_layer eq "met1" && $max_layer eq "met4" && !$signal_met5 && $supply_met5 > 0}] \
  "signals $min_layer to $max_layer, $signal_met5 signal nets on met5, $supply_met5 supply shapes on met5"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every flip-flop is a scan flip-flop. Clock gates are integrated cells.
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set cell [$master getName]
  if {[regexp {__s(e)?df} $cell]} {
    incr scan
  } elseif {[regexp {__(df|edf)} $cell]} {
    lappend plain "[$inst getName] ($cell)"
  }
}
result "scan flops" [expr {$scan > 0 && ![llength $plain]}] \
  "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
  puts "check_floorplan: FAIL ($misses missed)"
  exit 1
}
if {$opens} {
  puts "check_floorplan: OPEN ($opens listed as pending)"
  exit 0
}
puts "check_floorplan: PASS"
