# ==============================================================================
# route_repair.tcl          Electrical repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] held_routing.tcl]

set block [ord::get_db_block]

# The diodes of the detailed router's antenna rounds come after the last
# design repair and can take a long net over the slew and capacitance limits
# at ss. Repair reads the extraction of the routed nets.
read_spef -corner slow $::env(RESULTS_DIR)/5_route_slow.spef
report_check_types -max_slew -max_capacitance -violators
set antennas_before [check_antennas]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc net_pins {net} {
  lsort [lmap term [$net getITerms] { $term getName }]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

remove_fillers
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# No margin: a margin resized two more drivers whose larger pins then lay
# under a held met1 wire of another net, which one round cannot move
repair_design -slew_margin 0 -cap_margin 0

# New and resized cells, and the nets whose pins changed or belong to them
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
}
set routing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set routing $name $net
  }
}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set routing [$net getName] $net }
  }
}
puts "route_repair: [llength $changed] cells added or resized, [dict size $routing] nets to route"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Only the new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

if {[dict size $routing]} {
  # One round only: a second round, with the held neighbours of the first
  # round's shorts set free, stopped on DRT-0218 (a guide not connected to
  # its net) on a trial
  lassign [held_routing::route $block $routing $::env(REPORTS_DIR)/5_route_repair_drc.rpt 1 30] violations routed
  puts "route_repair: [dict size $routed] nets routed, $violations routing violations left"
  if {$violations} {
    puts "route_repair: FAIL $violations routing violations"
    exit 1
  }
}
set antennas_after [check_antennas]
if {$antennas_after > $antennas_before} {
  puts "route_repair: FAIL $antennas_after nets over the antenna rule against $antennas_before before"
  exit 1
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "route_repair: done"
