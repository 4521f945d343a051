# ==============================================================================
# cts_report.tcl            Timing and clock arrivals after the clock tree
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

set report [open $::env(REPORTS_DIR)/4_cts.rpt w]
set slow   [sta::find_scene slow]
set fast   [sta::find_scene fast]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

puts $report "setup_wns_slow_ns   [sta::format_time [sta::worst_slack_scene $slow max] 3]"
puts $report "setup_tns_slow_ns   [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3]"
puts $report "hold_wns_fast_ns    [sta::format_time [sta::worst_slack_scene $fast min] 3]"
puts $report "hold_tns_fast_ns    [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 3]"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells               %d" $cells]
puts $report [format "cell_area_um2       %.0f" $cell_area]
puts $report [format "utilization_pct     %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------------------
# Clock cells
# ------------------------------------------------------------------------------

# Every cell that drives a clock net, by master. CTS names its balancing
# loads clkload, and they drive nothing.
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }
  }
}
set masters {}
dict for {name master} $drivers { dict incr masters $master }
dict for {master count} $masters { puts $report [format "clock_driver        %-32s %d" $master $count] }
set buffers 0
set loads 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr buffers }
  if {[string match clkload* [$inst getName]]} { incr loads }
}
puts $report "clock_buffers       $buffers"
puts $report "clock_dummy_loads   $loads"

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Rising arrival of clk at each sink by corner, midway between early
# and late as the port budgets count it. Clock gates are left out, as the
# mean arrival leaves them out.
set arrival {}
set owner {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] eq ""} continue
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk]} continue
  dict set arrival [sta::get_full_name $pin] [dict get $times clk]
  dict set owner [sta::get_full_name [$pin instance]] [sta::get_full_name $pin]
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros [$inst getName]
  foreach name {clk0 clk1} {
    set pin [get_pins "[$inst getName]/$name"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict set arrival [sta::get_full_name $pin] [dict get $times clk]
  }
}
set corners [dict keys [lindex [dict values $arrival] 0]]

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# Least, mean and largest arrival of the pins at each corner
proc spread {arrival pins corner} {
  set times {}
  foreach pin $pins { lappend times [dict get $arrival $pin $corner] }
  set least [tcl::mathfunc::min {*}$times]
  set most  [tcl::mathfunc::max {*}$times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $least $mean $most]
}

set sram_pins [lsearch -all -inline -regexp [dict keys $arrival] {/clk[01]$}]
foreach corner $corners {
  lassign [spread $arrival [dict keys $arrival] $corner] least mean most
  puts $report [format "sinks_%-13s %d pins, insertion %s to %s ns, skew %s ns" $corner \
    [dict size $arrival] [ns $least] [ns $most] [ns [expr {$most - $least}]]]
  lassign [spread $arrival $sram_pins $corner] least mean most
  puts $report [format "sram_clk_%-10s %d pins, insertion %s to %s ns" $corner [llength $sram_pins] [ns $least] [ns $most]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers on port paths, grouped by interface, against the mean of all
proc registers {owner cells} {
  set pins {}
  foreach cell $cells {
    set name [sta::get_full_name $cell]
    if {[dict exists $owner $name]} { lappend pins [dict get $owner $name] }
  }
  return [lsort -unique $pins]
}
set groups [dict create \
  adc          [registers $owner [get_fanout -flat -only_cells -endpoints_only -from [get_ports adc_rx*]]] \
  seq_frame    [registers $owner [get_fanout -flat -only_cells -endpoints_only -from [get_ports {seq_frame seq_frame_active}]]] \
  res_ready    [registers $owner [get_fanout -flat -only_cells -endpoints_only -from [get_ports res_ready]]] \
  results      [registers $owner [get_fanin -flat -only_cells -startpoints_only \
    -to [get_ports {res_valid res_i* res_q* res_gate* res_rx* res_tx* res_frame res_last}]]]]
set port_pins [lsort -unique [concat {*}[dict values $groups]]]

foreach corner $corners {
  lassign [spread $arrival $port_pins $corner] least mean most
  puts $report [format "port_regs_%-9s %d pins, mean %s ns, %s to %s ns from it" $corner [llength $port_pins] \
    [ns $mean] [ns [expr {$least - $mean}]] [ns [expr {$most - $mean}]]]
  dict for {group pins} $groups {
    lassign [spread $arrival $pins $corner] group_least group_mean group_most
    puts $report [format "  %-12s %-6s %4d pins, %s to %s ns from the mean" $group $corner [llength $pins] \
      [ns [expr {$group_least - $mean}]] [ns [expr {$group_most - $mean}]]]
  }
}

# ------------------------------------------------------------------------------
# SRAM read capture
# ------------------------------------------------------------------------------

# Latest capture flop against clk1 of its SRAM
foreach macro [lsort $macros] {
  set pins [registers $owner [get_fanout -flat -only_cells -endpoints_only -from [get_pins $macro/dout1*]]]
  foreach corner $corners {
    set clock [dict get $arrival [sta::get_full_name [get_pins $macro/clk1]] $corner]
    lassign [spread $arrival $pins $corner] least mean most
    puts $report [format "capture %-6s %-48s clk1 %s ns, %d flops %s to %s ns from clk1" $corner $macro \
      [ns $clock] [llength $pins] [ns [expr {$least - $clock}]] [ns [expr {$most - $clock}]]]
  }
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

close $report
puts [exec cat $::env(REPORTS_DIR)/4_cts.rpt]
report_clock_skew -digits 3 >> $::env(REPORTS_DIR)/4_cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 >> $::env(REPORTS_DIR)/4_cts.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 >> $::env(REPORTS_DIR)/4_cts.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 >> $::env(REPORTS_DIR)/4_cts.rpt
puts "cts_report: done"
