# ==============================================================================
# check_clocks.tcl          Clock skew, port registers and SRAM capture
# ==============================================================================

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

namespace eval ::clock_check {}

# Rising arrival of clk at every register clock pin and at both clock pins
# of every SRAM, by corner, midway between early and late as the port budgets
# count it. Clock gates are left out, as the mean arrival leaves them out.
proc ::clock_check::sinks {{clock clk}} {
  sta::worst_slack_cmd max
  set arrival   {}
  set owner     {}
  set unclocked {}
  set inverted  {}
  set others    0
  set sram_pins {}
  set macros    {}

  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [sta::get_full_name [get_cells [$inst getName]]]
    lappend macros $name
    foreach port {clk0 clk1} {
      lappend sram_pins [sta::get_full_name [get_pins "[$inst getName]/$port"]]
    }
  }

  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set sram [expr {$name in $sram_pins}]
    if {!$sram && [::clock_arrival::active_edge $vertex] eq ""} continue
    set upright [::clock_arrival::at_vertex $vertex rise 1]
    if {[dict exists $upright $clock]} {
      dict set arrival $name [dict get $upright $clock]
      if {!$sram} { dict set owner [sta::get_full_name [$pin instance]] $name }
      continue
    }
    set any [::clock_arrival::at_vertex $vertex rise 0]
    if {[dict exists $any $clock]} {
      lappend inverted $name
    } elseif {$sram || ![dict size $any]} {
      lappend unclocked $name
    } else {
      incr others
    }
  }

  # Every SRAM clock pin must have been measured above
  foreach name $sram_pins {
    if {![dict exists $arrival $name] && $name ni $unclocked && $name ni $inverted} {
      lappend unclocked $name
    }
  }

  return [dict create arrival $arrival owner $owner unclocked $unclocked inverted $inverted \
    others $others sram_pins $sram_pins macros $macros]
}

# Least, mean and largest arrival of the pins at one corner
proc ::clock_check::spread {arrival pins corner} {
  set times {}
  foreach pin $pins {
    if {[dict exists $arrival $pin $corner]} { lappend times [dict get $arrival $pin $corner] }
  }
  if {![llength $times]} { return {} }
  set least [tcl::mathfunc::min {*}$times]
  set most  [tcl::mathfunc::max {*}$times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $least $mean $most]
}

# Clock pins of those cells that are clk sinks
proc ::clock_check::registers {owner cells} {
  set pins {}
  foreach cell $cells {
    set name [sta::get_full_name $cell]
    if {[dict exists $owner $name]} { lappend pins [dict get $owner $name] }
  }
  return [lsort -unique $pins]
}

# Registers on port paths by interface
proc ::clock_check::port_groups {owner} {
  set results [get_ports -filter "direction == output" res_*]
  return [dict create \
    adc          [registers $owner [get_fanout -flat -only_cells -endpoints_only -from [get_ports adc_rx*]]] \
    seq_frame    [registers $owner [get_fanout -flat -only_cells -endpoints_only -from [get_ports {seq_frame seq_frame_active}]]] \
    res_ready    [registers $owner [get_fanout -flat -only_cells -endpoints_only -from [get_ports res_ready]]] \
    results      [registers $owner [get_fanin -flat -only_cells -startpoints_only -to $results]]]
}

# Port 1 capture registers of an SRAM, the other registers of its wrapper
proc ::clock_check::capture_pins {owner macro} {
  set wrapper [string range $macro 0 end-[string length u_macro]]
  set pins {}
  dict for {cell pin} $owner {
    if {[string equal -length [string length $wrapper] $wrapper $cell]} { lappend pins $pin }
  }
  return [lsort $pins]
}

proc ::clock_check::ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# The clock tree report sources this file for the procedures alone
if {[info exists ::clock_check_procs_only]} return

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set skew_limit     0.7
set port_limit     0.25
set capture_limit  0.1
set capture_width  32
set sram_count     8
set problems       {}

proc give_up {reason} {
  puts "check_clocks: FAIL ($reason)"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database    [file join $::env(RESULTS_DIR) [setting CHECK_DB 6_final.odb]]
set constraints [file join $::env(RESULTS_DIR) [setting CHECK_SDC 6_final.sdc]]
foreach file [list $database $constraints] {
  if {![file readable $file]} { give_up "can't read $file" }
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
source /opt/signoff/sdc.tcl

set corners {slow fast}
foreach corner $corners {
  if {$corner ni [sta::scenes]} { give_up "no $corner corner" }
}

# Ideal clocks arrive everywhere at once and would pass every limit
set clk [sta::find_clock clk]
if {$clk eq "NULL"} { give_up "no clock clk in $constraints" }
if {![$clk is_propagated]} { give_up "clk is ideal in $constraints" }

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# CHECK_SPEF holds corner=file pairs. Every corner needs a file, since one
# corner on estimates and the other on extraction would skew the comparison.
set spef [setting CHECK_SPEF ""]
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set files {}
  foreach pair $spef {
    if {![regexp {^([^=]+)=(.+)$} $pair -> corner file]} { give_up "CHECK_SPEF entry $pair is not corner=file" }
    dict set files $corner [file join $::env(RESULTS_DIR) $file]
  }
  foreach corner $corners {
    if {![dict exists $files $corner]} { give_up "CHECK_SPEF names no file for $corner" }
    if {![file readable [dict get $files $corner]]} { give_up "can't read [dict get $files $corner]" }
    read_spef -corner $corner [dict get $files $corner]
  }
  set parasitics "SPEF, [join [lmap corner $corners {list $corner [dict get $files $corner]}] {, }]"
}

puts [format "%-20s %s" database $database]
puts [format "%-20s %s" constraints $constraints]
puts [format "%-20s %s" parasitics $parasitics]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set sinks     [::clock_check::sinks clk]
set arrival   [dict get $sinks arrival]
set owner     [dict get $sinks owner]
set unclocked [dict get $sinks unclocked]
set inverted  [dict get $sinks inverted]
set macros    [lsort [dict get $sinks macros]]
set sram_pins [dict get $sinks sram_pins]

puts [format "%-20s %d pins (%d register, %d SRAM), %d register pins on other clocks" sinks [dict size $arrival] \
  [dict size $owner] [expr {[dict size $arrival] - [dict size $owner]}] [dict get $sinks others]]
puts [string trimright [format "%-20s %d %s" unclocked [llength $unclocked] [lrange $unclocked 0 4]]]
if {[llength $unclocked]} { lappend problems "[llength $unclocked] clk sinks unclocked" }

# The figures count the rising edge of clk as it arrives, so a sink that clk
# reaches only through an inversion can't be measured and fails.
puts [string trimright [format "%-20s %d %s" inverted [llength $inverted] [lrange $inverted 0 4]]]
if {[llength $inverted]} { lappend problems "[llength $inverted] clk sinks inverted" }

puts [format "%-20s %d" srams [llength $macros]]
if {[llength $macros] != $sram_count} { lappend problems "[llength $macros] SRAMs, not $sram_count" }
if {![dict size $arrival]} { give_up "no clk arrival at any sink" }

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

proc row {name values {limit ""} {verdict ""}} {
  puts [string trimright [format "%-52s %9s %9s %9s  %s" $name {*}$values $limit $verdict]]
}

proc verdict {ok} { expr {$ok ? "pass" : "FAIL"} }

row figure $corners limit

set all_pins [dict keys $arrival]
foreach corner $corners {
  lassign [::clock_check::spread $arrival $all_pins $corner] least mean most
  if {$least eq ""} { give_up "no clk arrival at $corner" }
  dict set insertion least $corner $least
  dict set insertion mean $corner $mean
  dict set insertion largest $corner $most
  dict set skew $corner [expr {$most - $least}]
  lassign [::clock_check::spread $arrival $sram_pins $corner] least mean most
  dict set sram_insertion least $corner [expr {$least eq "" ? "none" : [::clock_check::ns $least]}]
  dict set sram_insertion largest $corner [expr {$most eq "" ? "none" : [::clock_check::ns $most]}]
}
foreach kind {least mean largest} {
  row "insertion_${kind}_ns" [lmap corner $corners {::clock_check::ns [dict get $insertion $kind $corner]}]
}
foreach kind {least largest} {
  row "sram_insertion_${kind}_ns" [lmap corner $corners {dict get $sram_insertion $kind $corner}]
}
set ok 1
foreach corner $corners {
  if {[dict get $skew $corner] * 1e9 > $skew_limit} {
    set ok 0
    lappend problems "skew [::clock_check::ns [dict get $skew $corner]] ns at $corner"
  }
}
row skew_ns [lmap corner $corners {::clock_check::ns [dict get $skew $corner]}] [format %.3f $skew_limit] [verdict $ok]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Every member within the window of the group's own mean
set groups [::clock_check::port_groups $owner]
dict for {group pins} $groups {
  if {![llength $pins]} { lappend problems "no $group port register on clk" }
}
set port_pins [lsort -unique [concat {*}[dict values $groups]]]
if {![llength $port_pins]} { give_up "no port register on clk" }
set offsets {}
set outside {}
foreach corner $corners {
  lassign [::clock_check::spread $arrival $port_pins $corner] least mean most
  set largest 0.0
  foreach pin $port_pins {
    set offset [expr {[dict get $arrival $pin $corner] - $mean}]
    set largest [expr {max($largest, abs($offset))}]
    if {abs($offset) * 1e9 > $port_limit} { lappend outside "$pin $corner [format %+.3f [expr {$offset * 1e9}]]" }
  }
  lappend offsets [::clock_check::ns $largest]
}
row "port_registers_[llength $port_pins]_off_mean_ns" $offsets [format %.3f $port_limit] [verdict [expr {![llength $outside]}]]
foreach entry [lrange $outside 0 4] { puts "  outside  $entry ns" }
if {[llength $outside]} { lappend problems "[llength $outside] port register arrivals outside $port_limit ns" }

# ------------------------------------------------------------------------------
# SRAM read capture
# ------------------------------------------------------------------------------

# Latest capture register against clk1 of its SRAM
foreach macro $macros {
  set pins    [::clock_check::capture_pins $owner $macro]
  set wrapper [string range $macro 0 end-[string length .u_macro]]
  set clk1    "$macro/clk1"
  set ok      [expr {[llength $pins] == $capture_width && [dict exists $arrival $clk1]}]
  set figures {}
  foreach corner $corners {
    if {![dict exists $arrival $clk1] || ![llength $pins]} {
      lappend figures none
      continue
    }
    lassign [::clock_check::spread $arrival $pins $corner] least mean most
    set late [expr {($most - [dict get $arrival $clk1 $corner]) * 1e9}]
    lappend figures [format %+.3f $late]
    if {$late > $capture_limit} {
      set ok 0
      lappend problems "capture $wrapper [format %+.3f $late] ns at $corner"
    }
  }
  row "capture_${wrapper}_[llength $pins]_ns" $figures [format %+.3f $capture_limit] [verdict $ok]
  if {[llength $pins] != $capture_width} {
    lappend problems "$wrapper has [llength $pins] capture registers on clk, not $capture_width"
  }
  if {![dict exists $arrival $clk1]} { lappend problems "$clk1 has no clk arrival" }
}

# ------------------------------------------------------------------------------
# SRAM input slew
# ------------------------------------------------------------------------------

# The SRAM view's timing tables end at 0.04 ns of input slew. Every input but
# the clocks is held to 0.5 ns, the view's own default, which the SDC cannot
# set on a pin, so the largest slew is checked here at both corners.
set sram_slew_limit [setting CHECK_SRAM_SLEW 0.5]
set sram_slew_worst 0.0
set sram_slew_pin   none
set sram_slew_count 0
foreach macro $macros {
  foreach pin [get_pins $macro/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[string match clk* [get_property $pin lib_pin_name]]} continue
    incr sram_slew_count
    set slew [get_property $pin slew_max]
    if {$slew > $sram_slew_worst} {
      set sram_slew_worst $slew
      set sram_slew_pin   [get_full_name $pin]
    }
  }
}
set ok [expr {$sram_slew_count > 0 && $sram_slew_worst <= $sram_slew_limit}]
row "sram_input_slew_${sram_slew_count}_pins_ns" [list [format %.3f $sram_slew_worst] ""] [format %.3f $sram_slew_limit] [verdict $ok]
puts "  largest  $sram_slew_pin"
if {!$sram_slew_count} { lappend problems "no SRAM input pin" }
if {$sram_slew_worst > $sram_slew_limit} {
  lappend problems "SRAM input slew [format %.3f $sram_slew_worst] ns at $sram_slew_pin"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $problems]} {
  puts "check_clocks: FAIL ([join $problems {, }])"
  exit 1
}
puts "check_clocks: PASS"
