# ==============================================================================
# capture_sta.tcl           Scan capture timing of one clock and corner
# ==============================================================================
#
# One session of scripts/capture_sta.sh, which sets CAPTURE_CLOCK (clk or
# pclk), CAPTURE_CORNER (slow or fast), CAPTURE_DB, CAPTURE_SDC,
# CAPTURE_SRAM_LIB and, for extracted parasitics, CAPTURE_SPEF.

set capture_period 50.0
set problems       {}

proc give_up {reason} {
  puts "capture_sta_session: FAIL ($reason)"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} { return "" }
  return $::env($name)
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# Setup is checked at ss and hold at ff
set corners {
  slow {sky130_fd_sc_hd__ss_100C_1v60 setup max}
  fast {sky130_fd_sc_hd__ff_n40C_1v95 hold  min}
}

set clock  [setting CAPTURE_CLOCK]
set corner [setting CAPTURE_CORNER]
if {$clock ni {clk pclk}} { give_up "CAPTURE_CLOCK is '$clock', not clk or pclk" }
if {![dict exists $corners $corner]} { give_up "CAPTURE_CORNER is '$corner', not slow or fast" }
lassign [dict get $corners $corner] cell_library check side
set held [expr {$clock eq "clk" ? "pclk" : "clk"}]

if {[setting PDK_ROOT] eq ""} { give_up "PDK_ROOT is not set" }
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_library.lib
set database     [setting CAPTURE_DB]
set constraints  [setting CAPTURE_SDC]
set sram_liberty [setting CAPTURE_SRAM_LIB]
set spef         [setting CAPTURE_SPEF]
foreach file [list $cell_liberty $sram_liberty $database $constraints {*}$spef] {
  if {$file eq "" || ![file readable $file]} { give_up "can't read '$file'" }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

define_corners $corner
read_liberty -corner $corner $cell_liberty
read_liberty -corner $corner $sram_liberty
if {[catch {read_db $database} message]} { give_up "can't read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $database" }

# Parasitics before the SDC, because its port delays refer to the mean
# register arrival
if {$spef eq ""} {
  if {[setting FLOW_HOME] eq ""} { give_up "FLOW_HOME is not set" }
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
} else {
  if {[catch {read_spef $spef} message]} { give_up "can't read $spef: $message" }
  set parasitics "SPEF $spef"
}

# A SPEF of another layout reads with warnings only and leaves most drivers
# bare. Unused ports and unloaded outputs stay bare in any case.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} { give_up "no parasitic annotation report" }
set nets [llength [$block getNets]]
if {$bare > 0.1 * $nets} { lappend problems "$bare drivers without parasitics on $nets nets" }

# Before the tree, the clk port drives every register directly or through
# its one port buffer
set clock_term [$block findBTerm clk]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} { give_up "no clk port net in $database" }
set loads [[$clock_term getNet] getITerms]
if {[llength $loads] == 1} {
  foreach iterm [[[lindex $loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set loads [[$iterm getNet] getITerms] }
  }
}
set ::clock_tree_built [expr {[llength $loads] < 100}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal, the database has no clock tree"}]

# The mode file reads the pulsed clock from rcb_capture_clock
set rcb_capture_clock $clock
if {[catch {read_sdc $constraints} message]} { give_up "can't read $constraints: $message" }
source /opt/signoff/sdc.tcl

puts [format "%-20s %s" database $database]
puts [format "%-20s %s" constraints $constraints]
puts [format "%-20s %s" liberty "$cell_liberty $sram_liberty"]
puts [format "%-20s %s, %d drivers unannotated" parasitics $parasitics $bare]
puts [format "%-20s %s" clocks $clocks]
puts [format "%-20s %s pulsed, %s held low, %s at %s" session $clock $held $check $corner]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

foreach name [list $clock $held] {
  if {[sta::find_clock $name] eq "NULL"} { give_up "no clock $name in $constraints" }
}
set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
puts [format "%-20s %.3f ns" period $period]
if {abs($period - $capture_period) > 0.001} {
  lappend problems "$clock period [format %.3f $period] ns, not $capture_period"
}

# Port values the mode file must hold
set held_ports [dict create test_mode 1 scan_en 0 rst_n 1 presetn 1 $held 0]
set values {}
dict for {port value} $held_ports {
  set found [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  lappend values $port=$found
  if {$found ne $value} { lappend problems "$port at $found, not $value" }
}
puts [format "%-20s %s" "held ports" [join $values {, }]]

# ------------------------------------------------------------------------------
# Register clocks
# ------------------------------------------------------------------------------

# The held clock keeps its definition but its port is at 0, so it clocks no
# register. No path can then run between the domains, and every register
# must either see the pulsed clock or sit on a constant clock pin.
sta::worst_slack_cmd max
set pulsed_pins 0
set held_pins   0
set unclocked   {}
set crossed     {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set seen [dict merge [::clock_arrival::at_vertex $vertex rise] [::clock_arrival::at_vertex $vertex fall]]
  if {[dict exists $seen $held]} {
    lappend crossed [sta::get_full_name $pin]
  } elseif {[dict exists $seen $clock]} {
    incr pulsed_pins
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr held_pins
  } else {
    lappend unclocked [sta::get_full_name $pin]
  }
}
puts [format "%-20s %d on %s, %d on a held clock, %d unclocked %s" "register clocks" \
  $pulsed_pins $clock $held_pins [llength $unclocked] [lrange $unclocked 0 4]]
if {[llength $crossed]} { lappend problems "$held reaches [llength $crossed] register clock pins ([lindex $crossed 0])" }
if {!$pulsed_pins} { lappend problems "$clock reaches no register" }
if {[llength $unclocked]} { lappend problems "[llength $unclocked] register clock pins unclocked" }

# No path starts or ends on the held clock, ports included
set held_paths 0
foreach direction {-from -to} {
  set paths [find_timing_paths $direction [get_clocks $held] -path_delay min_max -group_path_count 1]
  if {[llength $paths]} {
    incr held_paths [llength $paths]
    lappend problems "$held times a path to [get_full_name [[lindex $paths 0] pin]]"
  }
}
puts [format "%-20s %d" "held_clock_paths" $held_paths]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set timed 0
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_$side] ne "INF"} { incr timed }
}
set worst     [sta::worst_slack_cmd $side]
set total     [sta::total_negative_slack_cmd $side]
set violating [sta::endpoint_violation_count $side]

if {!$timed || $worst > 1e20} {
  lappend problems "no timed $check path"
  set worst_text none
} else {
  set worst_text [format %+.3f [sta::time_sta_ui $worst]]
  if {$worst < 0} { lappend problems "$check slack $worst_text ns, $violating endpoints violating" }
}
puts [format "%-20s %s" "${check}_worst_ns" $worst_text]
puts [format "%-20s %.3f" "${check}_tns_ns" [sta::time_sta_ui $total]]
puts [format "%-20s %d" "${check}_endpoints" $timed]
puts [format "%-20s %d" "${check}_violating" $violating]

report_checks -path_delay $side -group_path_count 10 -format end -digits 3
report_checks -path_delay $side -digits 3 -fields {slew cap fanout}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "capture_sta_result $clock $corner $check $worst_text $timed $violating"
if {[llength $problems]} {
  puts "capture_sta_session: FAIL ([join $problems {, }])"
  exit 1
}
puts "capture_sta_session: PASS"
