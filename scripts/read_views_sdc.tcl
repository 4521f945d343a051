# ==============================================================================
# read_views_sdc.tcl        Read-back of a hand-off SDC on the netlist
# ==============================================================================

set problems {}

proc give_up {reason} {
  puts "read_views_sdc: FAIL ($reason)"
  exit 1
}

# Runs a read and returns what it reported, so that a warning fails as an
# error does
proc quietly {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set said [sta::redirect_string_end]
  if {$failed} { give_up "$args: [string trim "$message [lindex [split [string trim $said] \n] end]"]" }
  return $said
}

# The lines of a report that the pattern does not excuse
proc complaints {said {excused {}}} {
  set lines {}
  foreach line [split $said \n] {
    if {![regexp {Warning|Error} $line]} continue
    if {$excused ne "" && [regexp -- $excused $line]} continue
    lappend lines [string trim $line]
  }
  return $lines
}

foreach name {READ_VIEWS_DIR READ_VIEWS_MODE READ_VIEWS_CORNER READ_VIEWS_SRAM_LIB PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set views       $::env(READ_VIEWS_DIR)
set mode        $::env(READ_VIEWS_MODE)
set corner      $::env(READ_VIEWS_CORNER)
set with_spef   [expr {[info exists ::env(READ_VIEWS_SPEF)] && $::env(READ_VIEWS_SPEF) eq "1"}]
set constraints $views/rcb_$mode.sdc
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

define_corners $corner
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(READ_VIEWS_SRAM_LIB)
read_liberty $views/rcb_$corner.lib
read_verilog $views/rcb.v
link_design rcb

# Every port of the netlist is a pin of the timing model, which adds the
# supply pins
set model [get_lib_cells rcb_$corner/rcb]
if {$model eq ""} { give_up "no cell rcb in rcb_$corner.lib" }
set unmodelled {}
foreach port [get_ports *] {
  if {[$model find_liberty_port [get_full_name $port]] eq "NULL"} { lappend unmodelled [get_full_name $port] }
}
if {[llength $unmodelled]} { lappend problems "ports missing from the model: [lrange $unmodelled 0 4]" }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SRAM derates above 2 warn by design
set said [quietly read_sdc $constraints]
foreach line [complaints $said {derating factor greater than 2\.0}] { lappend problems "rcb_$mode.sdc: $line" }

foreach clock {clk pclk} {
  set found [sta::find_clock $clock]
  if {$found eq "NULL"} {
    lappend problems "no clock $clock"
  } elseif {![$found is_propagated]} {
    lappend problems "$clock is ideal"
  } else {
    puts [format "%-20s %s %.3f ns, propagated" clock $clock [sta::time_sta_ui [$found period]]]
  }
}

# Inputs without a delay must be the asynchronous ones that a max delay
# bounds from the port
set channel [open $constraints]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set bounded {}
foreach line [split $text \n] {
  if {![regexp {^set_max_delay .*-from (.*)$} $line -> from]} continue
  foreach {all name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] { lappend bounded $name }
}
set said [quietly check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
  -generated_clocks]
set undelayed {}
set listing 0
foreach line [split $said \n] {
  if {[regexp {input ports missing set_input_delay} $line]} {
    set listing 1
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing} {
    if {$name ni $bounded} { lappend undelayed $name }
  } elseif {[regexp {Warning|Error} $line]} {
    set listing 0
    lappend problems "check_setup: [string trim $line]"
  }
}
if {[llength $undelayed]} { lappend problems "inputs without a delay or bound: [lrange $undelayed 0 4]" }
puts [format "%-20s %s" "bounded inputs" [lsort -unique $bounded]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A SPEF of another layout reads with warnings. A driver left bare must have
# no load, as the unused outputs of adder cells have none.
if {$with_spef} {
  set said [quietly read_spef $views/rcb_$corner.spef]
  foreach line [complaints $said] { lappend problems "rcb_$corner.spef: $line" }

  set said [quietly report_parasitic_annotation -report_unannotated]
  set bare 0
  set loaded {}
  foreach line [split $said \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr bare
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend loaded $name }
  }
  puts [format "%-20s %s, %d drivers bare, %d of them loaded" parasitics rcb_$corner.spef $bare [llength $loaded]]
  if {[llength $loaded]} { lappend problems "loaded drivers without parasitics: [lrange $loaded 0 4]" }

  # For the record only, since sign-off judges the timing
  set scene [sta::find_scene $corner]
  puts [format "%-20s %s setup %.3f ns, hold %.3f ns" "worst slack" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] { puts "  $problem" }
  give_up "[llength $problems] problems"
}
puts "read_views_sdc: PASS"
