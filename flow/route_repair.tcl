# ==============================================================================
# route_repair.tcl          Repair and clock pads on the routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock pad check
# ------------------------------------------------------------------------------

# Why a pad on a leaf is misplaced, or an empty string where it lies between
# the leaf's driver and its pins. The leaf is given by its database name from
# before the pad, and compared with database names alone, because the timer
# prints brackets that the database escapes.
proc clock_pad_fault {driver leaf sinks} {
  if {[$sinks getName] ne $leaf} {
    return "its pins are on [$sinks getName]"
  }
  set output [$sinks getFirstOutput]
  if {$output eq "NULL"} {
    return "its pins have no driver"
  }
  set pad [$output getInst]
  if {$pad eq [$driver getInst]} {
    return "it went ahead of its driver"
  }
  set feed [$driver getNet]
  foreach term [$pad getITerms] {
    if {$feed ne "NULL" && [$term isInputSignal] && [$term getNet] eq $feed} { return "" }
  }
  return "[$driver getName] does not drive it"
}

# Where ::route_repair_procs_only is set, the file is sourced for the check alone
if {[info exists ::route_repair_procs_only]} return

source $::env(SCRIPTS_DIR)/load.tcl
# The database after the clock buffer split where route_split.tcl wrote one
if {[file exists $::env(RESULTS_DIR)/5_4_route_split.odb]} {
  load_design 5_4_route_split.odb 5_route.sdc
} else {
  load_design 5_4_route_trunk.odb 5_route.sdc
}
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
# The count before route_trunk.tcl routed the trunk again, where it wrote one
set antennas_file $::env(RESULTS_DIR)/5_4_route_trunk.antennas
if {[file exists $antennas_file]} {
  set channel [open $antennas_file]
  set antennas_before [string trim [read $channel]]
  close $channel
  puts "route_repair: $antennas_before nets over the antenna rule before the trunk was routed again,\
    [check_antennas] now"
} else {
  set antennas_before [check_antennas]
}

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

# The tree step balances on placement parasitics, which price every clock
# wire as met3. Once routed, the sparse leaves of the slice branches arrive
# up to 0.3 ns earlier than the lane-gate leaves. Each leaf whose first pin
# arrives more than the goal ahead of the latest clk pin gets a buffer after
# its driver, which then drives the leaf's pins. The buffer is the smallest
# cell that brings the leaf within the goal without passing the latest pin,
# or failing that the one that comes closest. A cell is refused if it takes
# a data, enable, scan or reset pin of the leaf's registers under the hold
# margin, the design's worst hold at ff lower than before the cell and under
# the margin, the design under the setup margin at ss, a path into the leaf
# under the hold margin in shift mode, a clock pin over the
# worst clock slew of the tree, or an SRAM's port 1 capture register more
# than 0.08 ns after its clk1 pin (limit 0.1 ns). The functional margins
# count every check, removal and clock gating included, and drop to the
# design's own worst slack where that is lower.
#
# A pad delays only its leaf's registers, so only the paths into them lose
# hold, and those are judged by their own pins. A leaf whose pad is refused
# keeps its wire as a lumped load, which the timer prices without its
# resistance, so the design's worst hold can drift under the margin with no
# pad at fault; judged by the design's worst hold alone, every later leaf
# would then be refused.
#
# Where a variant sets SCAN_DELAY_CAP (ns), a pad that takes shift-mode
# paths into the leaf under the hold margin is taken all the same if a delay
# cell before the scan data pin (SCD) of each such register can make up at
# most that much, with SCAN_DELAY_GUARD (ns, 0.02 unless set) to spare. The
# delay cell drives the one SCD pin alone, and functional mode, with scan_en
# held low, does not time that pin. The shift hold of each register is read
# from the routed database's shift-mode timing (5_route_shift_hold.txt). On
# C0-t4, 104 of the 138 early leaves that took no pad were refused for shift
# hold alone, most by 0.01 to 0.12 ns.

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc sta_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner
}

# Least hold slack over both corners at the data, enable, scan and reset
# pins of the cells, in seconds, or 1 where none of them is timed
proc cells_hold {cells} {
  set least 1
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} continue
      set least [expr {min($least, $slack * 1e-9)}]
    }
  }
  return $least
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Latest port 1 capture register of the SRAMs against their clk1 pins
proc capture_late {macros} {
  set late -1
  foreach macro $macros {
    set clk1 [get_pins $macro/clk1]
    foreach corner {slow fast} {
      set edge [clock_arrival $clk1 $corner]
      foreach pin [dict get $::captures $macro] {
        set late [expr {max($late, [clock_arrival [get_pins $pin] $corner] - $edge)}]
      }
    }
  }
  return $late
}

set shift_hold [dict create]
set channel [open $::env(RESULTS_DIR)/5_route_shift_hold.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name slack
  set slack [expr {$slack * 1e-9}]
  if {![dict exists $shift_hold $name] || $slack < [dict get $shift_hold $name]} {
    dict set shift_hold $name $slack
  }
}
close $channel

set clock_sinks [::clock_check::sinks clk]
set sinks [dict get $clock_sinks arrival]
set captures [dict create]
foreach macro [dict get $clock_sinks macros] {
  dict set captures $macro [::clock_check::capture_pins [dict get $clock_sinks owner] $macro]
}
set leaves [dict create]
dict for {pin times} $sinks {
  dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
set all [lmap {pin times} $sinks { dict get $times slow }]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set slew_limit [worst_slew [get_pins [dict keys $sinks]]]
puts "route_repair: clk skew at ss [ns [expr {$latest - $earliest}]] ns, [ns $earliest] to [ns $latest] ns, clock pin slew at ss up to [format %.3f $slew_limit] ns"

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set goal         [expr {$::env(CLOCK_PAD_GOAL) * 1e-9}]
set hold_margin  [expr {min(0.06e-9, [sta::worst_slack_scene $fast min])}]
set setup_margin [expr {min(0.2e-9, [sta::worst_slack_scene $slow max])}]
set capture_margin 0.08e-9
set scan_delay_cap [expr {[info exists ::env(SCAN_DELAY_CAP)] ? $::env(SCAN_DELAY_CAP) * 1e-9 : 0}]
set scan_delay_guard [expr {[info exists ::env(SCAN_DELAY_GUARD)] ? $::env(SCAN_DELAY_GUARD) * 1e-9 : 0.02e-9}]

# The registers on port paths must sit within 0.25 ns of their own mean at
# each corner (check-clocks). On C0-R5's routes, with the stage's
# extraction, the tree left them up to 0.294 ns from it, the early ADC
# sample registers furthest, and on run C0-R6 sign-off's extraction read
# 0.315 ns. A leaf that holds a port register more than PORT_GOAL (0.15 ns)
# before their mean at ss is padded below like an early leaf, towards that
# mean. A cell is refused if it leaves a port register that it moves
# further from the mean than 0.2 ns and further than before the cell.
set port_pins [lsort -unique [concat {*}[dict values [::clock_check::port_groups [dict get $clock_sinks owner]]]]]
proc port_spread {} {
  set worst 0
  foreach corner {slow fast} {
    set times [lmap pin $::port_pins { clock_arrival [get_pins $pin] $corner }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach time $times { set worst [expr {max($worst, abs($time - $mean))}] }
  }
  return $worst
}
# Largest distance of the port registers among the pins from the mean of
# all port registers, over both corners
proc port_offset {pins} {
  set worst 0
  foreach corner {slow fast} {
    set times [lmap pin $::port_pins { clock_arrival [get_pins $pin] $corner }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin $pins {
      if {$pin ni $::port_pins} continue
      set worst [expr {max($worst, abs([clock_arrival [get_pins $pin] $corner] - $mean))}]
    }
  }
  return $worst
}
proc has_port_pins {pins} {
  foreach pin $pins {
    if {$pin in $::port_pins} { return 1 }
  }
  return 0
}
proc port_mean {} {
  set times [lmap pin $::port_pins { clock_arrival [get_pins $pin] slow }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set port_limit 0.2e-9
set port_goal  0.15e-9
puts "route_repair: [llength $port_pins] port registers, [ns [port_spread]] ns at most from their mean, [ns $port_limit] ns allowed"

# ------------------------------------------------------------------------------
# Late tree pads
# ------------------------------------------------------------------------------

# The tree step pads early leaves on placement parasitics: a clkbuf_4 ahead
# of a leaf buffer, or ahead of both halves of a split leaf. Routed, a pad
# that drives two or three buffers apart took 0.45 to 0.50 ns at ss, and on
# run C0-R5 its pins came up to 0.5 ns after the mean of all clk pins
# (latest 5.878 ns, 0.813 ns of skew), where the pads below cannot reach.
# Where a variant sets CLOCK_LATE_GOAL (ns), each tree pad whose latest clk
# pin comes more than that after the mean is resized, latest first, to the
# smallest larger clock buffer that brings the pin within it, or failing
# that to the one that comes closest. A cell is refused if it takes the
# design under the setup margin at ss or the hold margin at ff, a clock pin
# over the worst clock slew of the tree, an SRAM's port 1 capture register
# more than 0.08 ns after its clk1 pin, or a shift-mode path launched from
# the pad's registers under the hold margin. That last is read from the
# routed database's shift-mode timing (5_route_shift_launch.txt), with the
# pad's gain at ff at its latest pin.
set late_goal [expr {[info exists ::env(CLOCK_LATE_GOAL)] ? $::env(CLOCK_LATE_GOAL) * 1e-9 : 0}]

# Tree pads above a clk pin, nearest first
proc tree_pads_above {pin} {
  set pads {}
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clock_pad* [$inst getName]]} { lappend pads [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $pads
}

if {$late_goal > 0} {
  set shift_launch [dict create]
  set channel [open $::env(RESULTS_DIR)/5_route_shift_launch.txt]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name slack
    set slack [expr {$slack * 1e-9}]
    if {![dict exists $shift_launch $name] || $slack < [dict get $shift_launch $name]} {
      dict set shift_launch $name $slack
    }
  }
  close $channel

  set pad_sinks [dict create]
  foreach pin [dict keys $sinks] {
    foreach name [tree_pads_above $pin] { dict lappend pad_sinks $name $pin }
  }
  set middle [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set late_limit [expr {$middle + $late_goal}]
  set order {}
  dict for {name pins} $pad_sinks {
    set last [tcl::mathfunc::max {*}[lmap pin $pins { dict get $sinks $pin slow }]]
    if {$last > $late_limit} { lappend order [list $name $last] }
  }
  puts "route_repair: mean clk pin at ss [ns $middle] ns, [llength $order] of [dict size $pad_sinks] tree pads ahead of\
    pins after [ns $late_limit] ns"

  set faster_cells {clkbuf_4 clkbuf_8 clkbuf_16}
  set resized 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    set pins [dict get $pad_sinks $name]
    set last -1
    set probe ""
    foreach pin $pins {
      set time [clock_arrival [get_pins $pin] slow]
      if {$time > $last} {
        set last $time
        set probe [get_pins $pin]
      }
    }
    if {$last <= $late_limit} {
      puts "route_repair: tree pad $name, latest pin [ns $last] ns after the pads resized above it"
      continue
    }
    set pad_cell [get_cells [sta_name $name]]
    set original [get_property $pad_cell ref_name]
    set position [lsearch -exact $faster_cells [string map {sky130_fd_sc_hd__ {}} $original]]
    if {$position < 0} {
      puts "route_repair: tree pad $name is a $original, left alone"
      continue
    }
    set launch_worst 1
    set capture_macros {}
    foreach pin $pins {
      set owner [get_full_name [get_cells -of_objects [get_pins $pin]]]
      if {[dict exists $shift_launch $owner]} {
        set launch_worst [expr {min($launch_worst, [dict get $shift_launch $owner])}]
      }
      dict for {macro capture_pins} $captures {
        if {$pin in $capture_pins && $macro ni $capture_macros} { lappend capture_macros $macro }
      }
    }
    set start_fast [clock_arrival $probe fast]
    set port_moved [has_port_pins $pins]
    set port_before [expr {$port_moved ? [port_offset $pins] : 0}]
    set best ""
    set best_last $last
    set refusals {}
    foreach cell [lrange $faster_cells [expr {$position + 1}] end] {
      replace_cell $pad_cell sky130_fd_sc_hd__$cell
      set now [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival [get_pins $pin] slow }]]
      set gain_fast [expr {$start_fast - [clock_arrival $probe fast]}]
      set hold [sta::worst_slack_scene $fast min]
      set reason ""
      if {$launch_worst - $gain_fast < $hold_margin} {
        set reason "shift hold [ns [expr {$launch_worst - $gain_fast}]]"
      } elseif {$hold < $hold_margin} {
        set reason "hold [ns $hold]"
      } elseif {[sta::worst_slack_scene $slow max] < $setup_margin} {
        set reason "setup [ns [sta::worst_slack_scene $slow max]]"
      } elseif {[worst_slew [get_pins $pins]] > $slew_limit} {
        set reason "slew"
      } elseif {[capture_late $capture_macros] > $capture_margin} {
        set reason "capture [ns [capture_late $capture_macros]]"
      } elseif {$port_moved && [port_offset $pins] > max($port_limit, $port_before)} {
        set reason "port registers [ns [port_offset $pins]]"
      }
      if {$reason ne ""} {
        lappend refusals "$cell [ns $now] $reason"
        continue
      }
      if {$now <= $late_limit} {
        set best $cell
        set best_last $now
        break
      }
      if {$now < $best_last} {
        set best $cell
        set best_last $now
      }
    }
    if {$best eq ""} {
      replace_cell $pad_cell $original
      puts "route_repair: tree pad $name ahead of [llength $pins] clk pins to [ns $last] ns, no cell meets the margins\
        ([join $refusals {, }])"
      continue
    }
    replace_cell $pad_cell sky130_fd_sc_hd__$best
    incr resized
    puts "route_repair: tree pad $name ahead of [llength $pins] clk pins, $original to $best, latest pin [ns $last] to\
      [ns $best_last] ns[expr {[llength $refusals] ? " ([join $refusals {, }])" : ""}]"
  }

  # The pads below work from the new arrivals
  set clock_sinks [::clock_check::sinks clk]
  set sinks [dict get $clock_sinks arrival]
  set leaves [dict create]
  dict for {pin times} $sinks {
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set all [lmap {pin times} $sinks { dict get $times slow }]
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  puts "route_repair: $resized tree pads resized, clk skew at ss [ns [expr {$latest - $earliest}]] ns,\
    [ns $earliest] to [ns $latest] ns"
}

# Delay cells by their ff delay at a light load (0.14, 0.15 and 0.39 ns),
# the smallest that makes up the shortfall is taken, and its delay in place
# is read back from the timer's least arrival at the SCD pin
set scan_delay_cells {dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1}
set scan_delays 0

# The registers of a leaf whose shift hold would fall under the margin with
# the pad's ff delay, each with its shortfall; an empty name list where one
# of them has no SCD pin
proc scan_shortfalls {cells gain_fast} {
  set shortfalls {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $::shift_hold $name]} continue
    set slack [expr {[dict get $::shift_hold $name] - $gain_fast}]
    if {$slack >= $::hold_margin} continue
    if {[llength [get_pins -quiet [sta_name $name]/SCD]] != 1} { return [list 0 {}] }
    dict set shortfalls $name [expr {$::hold_margin + $::scan_delay_guard - $slack}]
  }
  return [list 1 $shortfalls]
}

# Least arrival at a pin over both edges (ns), or an empty string where the
# timer gives none
proc least_arrival {pin} {
  set least ""
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    set least [expr {$least eq "" ? $value : min($least, $value)}]
  }
  return $least
}

# A delay cell before the SCD pin of each register, grown until it makes up
# the register's shortfall at its least arrival. Returns the cells added, or
# FAIL and the register where the largest cell falls short.
proc add_scan_delays {shortfalls} {
  set added {}
  dict for {name shortfall} $shortfalls {
    set scd [get_pins [sta_name $name]/SCD]
    set before [least_arrival $scd]
    if {$before eq ""} {
      return [list FAIL $name "no arrival, so no" [ns $shortfall]]
    }
    set dbterm [sta::sta_to_db_pin $scd]
    set inst [$dbterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $::scan_delay_cells 0] -load_pins $scd \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name scan_delay -net_name scan_delay_net
    set delay_inst [[[$dbterm getNet] getFirstOutput] getInst]
    set made 0
    foreach cell $::scan_delay_cells {
      replace_cell [get_cells [sta_name [$delay_inst getName]]] sky130_fd_sc_hd__$cell
      set after [least_arrival $scd]
      if {$after eq ""} break
      set made [expr {($after - $before) * 1e-9}]
      if {$made >= $shortfall} break
    }
    lappend added [$delay_inst getName]
    dict set ::shift_hold $name [expr {[dict get $::shift_hold $name] + $made}]
    if {$made < $shortfall} {
      return [list FAIL $name [ns $made] [ns $shortfall]]
    }
  }
  return $added
}
set floor [expr {$latest - $goal}]
set cells {clkbuf_1 clkbuf_2 clkbuf_4 clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s25_1 clkdlybuf4s25_2 clkbuf_8 clkbuf_16}


set pads 0
set port_pads 0
dict for {net pins} $leaves {
  set times [lmap pin $pins { dict get $sinks $pin slow }]
  set first [tcl::mathfunc::min {*}$times]
  set last  [tcl::mathfunc::max {*}$times]
  set port_times {}
  foreach pin $pins {
    if {$pin in $port_pins} { lappend port_times [clock_arrival [get_pins $pin] slow] }
  }
  set port_low 0
  set port_high 1
  if {[llength $port_times]} {
    set mean [port_mean]
    set port_low  [expr {$mean - $port_goal - [tcl::mathfunc::min {*}$port_times]}]
    set port_high [expr {$mean + $port_goal - [tcl::mathfunc::max {*}$port_times]}]
  }
  if {$first >= $floor && $port_low <= 0} continue

  set sta_net [get_nets [sta_name $net]]
  set dbnet [sta::sta_to_db_net $sta_net]
  set driver [$dbnet getFirstOutput]
  if {$driver eq "NULL"} {
    puts "route_repair: $net has no driver, left alone"
    continue
  }

  # A clock gate or buffer on the leaf would carry the pad's delay to pins
  # that the choice below does not see. Dummy loads drive nothing.
  set registers [lmap pin $pins { sta::sta_to_db_pin [get_pins $pin] }]
  set onward 0
  foreach term [$dbnet getITerms] {
    if {![$term isInputSignal] || $term in $registers} continue
    foreach output [[$term getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        incr onward
      }
    }
  }
  if {$onward} {
    puts "route_repair: $net drives $onward clock gates or buffers, left alone"
    continue
  }
  set sink_pins [get_pins $pins]
  set sink_cells [get_cells -of_objects $sink_pins]
  set shift_worst 1
  foreach cell $sink_cells {
    set name [get_full_name $cell]
    if {[dict exists $shift_hold $name]} { set shift_worst [expr {min($shift_worst, [dict get $shift_hold $name])}] }
  }
  set capture_macros {}
  dict for {macro capture_pins} $captures {
    foreach pin $pins {
      if {$pin in $capture_pins} {
        lappend capture_macros $macro
        break
      }
    }
  }
  set probe [lindex $sink_pins 0]
  set port_moved [has_port_pins $pins]
  set start_slow [clock_arrival $probe slow]
  set start_fast [clock_arrival $probe fast]
  set low  [expr {max($floor - $first, $port_low)}]
  set high [expr {min($latest - $last, max($port_high, $low))}]
  set port_before [expr {$port_moved ? [port_offset $pins] : 0}]
  set design_hold [sta::worst_slack_scene $fast min]

  # The leaf's extraction belongs to its old driver, so once the pad drives
  # the leaf, its wire is put back as a lumped load, the larger of the two
  # corners' wire capacitance. Without it, run K timed its pads on pin loads
  # alone and sign-off found 0.53 ns of slew at ss behind a clkbuf_2 pad.
  set wire_cap 0
  foreach scene [list $slow $fast] {
    set wire_cap [expr {max($wire_cap, [$sta_net wire_capacitance $scene max])}]
  }
  set leaf_name [$dbnet getName]
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__[lindex $cells 0] -net $sta_net \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_pad -net_name clock_pad_net
  set pad_net [sta::sta_to_db_net [get_nets -of_objects $probe]]
  set fault [clock_pad_fault $driver $leaf_name $pad_net]
  if {$fault ne ""} {
    puts "route_repair: FAIL the pad on $net, $fault"
    exit 1
  }
  set pad [[$pad_net getFirstOutput] getInst]
  set_load [expr {$wire_cap * 1e12}] [get_nets [sta_name $net]]

  set best ""
  set best_gain 0
  set best_shortfalls {}
  set refusals {}
  foreach cell $cells {
    replace_cell [get_cells [sta_name [$pad getName]]] sky130_fd_sc_hd__$cell
    set gain [expr {[clock_arrival $probe slow] - $start_slow}]
    set gain_fast [expr {[clock_arrival $probe fast] - $start_fast}]
    set hold [cells_hold $sink_cells]
    set design [sta::worst_slack_scene $fast min]
    set reason ""
    set shortfalls {}
    if {$shift_worst - $gain_fast < $hold_margin} {
      lassign [scan_shortfalls $sink_cells $gain_fast] fixable shortfalls
      if {!$scan_delay_cap || !$fixable || [tcl::mathfunc::max {*}[dict values $shortfalls]] > $scan_delay_cap} {
        set reason "shift hold [ns [expr {$shift_worst - $gain_fast}]]"
      }
    }
    if {$reason ne ""} {
    } elseif {$gain > $high} {
      set reason "past the latest pin or the port mean"
    } elseif {$hold < $hold_margin} {
      set reason "hold [ns $hold]"
    } elseif {$design < min($hold_margin, $design_hold) - 1e-12} {
      set reason "design hold [ns $design]"
    } elseif {[sta::worst_slack_scene $slow max] < $setup_margin} {
      set reason "setup"
    } elseif {[worst_slew $sink_pins] > $slew_limit} {
      set reason "slew"
    } elseif {[capture_late $capture_macros] > $capture_margin} {
      set reason "capture [ns [capture_late $capture_macros]]"
    } elseif {$port_moved && [port_offset $pins] > max($port_limit, $port_before)} {
      set reason "port registers [ns [port_offset $pins]]"
    }
    if {$reason ne ""} {
      lappend refusals "$cell [ns $gain] $reason"
      continue
    }
    if {$gain >= $low} {
      set best $cell
      set best_gain $gain
      set best_shortfalls $shortfalls
      break
    }
    if {$best eq "" || $gain > $best_gain} {
      set best $cell
      set best_gain $gain
      set best_shortfalls $shortfalls
    }
  }

  # Taken out again, the pad leaves the leaf without its extraction, which
  # the timer drops once the net changes, so the lumped wire stays on it
  if {$best eq ""} {

    # The buffer takes the leaf's net on its output and a new net from the
    # driver on its input
    set feed [[$pad findITerm A] getNet]
    [$pad findITerm A] disconnect
    [$pad findITerm X] disconnect
    $driver disconnect
    $driver connect $pad_net
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $feed
    puts "route_repair: $net from [ns $first] ns, no pad meets the margins ([join $refusals {, }]),\
      [ns [clock_arrival $probe slow]] ns on its lumped wire"
    continue
  }
  replace_cell [get_cells [sta_name [$pad getName]]] sky130_fd_sc_hd__$best
  incr pads
  if {$port_moved} { incr port_pads }
  puts "route_repair: $net, [llength $pins] pins from [ns $first] ns, [$pad getName] $best of [ns $best_gain] ns, [ns $low] wanted"

  # Delay cells before the SCD pins whose shift hold the pad would take
  # under the margin. A shortfall that the largest cell does not make up
  # stops the stage, since shift hold would then fail at sign-off.
  if {[dict size $best_shortfalls]} {
    set added [add_scan_delays $best_shortfalls]
    if {[lindex $added 0] eq "FAIL"} {
      puts "route_repair: FAIL the delay cells before [lindex $added 1]/SCD make up [lindex $added 2] ns of [lindex $added 3] ns"
      exit 1
    }
    incr scan_delays [llength $added]
    puts "route_repair: $net, [llength $added] delay cells before SCD pins for shift hold"
  }
}
puts "route_repair: $pads clock pads, $port_pads of them on leaves with port registers, $scan_delays delay cells before SCD pins"
set after [::clock_check::sinks clk]
if {[dict size [dict get $after arrival]] != [dict size $sinks] || [llength [dict get $after unclocked]]} {
  puts "route_repair: FAIL the clk sinks changed from [dict size $sinks] to [dict size [dict get $after arrival]],\
    [llength [dict get $after unclocked]] unclocked"
  exit 1
}
set after_times [lmap {pin times} [dict get $after arrival] { dict get $times slow }]
set after_fast [lmap {pin times} [dict get $after arrival] { dict get $times fast }]
puts "route_repair: after the pads clk skew at ss [ns [expr {[tcl::mathfunc::max {*}$after_times] - [tcl::mathfunc::min {*}$after_times]}]] ns,\
  [ns [tcl::mathfunc::min {*}$after_times]] to [ns [tcl::mathfunc::max {*}$after_times]] ns, at ff\
  [ns [expr {[tcl::mathfunc::max {*}$after_fast] - [tcl::mathfunc::min {*}$after_fast]}]] ns"
puts "route_repair: after the pads port registers [ns [port_spread]] ns at most from their mean"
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

# Where a variant sets REPAIR_REROUTE_COVERED, the held nets whose met1 lies
# on or beside a pin or obstruction of a changed cell are routed as well
if {[info exists ::env(REPAIR_REROUTE_COVERED)] && $::env(REPAIR_REROUTE_COVERED)} {
  set covered [held_routing::covered $block $changed $routing]
  foreach name [lsort [dict keys $covered]] {
    puts "route_repair: $name lies on a changed cell, routed again"
  }
  set routing [dict merge $routing $covered]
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

# A second round in this session stops on DRT-0218 (a guide not connected
# to its net), and the router's report judged the held nets as fixed shapes
# and missed a met1 spacing error to one of them that sign-off found on run
# K. The database therefore always goes to route_check.tcl, which checks the
# routed nets again in a new session, and route_mend.tcl routes what it finds.
set report $::env(REPORTS_DIR)/5_route_repair_drc.rpt
file delete $report
set routed [dict create]
if {[dict size $routing]} {
  lassign [held_routing::route $block $routing $report 1 30] violations routed
  puts "route_repair: [dict size $routed] nets routed, $violations routing violations left"
}
set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/5_route_repair_antenna.rpt]
puts "route_repair: $antennas_after nets over the antenna rule, $antennas_before before"

orfs_write_db $::env(RESULTS_DIR)/5_5_route_repair.odb
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.antennas w]
puts $channel $antennas_before
close $channel
# The trunk nets that route_trunk.tcl routed, and the nets of the clock
# buffer split, are checked with the stage's own
set trunk_nets {}
foreach file {5_4_route_trunk.nets 5_4_route_split.nets} {
  if {$file eq "5_4_route_split.nets" && ![file exists $::env(RESULTS_DIR)/5_4_route_split.odb]} continue
  set channel [open $::env(RESULTS_DIR)/$file]
  lappend trunk_nets {*}[split [string trim [read $channel]] \n]
  close $channel
}
set channel [open $::env(RESULTS_DIR)/5_5_route_repair.nets w]
puts $channel [join [lsort -unique [concat [dict keys $routed] $trunk_nets]] \n]
close $channel
puts "route_repair: done"
