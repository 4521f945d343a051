# ==============================================================================
# floorplan.tcl             Die and core of the correlator bank strip
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Synthesized area
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them
# before placement
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {__(e?)df} [$master getName] {__s\1df} scan_name] && [$db findMaster $scan_name] ne "NULL"} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------

# Starting utilization counts cells and macros over the core. The strip is
# five times as wide as it is high.
set utilization 0.46
set aspect      5.0
set site_width  0.46
set row_height  2.72

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]

# A drop-in revision keeps the outline of the slot that A0 was built for, so
# its core is given rather than sized from its own cells
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  set aspect      [expr {$core_width / $core_height}]
}

# The macro row needs eight SRAMs with at least 60 um channels, and the logic
# band above it at least 300 um.
set sram_width  479.78
set sram_height 397.5
if {$core_width < 8 * $sram_width + 7 * 60.0} {
  utl::error FLW 901 "core width $core_width um leaves no room for the SRAM channels"
}
if {$core_height < 60.0 + $sram_height + 300.0} {
  utl::error FLW 902 "core height $core_height um leaves no room for the logic band"
}

# The ring between die and core holds the pins. It is a whole number of sites
# and rows, so that the site grid counts from the die origin too.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f, aspect %.1f" \
  $cell_area $macro_area $utilization $aspect]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height]

# ------------------------------------------------------------------------------
# Revision ties
# ------------------------------------------------------------------------------

# Tie cells placed by the RTL carry the revision code, which a metal change
# alters by moving their connections. Tie repair must neither merge nor clone
# them, so they are kept apart from the ties that synthesis added.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [string first "." [$inst getName]] >= 0} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
puts "floorplan: $revision_ties revision tie cells set dont_touch"
