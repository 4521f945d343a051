# ==============================================================================
# held_routing.tcl          Routing of changed nets with the rest held
# ==============================================================================

namespace eval held_routing {}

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

# Nets that the router's report names, less supply and clock nets and nets of
# more than 16 pins, which stay held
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
    if {[dict exists $routing $name] || ([$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 16)} {
      dict set nets $name $net
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] $nets]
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
  # for pin access
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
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
    global_route -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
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
