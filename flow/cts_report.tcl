# ==============================================================================
# cts_report.tcl            Timing and clock arrivals after the clock tree
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] clock_wire.tcl]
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
set load_area 0.0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr buffers }
  if {[string match clkload* [$inst getName]]} {
    incr loads
    set master [$inst getMaster]
    set load_area [expr {$load_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $report "clock_buffers       $buffers"
puts $report "clock_dummy_loads   $loads"
puts $report [format "clock_dummy_area    %.0f um2" $load_area]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The clock check's own arrivals, so that both count the same sinks
set ::clock_check_procs_only 1
source [file join [file dirname [info script]] .. scripts check_clocks.tcl]
interp alias {} spread {} ::clock_check::spread
interp alias {} ns {} ::clock_check::ns

set sinks     [::clock_check::sinks clk]
set arrival   [dict get $sinks arrival]
set owner     [dict get $sinks owner]
set sram_pins [dict get $sinks sram_pins]
set corners   [dict keys [lindex [dict values $arrival] 0]]

foreach corner $corners {
  lassign [spread $arrival [dict keys $arrival] $corner] least mean most
  puts $report [format "sinks_%-13s %d pins, insertion %s to %s ns, skew %s ns" $corner \
    [dict size $arrival] [ns $least] [ns $most] [ns [expr {$most - $least}]]]
  lassign [spread $arrival $sram_pins $corner] least mean most
  puts $report [format "sram_clk_%-10s %d pins, insertion %s to %s ns" $corner [llength $sram_pins] [ns $least] [ns $most]]
}

# Registers under each slice branch, and the APB clock against clk
foreach corner $corners {
  for {set slice 0} {$slice < 4} {incr slice} {
    set pins {}
    dict for {name corner_times} $arrival {
      set term [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
      set net [$term getNet]
      for {set level 0} {$level < 24 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {[[$driver getInst] getName] eq "clock_slice_buffer_$slice"} {
          lappend pins $name
          break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
    if {![llength $pins]} continue
    lassign [spread $arrival $pins $corner] least mean most
    puts $report [format "slice_%d_%-10s %d pins, insertion %s to %s ns, mean %s ns" $slice $corner [llength $pins] \
      [ns $least] [ns $most] [ns $mean]]
  }
}
set pclk_sinks [dict get [::clock_check::sinks pclk] arrival]
foreach corner $corners {
  lassign [spread $pclk_sinks [dict keys $pclk_sinks] $corner] least mean most
  puts $report [format "pclk_%-14s %d pins, insertion %s to %s ns, mean %s ns" $corner [dict size $pclk_sinks] \
    [ns $least] [ns $most] [ns $mean]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers on port paths, grouped by interface, against the mean of all
set groups    [::clock_check::port_groups $owner]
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
foreach macro [lsort [dict get $sinks macros]] {
  set pins [::clock_check::capture_pins $owner $macro]
  foreach corner $corners {
    set clock [dict get $arrival $macro/clk1 $corner]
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
