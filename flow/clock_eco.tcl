# ==============================================================================
# clock_eco.tcl             Clock pads on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source /opt/signoff/sdc.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set project [setting CLOCK_ECO_PROJECT [file normalize [file join [file dirname [info script]] ..]]]
set block [ord::get_db_block]
set ::clock_check_procs_only 1
source [file join $project scripts check_clocks.tcl]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set work [file join $::env(RESULTS_DIR) clock_eco]
file mkdir $work

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The router puts long clock wires on met4 where the tree step estimated
# met3, so sparse leaves come out up to 0.3 ns earlier than the tree step
# saw them. The pads are chosen on extracted parasitics.
proc extract {tag} {
  global rules_dir work
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $work/${tag}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $work/${tag}_$corner.spef
  }
}

proc leaves {} {
  set sinks [::clock_check::sinks clk]
  set result {}
  dict for {pin times} [dict get $sinks arrival] {
    set net [sta::get_full_name [get_nets -of_objects [get_pins $pin]]]
    dict lappend result $net [dict get $times slow]
  }
  return $result
}

proc spread {leaves} {
  set all {}
  dict for {net times} $leaves { lappend all {*}$times }
  return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

extract before
set before [leaves]
lassign [spread $before] earliest latest
utl::info FLW 960 "extracted skew at ss [ns [expr {$latest - $earliest}]] ns, [ns $earliest] to [ns $latest] ns"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# Each leaf whose first register arrives more than the goal ahead of the
# latest pin gets one pad ahead of its buffer: the smallest cell that brings
# it within the goal without passing the latest pin, or failing that the
# largest that does not pass it. A cell that takes the hold slack at ff of
# the paths launched from the leaf under the margin is not used. Only the
# functional mode is loaded here, so shift hold is left to sign-off.
set goal [expr {[setting CLOCK_ECO_SKEW 0.55] * 1e-9}]
set floor [expr {$latest - $goal}]
set hold_margin [expr {[setting CLOCK_ECO_HOLD 0.08] * 1e-9}]
set cells {clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s25_1 clkdlybuf4s50_1}

proc sta_pin {inst pin} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  return [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
}

proc sta_inst {inst} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# Worst hold slack at ff of the paths launched by a leaf's registers
proc hold_from {pins} {
  set paths [find_timing_paths -from $pins -path_delay min -group_path_count 1 -scenes fast]
  if {![llength $paths]} { return 1 }
  return [[lindex $paths 0] slack]
}

proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times clk slow]
}

# Fillers out, and the router told which nets are about to change
remove_fillers
global_route -start_incremental

set pads {}
set touched {}
set index 0
dict for {net times} $before {
  set first [tcl::mathfunc::min {*}$times]
  set last  [tcl::mathfunc::max {*}$times]
  if {$first >= $floor} continue
  set dbnet [$block findNet $net]
  if {$dbnet eq "NULL"} { set dbnet [$block findNet [string map {[ \\[ ] \\]} $net]] }
  set driver ""
  set probe ""
  foreach term [$dbnet getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {$probe eq "" && [$term isInputSignal]} {
      set probe [sta_pin [$term getInst] [[$term getMTerm] getName]]
    }
  }
  if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
    utl::warn FLW 961 "$net: driver is no clock buffer, left alone"
    continue
  }
  set input [$driver findITerm A]
  lappend touched [[$input getNet] getName]
  set start [slow_arrival $probe]
  set low  [expr {$floor - $first}]
  set high [expr {$latest - $last}]
  set want [expr {($low + $high) / 2}]
  set location [$driver getLocation]
  set name clock_eco_pad_$index
  insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $cells 0] \
    -load_pins [sta_pin $driver A] \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name $name -net_name clock_eco_net_$index
  incr index

  # The tool appends its own count to both names
  set pad_net [[$driver findITerm A] getNet]
  set pad [[driver_of $pad_net] getInst]
  set name [$pad getName]
  lappend touched [$pad_net getName]
  set launch [lmap term [$dbnet getITerms] {
    if {![$term isInputSignal]} continue
    sta_pin [$term getInst] [[$term getMTerm] getName]
  }]
  set best ""
  set best_gain 0
  foreach cell $cells {
    replace_cell [sta_inst $pad] sky130_fd_sc_hd__$cell
    set gain [expr {[slow_arrival $probe] - $start}]
    if {$gain > $high || [hold_from $launch] < $hold_margin} continue
    if {$best eq "" || ($best_gain < $low && $gain > $best_gain) || ($gain >= $low && $gain < $best_gain)} {
      set best $cell
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    utl::warn FLW 962 "$net: no pad keeps the latest pin and the hold margin, none kept"
    remove_buffers [list [get_full_name [sta_inst $pad]]]
    continue
  }
  replace_cell [sta_inst $pad] sky130_fd_sc_hd__$best
  lappend pads $name
  utl::info FLW 963 "$net: [llength $times] pins from [ns $first] ns, pad $best, [ns [expr {[slow_arrival $probe] - $start}]] ns"
}
utl::info FLW 964 "[llength $pads] clock pads"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# Only the pads may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $pads} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $work/drc.rpt -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_4_clock_eco.odb

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract after
set after [leaves]
lassign [spread $after] earliest latest
utl::info FLW 965 "extracted skew at ss after pads [ns [expr {$latest - $earliest}]] ns, [ns $earliest] to [ns $latest] ns"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "clock_eco: done"
