# ==============================================================================
# pins.tcl                  Signal pins by edge, from the SRAM row
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Place a list of ports in order along one edge, from a start coordinate.
# Pins stand on every fourth track of their layer.
proc place_edge {ports edge start} {
  set block [ord::get_db_block]
  set die_height [expr {double([[$block getDieArea] dy]) / [$block getDefUnits]}]
  set pin_step 4
  if {$edge eq "south" || $edge eq "north"} {
    set track [expr {round(($start - 0.23) / 0.46)}]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    foreach port $ports {
      place_pin -pin_name $port -layer met2 -location [list [expr {0.23 + $track * 0.46}] $y] \
        -pin_size {0.28 2.0} -force_to_die_boundary
      incr track $pin_step
    }
  } else {
    set track [expr {round(($start - 0.34) / 0.68)}]
    foreach port $ports {
      place_pin -pin_name $port -layer met3 -location [list 0.0 [expr {0.34 + $track * 0.68}]] \
        -pin_size {2.0 0.3} -force_to_die_boundary
      incr track $pin_step
    }
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ------------------------------------------------------------------------------
# South edge: ADC samples
# ------------------------------------------------------------------------------

# Each receiver's samples enter under the channel between its two banks,
# I then Q, so that its input stage sits under its own SRAM pair.
set south_pitch [expr {4 * 0.46}]
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_slice\\?\[(\d+)\\?\]\.u_slice\.u_bank\.u_sram(\d)\.u_macro$} [$inst getName] -> receiver bank]} {
    dict set banks $receiver $bank $inst
  }
}
for {set receiver 0} {$receiver < 4} {incr receiver} {
  if {![dict exists $banks $receiver 0] || ![dict exists $banks $receiver 1]} {
    utl::error FLW 921 "SRAM pair of receiver $receiver not found"
  }
  set bank0 [dict get $banks $receiver 0]
  set bank1 [dict get $banks $receiver 1]
  set centre [expr {([[$bank0 getBBox] xMax] + [[$bank1 getBBox] xMin]) / 2.0 / $dbu}]
  set ports [concat [bus adc_rx${receiver}_i 6] [bus adc_rx${receiver}_q 6]]
  place_edge $ports south [expr {$centre - ([llength $ports] - 1) * $south_pitch / 2}]
}

# ------------------------------------------------------------------------------
# North edge: APB at the west end, results at the centre
# ------------------------------------------------------------------------------

set apb_ports [concat psel penable pwrite [bus paddr 12] [bus pwdata 32] [bus prdata 32] pready pslverr]
place_edge $apb_ports north [expr {double([$core xMin]) / $dbu + 20.0}]

set result_ports [concat res_valid res_ready res_frame res_last [bus res_gate 6] [bus res_rx 2] \
  [bus res_tx 2] [bus res_i 18] [bus res_q 18]]
place_edge $result_ports north [expr {$die_width / 2 - ([llength $result_ports] - 1) * $south_pitch / 2}]

# ------------------------------------------------------------------------------
# West edge: clocks, resets, scan and sequencer
# ------------------------------------------------------------------------------

# The group is centred on the logic band, where the clock trunk starts
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set band_centre [expr {($macro_top + [$core yMax]) / 2.0 / $dbu}]
set west_ports [concat clk rst_n pclk presetn test_mode scan_en [bus scan_in 8] [bus scan_out 8] \
  seq_frame seq_frame_active]
set west_pitch [expr {4 * 0.68}]
place_edge $west_ports west [expr {$band_centre - ([llength $west_ports] - 1) * $west_pitch / 2}]

# ------------------------------------------------------------------------------
# Completeness
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 922 "pins without a place: $unplaced"
}
puts "pins: [llength [$block getBTerms]] pins placed"
