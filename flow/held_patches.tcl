# ==============================================================================
# held_patches.tcl          The router's patches in the held wiring (A1 only)
# ==============================================================================
#
# The detailed router writes its patches (minimum-area and notch fills) into
# a net's wire as RECT entries. held_routing::hold copies the held nets' wires
# through dbWirePathItr, which gives paths and vias but no patches, so a new
# wire could be drawn over a patch that the router did not see. This file,
# sourced after held_routing.tcl by the A1 stage alone, wraps the procedure so
# that each held net's patches become fixed shapes as well. A0's stages keep
# held_routing.tcl as it is.
#
# Neither dbWireDecoder::getRect nor dbWireShapeItr can be called from Tcl, so
# the rectangle offsets are read from the wire's raw entries (opcode 14, RECT,
# followed by three operands), and the layer and the point they are relative
# to from the decoder, whose RECT entries come in the same order.

namespace eval held_patches {
  # Raw opcode of a RECT entry in a dbWire, and the decoder's codes
  variable raw_rect    14
  variable decoded_rect 8
  variable decoded_end 12
}

# Patches of a wire as {layer x0 y0 x1 y1}, in database units
proc held_patches::patches {wire} {
  set offsets {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) == $held_patches::raw_rect} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                            [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  if {![llength $offsets]} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  while {[set code [$decoder next]] != $held_patches::decoded_end} {
    if {$code != $held_patches::decoded_rect} continue
    if {[llength $patches] >= [llength $offsets]} {
      error "held_patches: more RECT entries decoded than stored in a wire of [[$wire getNet] getName]"
    }
    lassign [$decoder getPoint] x y
    lassign [lindex $offsets [llength $patches]] dx0 dy0 dx1 dy1
    lappend patches [list [$decoder getLayer] \
                          [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
  }
  if {[llength $patches] != [llength $offsets]} {
    error "held_patches: [llength $offsets] RECT entries stored and [llength $patches] decoded in a wire of [[$wire getNet] getName]"
  }
  return $patches
}

rename held_routing::hold held_routing::hold_paths

# Holds as before, then adds each held net's patches to its fixed shapes. The
# patches are read before the wires are detached.
proc held_routing::hold {block routing} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set patches [held_patches::patches $wire]
    if {[llength $patches]} {
      dict set found [$net getName] $patches
    }
  }
  set held [held_routing::hold_paths $block $routing]
  set added 0
  foreach item $held {
    set net [lindex $item 0]
    if {![dict exists $found [$net getName]]} continue
    set fixed [lindex [$net getSWires] end]
    foreach patch [dict get $found [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $fixed $layer $x0 $y0 $x1 $y1 NONE
      incr added
    }
  }
  puts "held_patches: $added router patches of [dict size $found] nets held"
  return $held
}
