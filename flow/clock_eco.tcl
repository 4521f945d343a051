# ==============================================================================
# clock_eco.tcl             Repair stage trial with clock pads
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] held_routing.tcl]
source /opt/signoff/sdc.tcl
set ::clock_check_procs_only 1
source [file join [file dirname [info script]] .. scripts check_clocks.tcl]

set block [ord::get_db_block]

# The diodes of the detailed router's antenna rounds come after the last
# design repair and can take a long net over the slew and capacitance limits
# at ss. Repair reads the extraction of the routed nets.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_$corner.spef
}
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

# ------------------------------------------------------------------------------
# Clock pads
# ------------------------------------------------------------------------------

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc sta_pin {inst pin} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  return [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
}

proc sta_inst {inst} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times clk slow]
}

# Worst hold slack at ff of the paths launched from a set of clock pins
proc hold_from {pins} {
  set paths [find_timing_paths -from $pins -path_delay min -group_path_count 1 -scenes fast]
  if {![llength $paths]} { return 1 }
  return [[lindex $paths 0] slack]
}

# Slow-corner arrivals of the clk sinks, SRAM clock pins included, by leaf
set leaves [dict create]
dict for {pin times} [dict get [::clock_check::sinks clk] arrival] {
  dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] [dict get $times slow]
}
set all [concat {*}[dict values $leaves]]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
puts "clock_eco: clk skew at ss [ns [expr {$latest - $earliest}]] ns, [ns $earliest] to [ns $latest] ns"

# The tree step balances on placement parasitics, which price every clock
# wire as met3, and the sparse leaves came out up to 0.3 ns earlier once
# routed. Each leaf whose first pin arrives more than the goal ahead of the
# latest pin gets one pad ahead of its buffer: the smallest cell that brings
# it within the goal without passing the latest pin, or failing that the
# largest that does not pass it. A cell that leaves the paths launched from
# the leaf under the hold margin at ff is not used. Only the functional
# mode is loaded here, so shift hold is left to sign-off.
set goal [expr {0.66e-9}]
set hold_margin [expr {0.08e-9}]
set floor [expr {$latest - $goal}]
set cells {clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s25_1}
set pads 0
dict for {net times} $leaves {
  set first [tcl::mathfunc::min {*}$times]
  set last  [tcl::mathfunc::max {*}$times]
  if {$first >= $floor} continue
  set dbnet [$block findNet [string map {[ \\[ ] \\]} $net]]
  if {$dbnet eq "NULL"} { set dbnet [$block findNet $net] }
  set driver ""
  set sinks {}
  foreach term [$dbnet getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      lappend sinks [sta_pin [$term getInst] [[$term getMTerm] getName]]
    }
  }
  if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
    puts "clock_eco: $net has no clock buffer driver, left alone"
    continue
  }
  set probe [lindex $sinks 0]
  set start [slow_arrival $probe]
  set low  [expr {$floor - $first}]
  set high [expr {$latest - $last}]
  set location [$driver getLocation]
  insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $cells 0] -load_pins [sta_pin $driver A] \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name clock_repair_pad -net_name clock_repair_net

  # The tool appends its own count to both names
  set pad [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  set best ""
  set best_gain 0
  foreach cell $cells {
    replace_cell [sta_inst $pad] sky130_fd_sc_hd__$cell
    set gain [expr {[slow_arrival $probe] - $start}]
    if {$gain > $high || [hold_from $sinks] < $hold_margin} continue
    if {$best eq "" || ($best_gain < $low && $gain > $best_gain) || ($gain >= $low && $gain < $best_gain)} {
      set best $cell
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    puts "clock_eco: $net from [ns $first] ns, no pad keeps the latest pin and the hold margin"
    set term [$driver findITerm A]
    set pad_net [$term getNet]
    $term disconnect
    $term connect [[$pad findITerm A] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    continue
  }
  replace_cell [sta_inst $pad] sky130_fd_sc_hd__$best
  incr pads
  puts "clock_eco: $net, [llength $times] pins from [ns $first] ns, pad $best of [ns $best_gain] ns"
}
puts "clock_eco: $pads clock pads"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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
puts "clock_eco: [llength $changed] cells added or resized, [dict size $routing] nets to route"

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
  puts "clock_eco: [dict size $routed] nets routed, $violations routing violations left"
  if {$violations} {
    puts "clock_eco: FAIL $violations routing violations"
    exit 1
  }
}
set antennas_after [check_antennas]
if {$antennas_after > $antennas_before} {
  puts "clock_eco: FAIL $antennas_after nets over the antenna rule against $antennas_before before"
  exit 1
}

orfs_write_db $::env(RESULTS_DIR)/5_route_pads.odb
puts "clock_eco: done"
