# ==============================================================================
# pdn.tcl                   Power grid of the correlator bank strip
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# Global connection skips dont_touch cells, so the revision ties are released
# for it and held again after
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}

global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Channel positions
# ------------------------------------------------------------------------------

# The met4 straps repeat at a tenth of the macro pitch, aligned so that one
# VDD and VSS pair runs up the middle of every channel between SRAMs.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set srams [lsort -integer -index 0 $srams]
set macro_pitch    [expr {double([lindex $srams 1 0] - [lindex $srams 0 0]) / $dbu}]
set channel_centre [expr {([lindex $srams 0 1] + [lindex $srams 1 0]) / 2.0 / $dbu - double([$core xMin]) / $dbu}]

set met4_width   1.6
set met4_spacing 1.7
set met4_pitch   [format %.2f [expr {$macro_pitch / 10.0}]]
set met4_offset  [format %.2f [expr {fmod($channel_centre - $met4_spacing / 2 - $met4_width, $met4_pitch)}]]

# ------------------------------------------------------------------------------
# Met5 sizing
# ------------------------------------------------------------------------------

# The east edge has no pins, so each met5 strap is fed from its west end
# alone. About 150 um of met5 per net keeps the drop along the 4.6 mm strip
# near 22 mV at 50 mA.
set met5_total 150.0
set met5_width 10.0
set met5_count [expr {int(ceil($met5_total / $met5_width))}]
set met5_pitch   [format %.2f [expr {floor($core_height / $met5_count / 0.02) * 0.02}]]
set met5_spacing [format %.2f [expr {$met5_pitch / 2 - $met5_width}]]
set met5_offset  [format %.2f [expr {($met5_pitch - 2 * $met5_width) / 4}]]

puts [format "pdn: met4 %.2f um pitch at %.2f, met5 %d x %.1f um per net at %.2f um pitch" \
  $met4_pitch $met4_offset $met5_count $met5_width $met5_pitch]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_spacing \
  -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $met5_spacing \
  -pitch $met5_pitch -offset $met5_offset -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs' own met4 supply rings are joined to the met5 straps that cross
# them. No core strap enters the macro or its halo.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {10.0 5.0 10.0 5.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
