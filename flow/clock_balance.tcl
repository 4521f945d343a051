# ==============================================================================
# clock_balance.tcl         SRAM clocks and gated branches after the tree
# ==============================================================================

global block
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# clk1 joins the leaf that serves most of its port 1 capture register, and
# the rest of the register moves to that leaf, so that clk1 and the capture
# clock differ only by the leaf's short wire. clk0 is on the south face,
# 400 um away around the macro, so it gets a buffer of its own beside that
# leaf's buffer, placed in the south channel.
set index 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set prefix [string range [$macro getName] 0 end-[string length .u_macro]]
  set capture {}
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst eq $macro || [string first "$prefix." $name] != 0} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lappend capture $clock
    dict incr leaves [[$clock getNet] getName]
  }
  if {[llength $capture] != 32} {
    utl::error FLW 930 "[$macro getName]: [llength $capture] capture flops, 32 expected"
  }

  set leaf_net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  foreach clock $capture {
    if {[$clock getNet] ne $leaf_net} {
      $clock disconnect
      $clock connect $leaf_net
    }
  }
  [$macro findITerm clk1] connect $leaf_net

  set leaf_buffer ""
  foreach pin [$leaf_net getITerms] {
    if {[$pin isOutputSignal]} { set leaf_buffer [$pin getInst] }
  }
  set clock_0 [$macro findITerm clk0]
  set pin [$clock_0 getBBox]
  set master [$leaf_buffer getMaster]
  set write_buffer [odb::dbInst_create $block $master clock_sram_write_buffer_$index]
  $write_buffer setLocation [$pin xMin] [expr {[[$macro getBBox] yMin] - [$master getHeight] * 2}]
  $write_buffer setPlacementStatus PLACED
  set write_net [odb::dbNet_create $block clock_sram_write_$index]
  $write_net setSigType CLOCK
  [$write_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$write_buffer findITerm X] connect $write_net
  $clock_0 connect $write_net
  utl::info FLW 931 "[$macro getName]: clk1 on [$leaf_net getName], clk0 on clock_sram_write_$index, [dict size $leaves] capture leaves before"
  incr index

  # A leaf left with no sink but balancing loads goes, loads and all
  dict for {name count} $leaves {
    set old [$block findNet $name]
    if {$old eq $leaf_net} continue
    set loads {}
    set driver ""
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { lappend loads [$pin getInst] }
    }
    set live 0
    foreach inst $loads {
      if {![string match clkload* [$inst getName]]} { set live 1 }
    }
    if {$live} continue
    foreach inst $loads { odb::dbInst_destroy $inst }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    utl::info FLW 936 "removed the emptied leaf $name"
  }
}
global_connect

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Propagated clocks only. The port delays take the final arrivals when the
# repair hook reads the SDC, which a session can do only once.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# Root of a register's clock: the lane clock gate above it, or the core tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 32} {incr level} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match *sdlclkp* [[$driver getMaster] getName]]} { return [$driver getName] }
    if {[$driver getName] eq "clock_core_buffer"} { return clock_core }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times clk slow]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc sta_pin {inst pin} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  return [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
}

# Slow-corner arrival of every clk register, grouped by root
proc root_arrivals {} {
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} continue
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk]} continue
    set root [clock_root [sta::sta_to_db_pin $pin]]
    if {$root ne ""} { dict lappend groups $root [dict get $times clk slow] }
  }
  return $groups
}

# ------------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------------

# The gates' own tree is shorter than the core tree. Each gate gets clock
# buffers ahead of its clock pin until its registers' mean arrival is within
# half a buffer of the free registers' mean at the slow corner.
set groups [root_arrivals]
set target [mean [dict get $groups clock_core]]
utl::info FLW 932 [format "free registers: %d, mean arrival %.3f ns" \
  [llength [dict get $groups clock_core]] [expr {$target * 1e9}]]


set pads 0
dict for {gate times} $groups {
  if {$gate eq "clock_core"} continue
  set offset [expr {$target - [mean $times]}]
  set gate_inst [$block findInst $gate]
  set clock_pin [sta_pin $gate_inst CLK]
  set location [$gate_inst getLocation]
  set step 0.2e-9
  set count 0
  while {$offset > $step / 2 && $count < 8} {
    set before [slow_arrival $clock_pin]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $clock_pin \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads
    incr pads
    incr count
    sta::worst_slack_cmd max
    set step [expr {[slow_arrival $clock_pin] - $before}]
    set offset [expr {$offset - $step}]
  }
  utl::info FLW 933 [format "%s: %d pads, %.3f ns left" $gate $count [expr {$offset * 1e9}]]
}

# ------------------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------------------

# The builder leaves some leaves well ahead of the rest, where a branch
# buffer drives few short wires. A clock buffer ahead of each leaf buffer
# whose registers arrive more than 0.12 ns before the mean of all clk
# registers brings them back to the middle. Late leaves are left alone.
sta::worst_slack_cmd max
set leaves {}
set everything {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] eq ""} continue
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  dict lappend leaves [$net getName] [dict get $times clk slow]
  lappend everything [dict get $times clk slow]
}
set middle [mean $everything]
set early_pads 0
dict for {name times} $leaves {
  if {[mean $times] > $middle - 0.12e-9} continue
  set driver ""
  foreach term [[$block findNet $name] getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
  set location [$driver getLocation]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [sta_pin $driver A] \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads
  incr pads
  incr early_pads
}
utl::info FLW 938 [format "%d early leaves padded, mean of all clk registers %.3f ns" $early_pads [expr {$middle * 1e9}]]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The registers on port paths must sit within 0.25 ns of their own mean. A
# port register more than 0.15 ns from that mean at the slow corner moves to
# the nearest leaf within 150 um whose registers arrive within 0.08 ns of it.
set ::clock_check_procs_only 1
source [file join [file dirname [info script]] .. scripts check_clocks.tcl]

set sinks [::clock_check::sinks]
set arrival [dict get $sinks arrival]
set port_pins {}
dict for {group pins} [::clock_check::port_groups [dict get $sinks owner]] {
  lappend port_pins {*}$pins
}
set port_pins [lsort -unique $port_pins]
lassign [::clock_check::spread $arrival $port_pins slow] least port_mean most

proc pin_of {name} { get_pins [string map {[ \\[ ] \\]} $name] }

set leaf_times {}
dict for {name corners} $arrival {
  set term [sta::sta_to_db_pin [pin_of $name]]
  if {[$term getNet] eq "NULL" || [[[$term getInst] getMaster] isBlock]} continue
  dict lappend leaf_times [[$term getNet] getName] [dict get $corners slow]
}

set moved 0
foreach name $port_pins {
  set offset [expr {[dict get $arrival $name slow] - $port_mean}]
  if {abs($offset) <= 0.15e-9} continue
  set term [sta::sta_to_db_pin [pin_of $name]]
  lassign [[$term getInst] getLocation] x y
  set best ""
  set best_distance 150000
  dict for {leaf times} $leaf_times {
    if {abs([mean $times] - $port_mean) > 0.08e-9} continue
    foreach other [[$block findNet $leaf] getITerms] {
      if {![$other isOutputSignal]} continue
      lassign [[$other getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 939 [format "%s: %+.3f ns from the port mean, no leaf in reach" $name [expr {$offset * 1e9}]]
    continue
  }
  $term disconnect
  $term connect [$block findNet $best]
  incr moved
  utl::info FLW 940 [format "%s: %+.3f ns from the port mean, moved to %s" $name [expr {$offset * 1e9}] $best]
}
estimate_parasitics -placement
utl::info FLW 941 "$moved port registers moved"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set groups [root_arrivals]
set all {}
dict for {root times} $groups {
  lappend all {*}$times
  utl::info FLW 934 [format "%-60s %5d registers, %.3f to %.3f ns" $root [llength $times] \
    [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
}
utl::info FLW 935 [format "clk registers at ss: %.3f to %.3f ns, %d clock pads" \
  [expr {[tcl::mathfunc::min {*}$all] * 1e9}] [expr {[tcl::mathfunc::max {*}$all] * 1e9}] $pads]
