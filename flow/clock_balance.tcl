# ==============================================================================
# clock_balance.tcl         SRAM clocks and gated branches after the tree
# ==============================================================================

global block pads splits capture_pairs leaf_times leaf_root upsize
set block [ord::get_db_block]
set pads 0
set capture_pairs {}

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
  # One leaf buffer over the 32 registers and clk1 gave 0.29 to 0.32 ns of
  # slew at the slow corner even as a clkbuf_16 at their centre, since the
  # registers spread across the whole macro. The half farther from clk1
  # moves to a twin buffer on the same input, and each buffer sits at the
  # centre of its own sinks.
  set clk1_box [[$macro findITerm clk1] getBBox]
  set clk1_x [expr {([$clk1_box xMin] + [$clk1_box xMax]) / 2}]
  set by_distance {}
  foreach clock $capture {
    lappend by_distance [list $clock [expr {abs([lindex [[$clock getInst] getLocation] 0] - $clk1_x)}]]
  }
  set by_distance [lsort -integer -index 1 $by_distance]
  set twin [odb::dbInst_create $block [$leaf_buffer getMaster] clock_capture_buffer_$index]
  lappend capture_pairs $leaf_buffer $twin
  set twin_net [odb::dbNet_create $block clock_capture_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach entry [lrange $by_distance 16 end] {
    set clock [lindex $entry 0]
    $clock disconnect
    $clock connect $twin_net
  }
  foreach {buffer net} [list $leaf_buffer $leaf_net $twin $twin_net] {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [[$buffer getMaster] getWidth] / 2}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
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
    if {[string match clock_slice_buffer_* [$driver getName]]} { return clock_core }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc slow_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $times $clock slow]
}

# Clock buffers ahead of the load pins, one at a time, until the arrival at
# the probe pin has gained the offset to within half a buffer. Returns the
# count and what is left.
proc pad_clock {load_pins probe clock location offset limit} {
  set step 0.2e-9
  set count 0
  while {$offset > $step / 2 && $count < $limit} {
    set before [slow_arrival $probe $clock]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $load_pins \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name clock_pad_$::pads -net_name clock_pad_net_$::pads
    incr ::pads
    incr count
    sta::worst_slack_cmd max
    set step [expr {[slow_arrival $probe $clock] - $before}]
    set offset [expr {$offset - $step}]
  }
  return [list $count $offset]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc sta_pin {inst pin} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  return [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
}

# Slow-corner arrival of every register clock pin of a clock, as a list of
# the pin's database term and its arrival
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} continue
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times $clock]} continue
    lappend result [sta::sta_to_db_pin $pin] [dict get $times $clock slow]
  }
  return $result
}

# Slow-corner arrivals of the clk registers, grouped by root
proc root_arrivals {} {
  set groups {}
  foreach {term time} [register_arrivals clk] {
    set root [clock_root $term]
    if {$root ne ""} { dict lappend groups $root $time }
  }
  return $groups
}

# ------------------------------------------------------------------------------
# Crowded clock nets
# ------------------------------------------------------------------------------

# The builder clustered up to 23 leaf buffers on one of its own buffers, with
# 0.55 to 0.75 ns of slew at its output at the slow corner, and the subtrees
# behind them came 0.3 ns after the rest. A clock net whose driver sees more
# than 0.45 ns is split in two by the position of its loads: a twin buffer on
# the same input takes the eastern half, and each buffer moves to the centre
# of its own loads.
proc split_clock_net {net driver} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      set box [$term getBBox]
      lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set half [expr {[llength $loads] / 2}]
  set twin [odb::dbInst_create $::block [$driver getMaster] clock_split_buffer_$::splits]
  set twin_net [odb::dbNet_create $::block clock_split_$::splits]
  incr ::splits
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  foreach entry [lrange $loads $half end] {
    set term [lindex $entry 0]
    $term disconnect
    $term connect $twin_net
  }
  foreach {buffer group} [list $driver [lrange $loads 0 $half-1] $twin [lrange $loads $half end]] {
    set x [mean [lmap entry $group {lindex $entry 1}]]
    set y [mean [lmap entry $group {lindex $entry 2}]]
    $buffer setLocation [expr {round($x) - [[$buffer getMaster] getWidth] / 2}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
  return $twin
}

proc output_slew {inst} {
  get_property [sta_pin $inst X] slew_max
}

proc split_crowded_nets {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set crowded {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getITermCount] < 7} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    set slew [output_slew [$driver getInst]]
    if {$slew > 0.45} {
      lappend crowded [list $net [$driver getInst] $slew]
    }
  }
  foreach entry $crowded {
    lassign $entry net driver slew
    set loads [expr {[$net getITermCount] - 1}]
    split_clock_net $net $driver
    utl::info FLW 948 [format "%s: %d loads, %.3f ns at the slow corner, split in two" [$net getName] $loads $slew]
  }
  utl::info FLW 949 "[llength $crowded] crowded clock nets split"
}

set splits 0
set_propagated_clock [all_clocks]
split_crowded_nets

# ------------------------------------------------------------------------------
# Leaf slew
# ------------------------------------------------------------------------------

# Leaves are nets that feed registers, latches, gates or SRAM clock pins. A
# leaf whose sinks see more slew than the goal at the slow corner with
# placement parasitics (CLOCK_LEAF_SLEW, 0.20 ns unless a variant sets it)
# has its buffer moved to the centre of its sinks, clk1 included, and then
# upsized or split if that was not enough. A net that also
# feeds clock buffers keeps its place. At 0.25 ns, run I's routed leaves still
# reached 152 to 169 ps at typical on the farthest pin of four leaves, against
# the 150 ps limit, and the margin leaves room for the flip-flops that a
# metal-only change hangs on existing leaves.
proc leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set inner 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal]} {
        set driver $inst
      } elseif {[string match *clkbuf* [[$inst getMaster] getName]]} {
        set inner 1
      } elseif {![string match clkload* [$inst getName]]} {
        lappend sinks $term
      }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]] || ![llength $sinks]} continue
    lappend leaves [list $net $driver $sinks $inner]
  }
  return $leaves
}

proc worst_sink_slew {sinks} {
  set worst 0.0
  foreach term $sinks {
    set pin [sta_pin [$term getInst] [[$term getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set upsize {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Two rounds: move, then upsize or split. A capture leaf is split only in the
# pass after the balancing steps, when no pad can reach one half alone.
proc repair_leaf_slew {limit split_capture} {
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set changed 0
    foreach leaf [leaf_nets] {
      lassign $leaf net driver sinks inner
      set slew [worst_sink_slew $sinks]
      if {$slew <= $limit} continue
      if {$round == 0 && $inner} continue
      set capture [expr {$driver in $::capture_pairs}]
      set master [$driver getMaster]
      if {$round == 0} {
        set xs {}
        set ys {}
        foreach term $sinks {
          set box [$term getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $driver setLocation [expr {round([mean $xs]) - [$master getWidth] / 2}] [expr {round([mean $ys])}]
        set action "moved to the centre of its sinks"
      } elseif {[dict exists $::upsize [$master getName]] && !$capture} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $::upsize [$master getName]]]
        set action "upsized to [dict get $::upsize [$master getName]]"
      } elseif {$capture && !$split_capture} {
        utl::warn FLW 944 [format "%s: %.3f ns at the slow corner on a capture leaf" [$net getName] $slew]
        continue
      } elseif {[llength $sinks] >= 4 || $inner} {
        set twin [split_clock_net $net $driver]
        if {$capture} { lappend ::capture_pairs $driver $twin }
        set action "split in two"
      } else {
        utl::warn FLW 944 [format "%s: %.3f ns at the slow corner with %d sinks on a %s" [$net getName] $slew \
          [llength $sinks] [$master getName]]
        continue
      }
      incr changed
      utl::info FLW 945 [format "%s: %d sinks, %.3f ns at the slow corner, %s" [$net getName] [llength $sinks] $slew $action]
    }
    utl::info FLW 946 "leaf slew round $round: $changed leaves changed"
  }
  estimate_parasitics -placement
}

set leaf_slew [expr {[info exists ::env(CLOCK_LEAF_SLEW)] ? $::env(CLOCK_LEAF_SLEW) : 0.20}]
set_propagated_clock [all_clocks]
repair_leaf_slew $leaf_slew 0

# A split leaf hangs its twin on the net above it. Where that net is a trunk
# net, the twins of split gate leaves can crowd it after its own check, as
# they did to the east quarter net of C0 (8 loads, 0.81 ns of slew at ss), so
# a variant may check the crowded nets once more (CLOCK_SPLIT_AGAIN).
if {[info exists ::env(CLOCK_SPLIT_AGAIN)] && $::env(CLOCK_SPLIT_AGAIN)} {
  split_crowded_nets
}

# ------------------------------------------------------------------------------
# Capture pairs
# ------------------------------------------------------------------------------

# A split of the net above may have put the two halves of a capture leaf on
# different parents. The twin rejoins the parent of the half that carries
# clk1, so that both reach the register within a buffer's load difference,
# and the pair is padded as one below.
foreach {leaf_buffer twin} $capture_pairs {
  set parent [[$leaf_buffer findITerm A] getNet]
  if {[[$twin findITerm A] getNet] ne $parent} {
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect $parent
    utl::info FLW 950 "[$twin getName] rejoined [$parent getName]"
  }
}
estimate_parasitics -placement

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

dict for {gate times} $groups {
  if {$gate eq "clock_core"} continue
  set gate_inst [$block findInst $gate]
  set clock_pin [sta_pin $gate_inst CLK]
  lassign [pad_clock $clock_pin $clock_pin clk [$gate_inst getLocation] [expr {$target - [mean $times]}] 8] count left
  utl::info FLW 933 [format "%s: %d pads, %.3f ns left" $gate $count [expr {$left * 1e9}]]
}

# ------------------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------------------

# The builder leaves some leaves well ahead of the rest, where a branch
# buffer drives few short wires. A clock buffer ahead of each leaf buffer
# whose registers arrive more than 0.12 ns before the mean of all clk
# registers brings them back to the middle. Late leaves are left alone.
#
# A register on an inner net of the builder makes that net a leaf too, and a
# pad ahead of its driver delays every leaf below it. In one pass such a leaf
# was padded twice, once through its parent, and came 0.5 ns late. Where a
# variant sets CLOCK_PAD_ROUNDS, each round pads only the early leaves with
# no early leaf above them, and the next round times the rest again. A net
# that also feeds clock buffers is never padded there, since the pad would
# delay its whole subtree, and its registers are left to the outlier moves
# below.
proc clock_ancestors {inst} {
  set result {}
  set input [$inst findITerm A]
  while {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend result $inst
    set input [$inst findITerm A]
  }
  return $result
}

proc feeds_clock_buffers {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [string match *clkbuf* [[[$term getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set pad_rounds [expr {[info exists ::env(CLOCK_PAD_ROUNDS)] ? $::env(CLOCK_PAD_ROUNDS) : 1}]
set early_pads 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  set leaves {}
  set everything {}
  foreach {term time} [register_arrivals clk] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] $time
    lappend everything $time
  }
  if {$round == 0} {
    set middle [mean $everything]
  }
  set drivers {}
  dict for {name times} $leaves {
    if {[mean $times] > $middle - 0.12e-9} continue
    set driver ""
    foreach term [[$block findNet $name] getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
    if {$pad_rounds > 1 && [feeds_clock_buffers [$block findNet $name]]} continue
    lappend drivers $driver
  }
  if {$pad_rounds > 1} {
    set drivers [lmap driver $drivers {
      set above 0
      foreach ancestor [clock_ancestors $driver] {
        if {$ancestor in $drivers} { set above 1 }
      }
      if {$above} continue
      set driver
    }]
  }
  set padded {}
  foreach driver $drivers {
    if {$driver in $padded} continue
    set load_pins [sta_pin $driver A]
    set position [lsearch -exact $capture_pairs $driver]
    if {$position >= 0} {
      set partner [lindex $capture_pairs [expr {$position ^ 1}]]
      lappend load_pins [sta_pin $partner A]
      lappend padded $partner
    }
    set location [$driver getLocation]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $load_pins \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads
    incr pads
    incr early_pads
  }
  if {$pad_rounds > 1} {
    estimate_parasitics -placement
    utl::info FLW 952 "early leaf round $round: [llength $drivers] leaves padded"
    if {![llength $drivers]} break
  }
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

# Leaves by root, with the slow arrivals of their registers. The two halves
# of a capture leaf keep their registers and take no others.
set leaf_times {}
set leaf_root {}
dict for {name corners} $arrival {
  set term [sta::sta_to_db_pin [pin_of $name]]
  set net [$term getNet]
  if {$net eq "NULL" || [[[$term getInst] getMaster] isBlock]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] in $capture_pairs} continue
  dict lappend leaf_times [$net getName] [dict get $corners slow]
  dict set leaf_root [$net getName] [clock_root $term]
}

# A register moves to the nearest leaf of its own root within the reach
# whose registers arrive within 0.08 ns of the target
proc move_to_leaf {name offset target label reach} {
  set term [sta::sta_to_db_pin [pin_of $name]]
  set root [clock_root $term]
  lassign [[$term getInst] getLocation] x y
  set best ""
  set best_distance [expr {round($reach * 1000)}]
  dict for {leaf times} $::leaf_times {
    if {[dict get $::leaf_root $leaf] ne $root || abs([mean $times] - $target) > 0.08e-9} continue
    set driver [[[$::block findNet $leaf] getFirstOutput] getInst]
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::warn FLW 939 [format "%s: %+.3f ns from the %s, no leaf in reach" $name [expr {$offset * 1e9}] $label]
    return 0
  }
  $term disconnect
  $term connect [$::block findNet $best]
  utl::info FLW 940 [format "%s: %+.3f ns from the %s, moved to %s" $name [expr {$offset * 1e9}] $label $best]
  return 1
}

set moved 0
foreach name $port_pins {
  set offset [expr {[dict get $arrival $name slow] - $port_mean}]
  if {abs($offset) <= 0.15e-9} continue
  set term [sta::sta_to_db_pin [pin_of $name]]
  if {[[$term getNet] getFirstOutput] ne "NULL" && [[[$term getNet] getFirstOutput] getInst] in $capture_pairs} continue
  incr moved [move_to_leaf $name $offset $port_mean "port mean" 150]
}
estimate_parasitics -placement
utl::info FLW 941 "$moved port registers moved"

# ------------------------------------------------------------------------------
# Outliers
# ------------------------------------------------------------------------------

# Registers left on a builder's inner net, or on a leaf that the splits above
# made early, sit up to 0.35 ns from the rest. Any register more than 0.18 ns
# from the mean of all clk registers moves to a leaf near the mean within
# 300 um, capture registers and port registers aside. At 150 um, 25 of them
# found no leaf.
set all_mean [mean [lmap corners [dict values $arrival] {dict get $corners slow}]]
set outliers 0
dict for {name corners} $arrival {
  if {$name in $port_pins} continue
  set term [sta::sta_to_db_pin [pin_of $name]]
  if {[[[$term getInst] getMaster] isBlock]} continue
  set driver [[$term getNet] getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] in $capture_pairs} continue
  set offset [expr {[dict get $corners slow] - $all_mean}]
  if {abs($offset) <= 0.18e-9} continue
  incr outliers [move_to_leaf $name $offset $all_mean "mean of all" 300]
}
estimate_parasitics -placement
utl::info FLW 951 "$outliers outlying registers moved"

# The moves loaded two leaves of run I with 35 and 40 registers, which
# reached 238 and 163 ps at typical, so the leaf slew repair runs again
repair_leaf_slew $leaf_slew 1

# ------------------------------------------------------------------------------
# APB clock
# ------------------------------------------------------------------------------

# In scan shift the tester drives pclk and clk from one source, and the two
# domains are timed together. The pclk tree is short, so pads at its pin
# bring the mean arrival of its registers to that of the clk registers, and
# the paths between them need no hold buffers in shift.
set clk_mean  [mean [dict values [register_arrivals clk]]]
set pclk_times [dict values [register_arrivals pclk]]
set pclk_net  [[$block findBTerm pclk] getNet]
set pclk_loads {}
foreach term [$pclk_net getITerms] {
  if {[$term isInputSignal]} { lappend pclk_loads [sta_pin [$term getInst] [[$term getMTerm] getName]] }
}
set probe [lindex [all_registers -clock [get_clocks pclk] -clock_pins] 0]
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set location [list [expr {[[$block getCoreArea] xMin] + 20000}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lassign [pad_clock $pclk_loads $probe pclk $location [expr {$clk_mean - [mean $pclk_times]}] 40] count left
utl::info FLW 947 [format "pclk: %d registers %.3f ns before the clk mean of %.3f ns, %d pads, %.3f ns left" \
  [llength $pclk_times] [expr {($clk_mean - [mean $pclk_times]) * 1e9}] [expr {$clk_mean * 1e9}] $count [expr {$left * 1e9}]]
estimate_parasitics -placement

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
