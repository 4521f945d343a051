# ==============================================================================
# route_split.tcl           Late, heavily loaded clock buffers split in two
# ==============================================================================

# The tree step balances on placement parasitics. Once routed, a tree buffer
# whose wire is long and whose loads are many can take 0.6 to 0.7 ns at ss,
# where most take about 0.5, and the sinks below it then come late. The
# clock pads of the repair stage only delay early leaves, so such a late
# branch sets how far they must go, and a port register on it cannot be
# brought back to its group's mean.
#
# Where a variant sets CLOCK_SPLIT_GOAL (ns), each clock buffer with at least
# four loads whose sinks come on average more than that after the mean of
# all clk pins at ss, and whose own stage (input pin to its latest load)
# takes more than CLOCK_SPLIT_DELAY (ns) at ss, gets a twin of its own cell
# beside it, fed by the same net. The loads are cut in two halves across
# the longer side of their bounding box, and the twin drives the upper half,
# so that each cell drives half the wire. Candidates are judged on the
# extraction of the routed database, all before any split, and the changed
# nets are routed in this session. The repair stage then works from a new
# extraction of the result.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

if {[setting CLOCK_SPLIT_GOAL ""] eq ""} {
  puts "route_split: CLOCK_SPLIT_GOAL is not set, no buffer is split"
  puts "route_split: done"
  return
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_trunk.odb 5_route.sdc
source [file join [file dirname [info script]] held_routing.tcl]
source /opt/signoff/sdc.tcl
set ::clock_check_procs_only 1
source [file join [file dirname [info script]] .. scripts check_clocks.tcl]

set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_$corner.spef
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc sta_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# Clock arrival at ss of a database pin, or an empty string where clk does
# not reach it
proc arrival {term} {
  set pin [get_pins [sta_name "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} { return "" }
  return [dict get $times clk slow]
}

# The clock input of a tree cell: a buffer's A or a clock gate's CLK
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}

set goal      [expr {[setting CLOCK_SPLIT_GOAL 0] * 1e-9}]
set stage_cap [expr {[setting CLOCK_SPLIT_DELAY 0.55] * 1e-9}]

# Sinks by the tree cells above them
set clock_sinks [::clock_check::sinks clk]
set sinks [dict get $clock_sinks arrival]
set all [lmap {pin times} $sinks { dict get $times slow }]
set middle [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
puts "route_split: clk skew at ss [ns [expr {$latest - $earliest}]] ns, [ns $earliest] to [ns $latest] ns, mean\
  [ns $middle] ns"
set below [dict create]
dict for {pin times} $sinks {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    dict lappend below [$inst getName] [dict get $times slow]
    set input [clock_input $inst]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
}

# Candidates
set candidates {}
dict for {name times} $below {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__clkbuf_* $master]} continue
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$mean <= $middle + $goal} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  if {[llength $loads] < 4} continue
  set start [arrival [clock_input $inst]]
  set last -1
  foreach term $loads {
    set time [arrival $term]
    if {$time ne ""} { set last [expr {max($last, $time)}] }
  }
  if {$start eq "" || $last < 0} continue
  set stage [expr {$last - $start}]
  if {$stage <= $stage_cap} {
    puts "route_split: $name, [llength $times] sinks [ns [expr {$mean - $middle}]] ns after the mean, stage\
      [ns $stage] ns, left alone"
    continue
  }
  lappend candidates [list $name $mean $stage [llength $times] [llength $loads]]
}
puts "route_split: [llength $candidates] buffers with sinks more than [ns $goal] ns after the mean on average and a stage\
  over [ns $stage_cap] ns"

# Splits
remove_fillers
set changed {}
set routing [dict create]
set count 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  lassign $entry name mean stage sink_count load_count
  set inst [$block findInst $name]
  set net [[$inst findITerm X] getNet]
  set feed [[clock_input $inst] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list $term $x $y]
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]

  set twin [odb::dbInst_create $block [$inst getMaster] clock_late_$count]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setOrient [$inst getOrient]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block clock_late_net_$count]
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $twin_net setNonDefaultRule [$net getNonDefaultRule] }
  [$twin findITerm A] connect $feed
  [$twin findITerm X] connect $twin_net
  foreach load [lrange $loads $half end] {
    set term [lindex $load 0]
    $term disconnect
    $term connect $twin_net
  }
  incr count
  lappend changed $twin
  foreach changed_net [list $net $twin_net $feed] {
    dict set routing [$changed_net getName] $changed_net
  }
  puts "route_split: $name, [llength $loads] loads over $sink_count sinks [ns [expr {$mean - $middle}]] ns after the\
    mean, stage [ns $stage] ns, [expr {[llength $loads] - $half}] loads to [$twin getName]"
}
global_connect

# Only the twins may move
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

set report $::env(REPORTS_DIR)/5_4_route_split_drc.rpt
file delete $report
set routed [dict create]
if {[dict size $routing]} {
  lassign [held_routing::route $block $routing $report 1 30] violations routed
  puts "route_split: $count buffers split, [dict size $routed] nets routed, $violations routing violations left"
}
puts "route_split: [check_antennas] nets over the antenna rule"

orfs_write_db $::env(RESULTS_DIR)/5_4_route_split.odb
set channel [open $::env(RESULTS_DIR)/5_4_route_split.nets w]
puts $channel [join [lsort [dict keys $routed]] \n]
close $channel
puts "route_split: done"
