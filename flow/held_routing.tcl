# ==============================================================================
# held_routing.tcl          Routing of changed nets with the rest held
# ==============================================================================

namespace eval held_routing {
  variable via_in_pin {}
  variable guarded    {}
  variable open_cells {}
  variable free_pins  16
  variable avoid      {}
  variable layers     {}
}

# The stock incremental route left shorts between new wires and routed nets
# that the router would not move, and stopped on DRT-1010 after an
# extraction. Every net outside the changed set is therefore held as a
# special net, with its wires copied into fixed shapes, so that global and
# detailed routing see all of the wiring and route the changed nets alone.
# The held nets' own wires are detached meanwhile, since the router deletes
# the wires of special nets, and attached again unchanged.
proc held_routing::hold {block routing} {
  set held {}
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set fixed [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set point [$shape cget -point]
          odb::dbSBox_create $fixed $via [$point x] [$point y] NONE
        } else {
          odb::dbSBox_create $fixed [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  return $held
}

proc held_routing::release {held} {
  foreach item $held {
    lassign $item net wire
    foreach fixed [$net getSWires] {
      odb::dbSWire_destroy $fixed
    }
    $net clearSpecial
    $wire attach $net
  }
}

# Nets that the router's report names, less supply and clock nets and nets
# of more than free_pins pins, which stay held
proc held_routing::violations {block path routing} {
  set nets [dict create]
  if {![file exists $path]} {
    return [list 0 $nets]
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {found name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[dict exists $routing $name] || ([$net getSigType] eq "SIGNAL" && $pins <= $held_routing::free_pins
        && ![held_routing::is_clock $net])} {
      dict set nets $name $net
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] $nets]
}

# Only the loads decide, because the scan enable leaves are driven by clkbuf
# cells as well and would otherwise stay held
proc held_routing::is_clock {net} {
  foreach pin [$net getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CLK_N GATE GATE_N}
        || [regexp {__(clk|dlclkp|sdlclkp)} [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Routes the nets of the dict (name to net) in up to the given rounds, each
# of at most the given iterations. Violations left by a round are routed
# again in the next, together with the held nets that they touch. Returns
# the violations left and the nets routed.
proc held_routing::route {block routing drc_report rounds iterations} {
  foreach net [dict values $routing] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The held wires already take their share of each layer, and met1 is kept
  # for pin access. A caller may give its own layer range in layers.
  if {$held_routing::layers ne ""} {
    set_routing_layers -signal $held_routing::layers
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  set_global_routing_layer_adjustment met1 0.9
  set_global_routing_layer_adjustment met2 0.2
  set_global_routing_layer_adjustment met3 0.0
  set_global_routing_layer_adjustment met4 0.0

  set rerouted $routing
  for {set round 1} {1} {incr round} {

    # Stored guides and access points are dropped before each round, because
    # the router stops on the access points of held nets (DRT-0300) and on
    # guides of nets that it does not route (DRT-0218)
    foreach net [$block getNets] {
      $net clearGuides
    }
    foreach inst [$block getInsts] {
      foreach pin [$inst getITerms] {
        $pin clearPrefAccessPoints
      }
    }

    set held [held_routing::hold $block $routing]
    puts "held_routing: round $round, [dict size $routing] nets routed, [llength $held] held"
    set guards [held_routing::guard $block $held_routing::guarded $routing]
    global_route -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1 {*}$held_routing::via_in_pin
    foreach guard $guards {
      odb::dbObstruction_destroy $guard
    }
    held_routing::release $held
    lassign [held_routing::violations $block $drc_report $routing] count routing
    puts "held_routing: round $round left $count violations on [dict size $routing] nets"
    if {!$count || $round == $rounds} break
    foreach net [dict values $routing] {
      dict set rerouted [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return [list $count $rerouted]
}

# ------------------------------------------------------------------------------
# li1 of the access vias
# ------------------------------------------------------------------------------

# The li1 of an mcon via is the size of its cut, and the router may place it
# a few nm past the li1 of the pin. Such li1 is part of the base layers, so a
# rerouted pin keeps the li1 of its old via, and new vias are held inside the
# pins (via_in_pin).
proc held_routing::pin_boxes {pin layer} {
  set inst   [$pin getInst]
  lassign [$inst getLocation] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach mpin [[$pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      switch [$inst getOrient] {
        R0   {lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
        MX   {lappend boxes [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
        MY   {lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
        R180 {lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
        default {return {}}
      }
    }
  }
  return $boxes
}

proc held_routing::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc held_routing::inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# li1 boxes of the mcon vias in a net's wire
proc held_routing::via_boxes {net layer} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} continue
      set point [$shape cget -point]
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $layer} {
          lappend boxes [list [expr {[$point x] + [$part xMin]}] [expr {[$point y] + [$part yMin]}] \
                              [expr {[$point x] + [$part xMax]}] [expr {[$point y] + [$part yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# Pin and li1 box of every access via of the nets that reach past the pin.
# The dict gives a net's pins before an edit, since a via stays where the
# pin lies after the pin has moved to another net.
proc held_routing::outside_vias {block nets {old_pins {}}} {
  set layer [[$block getTech] findLayer li1]
  set found {}
  foreach net $nets {
    set pins [$net getITerms]
    if {[dict exists $old_pins [$net getName]]} {
      set pins [lsort -unique [concat $pins [dict get $old_pins [$net getName]]]]
    }
    foreach box [held_routing::via_boxes $net $layer] {
      foreach pin $pins {
        set shapes [held_routing::pin_boxes $pin $layer]
        set touching 0
        set within 0
        foreach shape $shapes {
          if {[held_routing::overlaps $box $shape]} {
            set touching 1
          }
          if {[held_routing::inside $box $shape]} {
            set within 1
          }
        }
        if {$touching && !$within} {
          lappend found [list [[$pin getInst] getName] [[$pin getMTerm] getName] $box]
        }
      }
    }
  }
  return $found
}

# Puts back the li1 of old vias that no via of the pin's net now covers
proc held_routing::restore_li1 {block vias} {
  set layer [[$block getTech] findLayer li1]
  set restored 0
  foreach item $vias {
    lassign $item inst_name mterm_name box
    set pin [[$block findInst $inst_name] findITerm $mterm_name]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "held_routing: no wire on $inst_name/$mterm_name for the li1 of its old via"
      continue
    }
    if {$box in [held_routing::via_boxes $net $layer]} continue
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    $encoder end
    incr restored
  }
  return $restored
}

# ------------------------------------------------------------------------------
# Antenna guards
# ------------------------------------------------------------------------------

# A long wire that reaches a small gate on one layer breaks the antenna rule
# on that layer, and the router drops the jumpers of the global route. Each
# guarded pin is therefore ringed by blockages on every routing layer below
# the top one, so that its wire enters the ring on the top layer, which is
# made last. A ring grows over any cell with a routed pin under it, to keep
# that pin reachable. A ring that would enclose the driver of a net with
# open loads far away is dropped, because those loads would lose the
# driver's diffusion on the lower layers. A ring over one of the avoid boxes
# (places where a wire ran into a ring in an earlier session) is dropped as
# well. The blockages are removed after detailed routing.
proc held_routing::guard {block pins routing {margin 2.0} {width 1.0}} {
  set guards {}
  if {![llength $pins]} {
    return $guards
  }
  set tech   [$block getTech]
  set dbu    [$block getDefUnits]
  set margin [expr {round($margin * $dbu)}]
  set width  [expr {round($width * $dbu)}]
  set layers {}
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top    [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] < $top} {
      lappend layers $layer
    }
  }
  set cells {}
  foreach net [dict values $routing] {
    foreach pin [$net getITerms] {
      lappend cells [$pin getInst]
    }
  }
  set cells [lsort -unique $cells]

  set dropped 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    set hole [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set pass 0} {$pass < 8} {incr pass} {
      lassign $hole x0 y0 x1 y1
      set ring [list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]]
      set grown 0
      foreach cell $cells {
        set box [$cell getBBox]
        set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[held_routing::overlaps $cell_box $ring] && ![held_routing::inside $cell_box $hole]} {
          if {$cell in $held_routing::open_cells} {
            set hole {}
            break
          }
          set hole [list [expr {min($x0, [$box xMin] - $margin)}] [expr {min($y0, [$box yMin] - $margin)}] \
                         [expr {max($x1, [$box xMax] + $margin)}] [expr {max($y1, [$box yMax] + $margin)}]]
          lassign $hole x0 y0 x1 y1
          set grown 1
        }
      }
      if {!$grown || $hole eq ""} break
    }
    if {$hole eq ""} {
      puts "held_routing: no guard on [[$pin getInst] getName]/[[$pin getMTerm] getName], beside an open driver"
      incr dropped
      continue
    }
    lassign $hole x0 y0 x1 y1
    set ring [list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]]
    set blocked 0
    foreach box $held_routing::avoid {
      if {[held_routing::overlaps $box $ring] && ![held_routing::inside $box $hole]} {
        set blocked 1
      }
    }
    if {$blocked} {
      puts "held_routing: no guard on [[$pin getInst] getName]/[[$pin getMTerm] getName], a wire ran into its ring before"
      incr dropped
      continue
    }
    foreach layer $layers {
      foreach {a b c d} [list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] $y0 \
                              [expr {$x0 - $width}] $y1 [expr {$x1 + $width}] [expr {$y1 + $width}] \
                              [expr {$x0 - $width}] $y0 $x0 $y1 \
                              $x1 $y0 [expr {$x1 + $width}] $y1] {
        lappend guards [odb::dbObstruction_create $block $layer $a $b $c $d]
      }
    }
  }
  puts "held_routing: [expr {[llength $pins] - $dropped}] pins guarded by [llength $guards] blockages, $dropped left open"
  return $guards
}

# ------------------------------------------------------------------------------
# Wires under changed cells
# ------------------------------------------------------------------------------

# Boxes of a placed cell's pins and obstructions on one layer, in the
# design's coordinates
proc held_routing::cell_boxes {inst layer} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width  [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  lappend shapes {*}[$master getObstructions]
  set boxes {}
  foreach box $shapes {
    if {[$box getTechLayer] ne $layer} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
      R0   {lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
      MX   {lappend boxes [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
      MY   {lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
      R180 {lappend boxes [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
      default {error "held_routing: [$inst getName] has orientation [$inst getOrient]"}
    }
  }
  return $boxes
}

# Nets outside the routing dict whose wires on the layer come within the
# layer's spacing of a pin or obstruction of the given cells. A cell that
# repair has resized or added can lie under such a held wire, which the
# router would leave in place as a short (run B0-1, met1 under a resized
# driver). Returns a dict of name to net.
proc held_routing::covered {block insts routing {layer_name met1}} {
  set layer   [[$block getTech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  set targets {}
  foreach inst $insts {
    foreach box [held_routing::cell_boxes $inst $layer] {
      lassign $box x0 y0 x1 y1
      lappend targets [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
  }
  set found [dict create]
  if {![llength $targets]} {
    return $found
  }
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} continue
          set point [$shape cget -point]
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] eq $layer} {
              lappend boxes [list [expr {[$point x] + [$part xMin]}] [expr {[$point y] + [$part yMin]}] \
                                  [expr {[$point x] + [$part xMax]}] [expr {[$point y] + [$part yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box $boxes {
      foreach target $targets {
        if {[held_routing::overlaps $box $target]} {
          dict set found [$net getName] $net
          break
        }
      }
      if {[dict exists $found [$net getName]]} break
    }
  }
  return $found
}
