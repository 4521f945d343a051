# ==============================================================================
# macros.tcl                SRAM row along the south edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# ------------------------------------------------------------------------------
# Macro order
# ------------------------------------------------------------------------------

# Receiver 0 at the west end, bank 0 then bank 1 of each receiver
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^gen_slice\\?\[(\d+)\\?\]\.u_slice\.u_bank\.u_sram(\d)\.u_macro$} [$inst getName] -> receiver bank]} {
    utl::error FLW 911 "unexpected macro [$inst getName]"
  }
  lappend srams [list [expr {2 * $receiver + $bank}] $bank $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8 || [lindex $srams end 0] != 7} {
  utl::error FLW 912 "expected eight SRAMs, two for each of four receivers"
}

# ------------------------------------------------------------------------------
# Row geometry
# ------------------------------------------------------------------------------

set master [[lindex $srams 0 2] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set site_width  0.46
set row_height  2.72

# Every macro face has pins, so the channels are 80 um wide. What is left of
# the core width goes to the two ends. Ends too narrow for tapped rows are
# closed up, with the macros flush at the core edge.
set channel 80.0
set end_space [expr {($core_width - 8 * $sram_width - 7 * $channel) / 2}]
if {$end_space < 20.0} {
  set end_space 0.0
  set channel [expr {($core_width - 8 * $sram_width) / 7}]
}

# The south channel holds the ADC pin registers and the port 0 wiring. Its
# height is the first row boundary from 60 um on that puts the macro top edge
# close to 0.8 um above a multiple of 6.9 um, which global routing has taken
# without overflow at the macros' north face.
set best_error 1e9
for {set row 22} {$row <= 30} {incr row} {
  set bottom [expr {$row * $row_height}]
  if {$bottom < 60.0} continue
  set top [expr {$core_y0 + $bottom + $sram_height}]
  set error [expr {abs(fmod($top - 0.8, 6.9))}]
  set error [expr {min($error, 6.9 - $error)}]
  if {$error < $best_error - 0.2} {
    set best_error $error
    set south_channel $bottom
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Bank 1 is mirrored, so that the two port 1 address faces of a pair meet in
# the channel over the receiver's ADC pins, and the port 0 faces of
# neighbouring pairs share the channel between them.
set macro_pitch [expr {$sram_width + $channel}]
foreach entry $srams {
  lassign $entry slot bank inst
  set x [expr {$core_x0 + $end_space + $slot * $macro_pitch}]
  set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
  set y [expr {$core_y0 + $south_channel}]
  $inst setOrient [expr {$bank == 0 ? "R0" : "MY"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "macros: %-48s %-2s at %9.2f %7.2f" [$inst getName] [$inst getOrient] $x $y]
}
puts [format "macros: channels %.2f um, ends %.2f um, south channel %.2f um, top edge %.2f um off the 6.9 um grid plus 0.8" \
  $channel $end_space $south_channel $best_error]
