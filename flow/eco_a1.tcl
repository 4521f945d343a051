# ==============================================================================
# eco_a1.tcl                Revision A1 metal change on the A0 database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
source [file join $project scripts fan_in.tcl]
source [file join $project flow held_routing.tcl]
source [file join $project flow held_patches.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A broken precondition stops the stage at once. Findings of the checks are
# collected, so that one run lists all of them.
proc stop {message} {
  puts "eco_a1: FAIL $message"
  exit 1
}

set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "eco_a1: error: $message"
}

set cell_limit 30
set revision   [setting A1_REVISION 0xA1]

# Wire a driver may take before a buf_4 spare repeats it, as in the gate
# lists. At ss a buf_4 reached 1.38 ns of slew over 1,500 um on a trial,
# against the 1.5 ns limit, so its reach stays at 1,200 um.
set spare_reach  400.0
set reach_weak   [setting ECO_REACH_WEAK 400.0]
set reach_strong [setting ECO_REACH_STRONG 1200.0]

# ------------------------------------------------------------------------------
# A0 database and parasitics
# ------------------------------------------------------------------------------

set a0_db  [file normalize [file join $project [setting A0_DB build/flow/results/sky130hd/rcb/base/6_final.odb]]]
set a0_sdc [file rootname $a0_db].sdc
set a0_spef_dir [file normalize [file join $project [setting A0_SPEF_DIR build/signoff/rcb/parasitics]]]
set spef_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
foreach file [list $a0_db $a0_sdc {*}[lmap {scene corner} $spef_corners {file join $a0_spef_dir $corner.spef}]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
read_db $a0_db
read_sdc $a0_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
puts "eco_a1: A0 database $a0_db, [llength [$block getInsts]] instances"

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  stop "$a0_db has no routed wires"
}

# Sign-off's extraction of A0, one file per corner of the session
foreach {scene corner} $spef_corners {
  read_spef -corner $scene [file join $a0_spef_dir $corner.spef]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_before [sta::format_time [sta::worst_slack_scene $slow max] 3]
set hold_before  [sta::format_time [sta::worst_slack_scene $fast min] 3]

proc unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    stop "no count in the parasitic annotation report"
  }
  return $count
}
set unannotated_before [unannotated]
set antennas_before [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_a1_antennas_a0.log]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

# Names and places
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc master_of {inst} {
  return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
}

proc drive {inst} {
  if {[regexp {_(\d+)$} [master_of $inst] -> strength]} {
    return $strength
  }
  return 1
}

# Pins and loads
proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc input_loads {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^(inv|clkinv)_\d+$} [master_of $inst]]
}

# Source of a signal and the inversions on the way
proc source_of {net {through_inverters 0}} {
  set inversions 0
  while {1} {
    set pin [driver $net]
    if {$pin eq "NULL"} {
      return [list "" $inversions]
    }
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_inverters && [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list $inst $inversions]
    }
  }
}

# Buffered copies of a net
proc buffer_tree {net} {
  set tree {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend tree $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $tree
}

# Flops fed at D
proc data_loads {net} {
  set flops {}
  foreach part [buffer_tree $net] {
    foreach pin [$part getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "D" && [[[$pin getInst] getMaster] isSequential]} {
        lappend flops [$pin getInst]
      }
    }
  }
  return $flops
}

# Registers by name
set sequential {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend sequential [plain [$inst getName]] $inst
  }
}

proc flops_named {pattern} {
  set found {}
  foreach {name inst} $::sequential {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc one {what found} {
  if {[llength $found] != 1} {
    stop "$what: [llength $found] matches, 1 expected"
  }
  return [lindex $found 0]
}

proc literal {text} {
  return [regsub -all {[][\\.$^*+?(){}|]} $text {\\&}]
}

# Output value from the Liberty function
proc evaluate {inst pin values} {
  set port [lindex [get_lib_pins */[[$inst getMaster] getName]/$pin] 0]
  set text [$port function]
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $values &]}]
  set text [string map {* && + ||} $text]
  return [expr [subst -nobackslashes -novariables $text]]
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

proc snapshot {} {
  set cells {}
  set pins {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] && ![$pin isOutputSignal]} continue
      set net [$pin getNet]
      dict set pins "$name/[[$pin getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return [list $cells $pins]
}

lassign [snapshot] cells_before pins_before

# ------------------------------------------------------------------------------
# Spare inventory
# ------------------------------------------------------------------------------

# A spare is free while its data inputs are on a tie cell and its output
# drives nothing. The clock, reset and scan pins of the spare flops are
# connected in A0 and do not count.
set spares {}
set free_count [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]]} continue
  set type [master_of $inst]
  if {$type eq "conb_1"} continue
  set free 1
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    set net  [$pin getNet]
    if {[$pin isInputSignal] && $name ni {CLK RESET_B SCD SCE}} {
      if {$net eq "NULL" || [driver $net] eq "NULL" || [master_of [[driver $net] getInst]] ne "conb_1"} {
        set free 0
      }
    } elseif {[$pin isOutputSignal] && $name ne "Q" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
  }
  if {$free} {
    lappend spares [list $inst $type [centre $inst]]
    dict incr free_count $type
  }
}
puts "eco_a1: [llength $spares] free spare cells"
foreach {type count} $free_count {
  puts [format "  %-12s %4d" $type $count]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Spare gates are dont_touch, which odb enforces on every connection, so the
# flag is lifted for the edit alone.
set touched [dict create]
proc hook {pin net} {
  set inst [$pin getInst]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$pin getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $pin disconnect
  }
  if {$net ne ""} {
    $pin connect $net
    dict set ::touched [$net getName] $net
  }
  $inst setDoNotTouch $keep
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    stop "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

set used [dict create]
set roles {}
proc take {eco role type anchor} {
  set best ""
  foreach spare $::spares {
    lassign $spare inst spare_type point
    if {$spare_type ne $type || [dict exists $::used $inst]} continue
    set gap [distance $point $anchor]
    if {$gap <= $::spare_reach && ($best eq "" || $gap < [lindex $best 1])} {
      set best [list $inst $gap]
    }
  }
  if {$best eq ""} {
    stop "$eco $role: no free $type within $::spare_reach um of [format {(%.0f, %.0f)} {*}$anchor]"
  }
  set inst [lindex $best 0]
  dict set ::used $inst $eco
  lappend ::roles [list $eco $role $type [$inst getName] {*}[centre $inst]]
  return $inst
}

# Spare gate with a new output net
proc gate {eco role type anchor output net_name} {
  set inst [take $eco $role $type $anchor]
  hook [$inst findITerm $output] [new_net $net_name]
  return $inst
}

proc out {inst} {
  return [[output_pin $inst] getNet]
}

# Nearest point of a signal and its drive there
proc tap {net target} {
  set best ""
  foreach part [buffer_tree $net] {
    set source [driver $part]
    set strength [expr {$source eq "NULL" ? 1 : [drive [$source getInst]]}]
    foreach pin [$part getITerms] {
      set point [centre [$pin getInst]]
      if {$best eq "" || [distance $point $target] < [distance [lindex $best 1] $target]} {
        set best [list $part $point $strength]
      }
    }
  }
  return $best
}

# Load onto a signal, with repeaters
proc feed {eco label net pin} {
  set target [centre [$pin getInst]]
  lassign [tap $net $target] net point strength
  set count 0
  while {[set reach [expr {$strength >= 4 ? $::reach_strong : $::reach_weak}]] < [distance $point $target]} {
    set best ""
    foreach spare $::spares {
      lassign $spare inst type spot
      if {$type ne "buf_4" || [dict exists $::used $inst] || [distance $point $spot] > $reach} continue
      if {$best eq "" || [distance $spot $target] < [distance [lindex $best 2] $target]} {
        set best $spare
      }
    }
    if {$best eq "" || [distance [lindex $best 2] $target] >= [distance $point $target]} {
      stop "$eco $label: no free buf_4 within [format %.0f $reach] um of [format {(%.0f, %.0f)} {*}$point]"
    }
    incr count
    set repeater [take $eco "$label, repeater $count" buf_4 [lindex $best 2]]
    hook [$repeater findITerm A] $net
    set net [new_net "${eco}_[regsub -all {\W+} $label _]_r$count"]
    hook [$repeater findITerm X] $net
    set point [centre $repeater]
    set strength 4
  }
  hook $pin $net
}

# Loads that leave an existing net
set moved {}
proc move_load {what pin net} {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  lappend ::moved [list $what [plain $name] [plain [[$pin getNet] getName]] [plain [$net getName]] $name]
}

# ------------------------------------------------------------------------------
# ECO 1: lane run qualified by frame-active
# ------------------------------------------------------------------------------

set active_port [$block findBTerm seq_frame_active]
if {$active_port eq "NULL"} {
  stop "no port seq_frame_active"
}
set active   [one "seq_frame_active pin register" [data_loads [$active_port getNet]]]
set lane_run [one "LANE_RUN source register" [flops_named {^u_ctrl\.source_lane_run(\$|$)}]]

# The register must take enable_sampled alone, which the AND then qualifies
set lane_pin [$lane_run findITerm D]
set lane_net [$lane_pin getNet]
set lane_source [lindex [source_of $lane_net] 0]
if {$lane_source eq "" || ![regexp {^u_ctrl\.enable_sampled(\$|$)} [plain [$lane_source getName]]]} {
  stop "LANE_RUN source register D is not enable_sampled"
}

set and_gate [gate eco1 "LANE_RUN and FRAME_ACTIVE" and2_1 [centre $lane_run] X eco1_lane_run]
move_load eco1 $lane_pin [out $and_gate]
hook $lane_pin [out $and_gate]
feed eco1 "enable_sampled" $lane_net [$and_gate findITerm A]
feed eco1 "frame_active" [[$active findITerm Q] getNet] [$and_gate findITerm B]

# ------------------------------------------------------------------------------
# ECO 2 sources
# ------------------------------------------------------------------------------

# Stage RX of the negation register feeds the lanes. Synthesis names its bits
# by the flat index or by stage and bit.
proc negation {receiver component bit} {
  set flat [expr {7 * $receiver + $bit}]
  set stem "^gen_slice\\\[$receiver\\\]\\.u_slice\\.stage_negated_$component"
  return [one "receiver $receiver negation $component bit $bit" \
    [flops_named "${stem}(\\\[$flat\\\]|\\\[$receiver\\\]\\\[$bit\\\])(\\\$|\$)"]]
}

# RX_EN register of each slice, beside LANE_RUN in its first enable tap
set lane_chain [list $lane_run]
set pending [list $lane_run]
while {[llength $pending]} {
  set pending [lassign $pending flop]
  foreach next [data_loads [[$flop findITerm Q] getNet]] {
    if {$next ni $lane_chain} {
      lappend lane_chain $next
      lappend pending $next
    }
  }
}

proc rx_enable {receiver} {
  set tap [one "receiver $receiver enable tap" [flops_named "^gen_slice\\\[$receiver\\\]\\.u_slice\\.enable_tap\\\[1\\\]"]]
  set found {}
  foreach flop [cone_flops [[$tap findITerm D] getNet] 6] {
    if {$flop ni $::lane_chain} {
      lappend found $flop
    }
  }
  return [one "receiver $receiver RX_EN register" $found]
}

# Reset roots of the core and of each slice
proc reset_root {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [lindex [source_of $net] 0]
}

proc majority_root {flops what} {
  set counts [dict create]
  foreach flop $flops {
    set root [reset_root $flop]
    if {$root ne ""} {
      dict incr counts $root
    }
  }
  if {![dict size $counts]} {
    stop "no reset root for $what"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

set core_reset [majority_root [flops_named {^u_regs\.status_}] "the STATUS register"]
set slice_resets {}
for {set receiver 0} {$receiver < 4} {incr receiver} {
  lappend slice_resets [majority_root [flops_named "^gen_slice\\\[$receiver\\\]\\.u_slice\\.(enable_tap|dump_valid|write_enable)"] \
    "slice $receiver"]
}

# ------------------------------------------------------------------------------
# ECO 2: over-range chain
# ------------------------------------------------------------------------------

# Each slice detects +32 in its negation (bit 5 set, bit 6 clear) with one
# mux2 per component and qualifies by RX_EN in an o21ai, which gives the
# term inverted. Slices 3 to 1 end in a pipeline flop, and slice 0 forms the
# inverted set term of the sticky flag.
set hop ""
set hops {}
foreach receiver {3 2 1 0} {
  set points {}
  set detects {}
  foreach component {i q} {
    set bit5 [negation $receiver $component 5]
    set bit6 [negation $receiver $component 6]
    set detect [gate eco2 "rx$receiver $component detect" mux2_1 \
      [middle [list [centre $bit5] [centre $bit6]]] X eco2_rx${receiver}_detect_$component]
    feed eco2 "rx$receiver neg${component}6" [[$bit6 findITerm Q] getNet] [$detect findITerm S]
    feed eco2 "rx$receiver neg${component}5" [[$bit5 findITerm Q] getNet] [$detect findITerm A0]
    lappend points [centre $detect]
    lappend detects $detect
  }

  set qualify [gate eco2 "rx$receiver qualify by RX_EN" o21ai_1 [middle $points] Y eco2_rx${receiver}_over_n]
  feed eco2 "rx$receiver detect i" [out [lindex $detects 0]] [$qualify findITerm A1]
  feed eco2 "rx$receiver detect q" [out [lindex $detects 1]] [$qualify findITerm A2]
  set enable [rx_enable $receiver]
  puts "eco_a1: receiver $receiver RX_EN register [plain [$enable getName]]"
  feed eco2 "rx$receiver RX_EN" [[$enable findITerm Q] getNet] [$qualify findITerm B1]

  if {$receiver == 3} {
    set chain [gate eco2 "rx3 over-range" inv_1 [centre $qualify] Y eco2_rx3_chain]
    feed eco2 "rx3 over_n" [out $qualify] [$chain findITerm A]
  } elseif {$receiver > 0} {
    set chain [gate eco2 "rx$receiver OR into chain" a2bb2o_1 [centre $qualify] X eco2_rx${receiver}_chain]
    foreach pin {A1_N A2_N} {
      feed eco2 "rx$receiver over_n" [out $qualify] [$chain findITerm $pin]
    }
    foreach pin {B1 B2} {
      feed eco2 "rx[expr {$receiver + 1}] hop" [[$hop findITerm Q] getNet] [$chain findITerm $pin]
    }
  } else {
    set chain [gate eco2 "rx0 set term, inverted" mux2_1 [centre $qualify] X eco2_set_n]
    feed eco2 "rx0 over_n" [out $qualify] [$chain findITerm A0]
    feed eco2 "rx1 hop" [[$hop findITerm Q] getNet] [$chain findITerm S]
    set set_n $chain
  }

  if {$receiver > 0} {
    set hop [take eco2 "rx$receiver pipeline flop" sdfrtp_1 [centre $chain]]
    feed eco2 "rx$receiver chain" [out $chain] [$hop findITerm D]
    lappend hops $hop [lindex $slice_resets $receiver] "slice $receiver reset"
  }
}

# STATUS register, write strobe and data bit 2. The clear of OVERRUN is the
# gate fed by write data bit 0. With the flag's own input held at the value
# that lets the clear through, that gate must be a product of its inputs,
# and the inputs other than the data bit, each at its active level, make the
# write strobe.
set overrun [one "STATUS.OVERRUN register" [flops_named {^u_regs\.status_overrun(\$|$)}]]
set status_point [middle [lmap flop [flops_named {^u_regs\.status_}] {centre $flop}]]
set clear_gate ""
foreach inst [cone_gates [[$overrun findITerm D] getNet] 4] {
  set data_pin ""
  set hold_pins {}
  set strobe_pins {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [source_of [$pin getNet] 1] root
    if {$root ne "" && [regexp {(^|\.)write_data\[0\]} [plain [$root getName]]]} {
      set data_pin $pin
      set data_root $root
    } elseif {$root eq $overrun} {
      lappend hold_pins $pin
    } else {
      lappend strobe_pins $pin
    }
  }
  if {$data_pin ne "" && [llength $strobe_pins]} {
    set clear_gate $inst
    break
  }
}
if {$clear_gate eq ""} {
  stop "no clear gate of STATUS.OVERRUN with write data bit 0"
}
set output [[[output_pin $clear_gate] getMTerm] getName]
set inputs [concat [list $data_pin] $strobe_pins]
set names  [lmap pin $inputs {[$pin getMTerm] getName}]
set holds  [lmap pin $hold_pins {[$pin getMTerm] getName}]
set levels ""
foreach hold_value {0 1} {
  set minterms {}
  for {set code 0} {$code < (1 << [llength $names])} {incr code} {
    set values [dict create]
    foreach name $holds {
      dict set values $name $hold_value
    }
    foreach name $names index [lsearch -all $names *] {
      dict set values $name [expr {($code >> $index) & 1}]
    }
    lappend minterms [evaluate $clear_gate $output $values]
  }
  foreach polarity {0 1} {
    set hits [lsearch -all -exact $minterms [expr {1 - $polarity}]]
    if {[llength $hits] == 1} {
      set levels [lmap index [lsearch -all $names *] {expr {([lindex $hits 0] >> $index) & 1}}]
    }
  }
  if {$levels ne ""} break
}
if {$levels eq ""} {
  stop "clear gate [plain [$clear_gate getName]] ([master_of $clear_gate]) is no product of its inputs"
}
if {([lindex $levels 0] ^ [lindex [source_of [$data_pin getNet] 1] 1] % 2) != 1} {
  stop "clear gate [plain [$clear_gate getName]] takes write data bit 0 at level 0"
}
set strobe_nets {}
foreach pin $strobe_pins level [lrange $levels 1 end] {
  lappend strobe_nets [list [$pin getNet] $level]
}
puts "eco_a1: OVERRUN clear [plain [$clear_gate getName]] ([master_of $clear_gate]), strobe [join [lmap item $strobe_nets {
  format "%s%s" [expr {[lindex $item 1] ? "" : "!"}] [plain [[lindex $item 0] getName]]}] { & }]"

regexp {^(.*write_data)\[0\]} [plain [$data_root getName]] -> stem
set data_bit [one "STATUS write data bit 2" [flops_named "^[literal $stem]\\\[2\\\](\\\$|\$)"]]

set read_ties {}
set revision_ties {}
foreach inst [$block getInsts] {
  if {[master_of $inst] ne "conb_1"} continue
  set name [plain [$inst getName]]
  if {[regexp {^u_regs\.u_status_reserved\.} $name]} {
    lappend read_ties $inst
  } elseif {[regexp {^u_regs\.u_revision\.gen_bit\[(\d+)\]\.u_tie$} $name -> bit]} {
    dict lappend revision_ties $bit $inst
  }
}
set read_tie [one "STATUS bit 2 tie cell" $read_ties]
set read_pin [one "STATUS bit 2 read term" [input_loads [[$read_tie findITerm LO] getNet]]]

# Sticky flag: set | (flag & !(strobe & data bit 2))
set flag   [take eco2 "sticky flag" sdfrtp_1 $status_point]
set sticky [gate eco2 "sticky set and hold" a2bb2o_1 [centre $flag] X eco2_flag_next]
feed eco2 "flag next" [out $sticky] [$flag findITerm D]
feed eco2 "flag" [[$flag findITerm Q] getNet] [$sticky findITerm B1]
foreach pin {A1_N A2_N} {
  feed eco2 "set_n" [out $set_n] [$sticky findITerm $pin]
}
lappend hops $flag $core_reset "core reset"

# The strobe joins its two terms at their active level: an and2 for two
# positive terms, a nor2 for two inverted ones
set levels [lsort -unique [lmap item $strobe_nets {lindex $item 1}]]
if {[llength $strobe_nets] != 2 || [llength $levels] != 1} {
  stop "write strobe of [llength $strobe_nets] terms at levels $levels is not served"
}
set clear  [gate eco2 "clear by write strobe and data bit 2" nand2_1 [centre $sticky] Y eco2_clear_n]
set strobe [gate eco2 "STATUS write strobe" [expr {$levels ? "and2_1" : "nor2_1"}] [centre $clear] \
  [expr {$levels ? "X" : "Y"}] eco2_strobe]
foreach pin {A B} item $strobe_nets {
  feed eco2 "write strobe [plain [[lindex $item 0] getName]]" [lindex $item 0] [$strobe findITerm $pin]
}
feed eco2 "strobe" [out $strobe] [$clear findITerm A]
feed eco2 "write data bit 2" [[$data_bit findITerm Q] getNet] [$clear findITerm B]
feed eco2 "clear_n" [out $clear] [$sticky findITerm B2]

# The bit 2 read term moves from its tie cell to the flag
move_load eco2 $read_pin [[$flag findITerm Q] getNet]
feed eco2 "flag to read term" [[$flag findITerm Q] getNet] $read_pin

# ------------------------------------------------------------------------------
# ID revision
# ------------------------------------------------------------------------------

# Each revision bit reads the HI or LO pin of a tie cell of its own, so a bit
# changes by moving its loads to the other pin.
set current 0
set wanted [expr {$revision}]
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [one "revision bit $bit tie cell" [expr {[dict exists $revision_ties $bit] ? [dict get $revision_ties $bit] : {}}]]
  set loads {}
  foreach side {HI LO} {
    dict set loads $side [input_loads [[$tie findITerm $side] getNet]]
  }
  if {[llength [dict get $loads HI]] && [llength [dict get $loads LO]]} {
    stop "revision bit $bit reads both pins of [plain [$tie getName]]"
  }
  set value [expr {[llength [dict get $loads HI]] ? 1 : 0}]
  set current [expr {$current | ($value << $bit)}]
  set target [expr {($wanted >> $bit) & 1}]
  if {$target == $value} continue
  set from [expr {$value ? "HI" : "LO"}]
  set to   [expr {$target ? "HI" : "LO"}]
  set net  [[$tie findITerm $to] getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$tie getName]_$to"]
    hook [$tie findITerm $to] $net
  }
  foreach pin [dict get $loads $from] {
    move_load id $pin $net
    hook $pin $net
  }
}
puts [format "eco_a1: ID revision 0x%02X to 0x%02X" $current $wanted]

# ------------------------------------------------------------------------------
# Spare flops: clock, scan chain and reset
# ------------------------------------------------------------------------------

# The tree gave each spare flop its leaf, which stays. The flops were
# stitched into the chains at placement, so the chain lengths do not change.
# Each flop's reset moves to the tree of its RTL reset where the spare
# took another slice's stage.
# Chain neighbours of a flop, behind buffers: the driver of its scan input,
# and the scan input, lockup latch or scan output that its Q feeds
proc chain_neighbours {flop} {
  set previous ""
  set next ""
  set input [[$flop findITerm SCD] getNet]
  if {$input ne "NULL"} {
    lassign [source_of $input] source
    set previous [expr {$source eq "" ? "scan input" : [plain [$source getName]]}]
  }
  foreach net [buffer_tree [[$flop findITerm Q] getNet]] {
    foreach pin [input_loads $net] {
      if {[[$pin getMTerm] getName] eq "SCD" || [regexp {^dlxtn_} [master_of [$pin getInst]]]} {
        set next [plain [[$pin getInst] getName]]
      }
    }
    foreach port [$net getBTerms] {
      set next [$port getName]
    }
  }
  return [list $previous $next]
}

foreach {flop root what} $hops {
  set name [plain [$flop getName]]
  set clock [[$flop findITerm CLK] getNet]
  set clock_driver [expr {$clock eq "NULL" ? "NULL" : [driver $clock]}]
  if {$clock_driver eq "NULL" || ![regexp {^clk(buf|inv)_} [master_of [$clock_driver getInst]]]} {
    problem "$name: clock pin not on a leaf of the tree"
  }
  lassign [chain_neighbours $flop] previous next
  if {$previous eq "" || $next eq ""} {
    problem "$name: not in a scan chain (from '$previous' to '$next')"
  }
  set now [reset_root $flop]
  if {$now ne $root} {
    set best ""
    foreach net [buffer_tree [out $root]] {
      foreach pin [$net getITerms] {
        set gap [distance [centre [$pin getInst]] [centre $flop]]
        if {$best eq "" || $gap < [lindex $best 1]} {
          set best [list $net $gap]
        }
      }
    }
    set reset_net [lindex $best 0]
    puts [format "eco_a1: %s reset moves from %s to %s (%s, %.0f um)" $name \
      [plain [[[$flop findITerm RESET_B] getNet] getName]] [plain [$reset_net getName]] $what [lindex $best 1]]
    move_load reset [$flop findITerm RESET_B] $reset_net
    hook [$flop findITerm RESET_B] $reset_net
  }
  if {[reset_root $flop] ne $root} {
    problem "$name: reset not on the $what"
  }
  puts [format "eco_a1: %-16s clock %-32s scan %s -> %s, %s" $name [plain [$clock getName]] $previous $next $what]
}

# ------------------------------------------------------------------------------
# Checks of the change
# ------------------------------------------------------------------------------

lassign [snapshot] cells_after pins_after

# No cell added, removed, resized or moved
proc compare_cells {when cells} {
  set added 0
  foreach name [dict keys $cells] {
    if {![dict exists $::cells_before $name]} {
      incr added
    }
  }
  set removed 0
  set resized 0
  set moved 0
  foreach {name was} $::cells_before {
    if {![dict exists $cells $name]} {
      incr removed
      continue
    }
    lassign $was master location orient status
    lassign [dict get $cells $name] now_master now_location now_orient now_status
    if {$now_master ne $master} {
      incr resized
    }
    if {$now_location ne $location || $now_orient ne $orient || $now_status ne $status} {
      incr moved
    }
  }
  puts "eco_a1: $when, $added cells added, $removed removed, $resized resized, $moved moved"
  if {$added || $removed || $resized || $moved} {
    problem "cells changed $when"
  }
}
compare_cells "after the change" $cells_after

# Connections change on spares, tie outputs and the planned loads only
set planned [lmap item $moved {lindex $item 1}]
set changed [dict create]
foreach {key was} $pins_before {
  if {[dict get $pins_after $key] eq $was} continue
  set raw  [string range $key 0 [string last / $key]-1]
  set name [plain $raw]
  set pin  [string range $key [string last / $key]+1 end]
  if {[regexp {^spare_\d+_} $name]} {
    dict set changed $raw 1
  } elseif {[plain $key] ni $planned && !($pin in {HI LO} && [regexp {\.u_tie$} $name])} {
    problem "[plain $key] moved from [plain $was] to [plain [dict get $pins_after $key]] outside the plan"
  }
}

# Cells of each change, counted from the database: a spare whose pins
# changed belongs to the change whose nets it now carries
set counts [dict create eco1 0 eco2 0]
foreach raw [dict keys $changed] {
  set inst [$block findInst $raw]
  set name [plain $raw]
  set owners {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [regexp {^(eco[12])_} [$net getName] -> eco]} {
      lappend owners $eco
    }
  }
  set owners [lsort -unique $owners]
  if {[llength $owners] != 1} {
    problem "$name changed with nets of [expr {[llength $owners] ? [join $owners { and }] : "neither change"}]"
    continue
  }
  dict incr counts $owners
}

puts ""
puts "ECO cells"
puts [format "  %-5s %-44s %-9s %-18s %8s %8s" ECO Role Cell Instance x y]
foreach row $roles {
  puts [format "  %-5s %-44s %-9s %-18s %8.1f %8.1f" {*}$row]
}
puts ""
puts "Moved loads"
puts [format "  %-6s %-48s %-36s %s" Change Pin From To]
foreach row $moved {
  puts [format "  %-6s %-48s %-36s %s" {*}[lrange $row 0 3]]
}
puts ""
foreach eco {eco1 eco2} {
  set count [dict get $counts $eco]
  puts [format "eco_a1: %s %d spare cells connected, limit %d" [string toupper $eco] $count $cell_limit]
  if {$count > $cell_limit} {
    problem "[string toupper $eco] uses $count cells, over $cell_limit"
  }
}
if {[llength $problems]} {
  stop "[llength $problems] problems before routing, first: [lindex $problems 0]"
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# The stock incremental route (global_route -start_incremental and
# -end_incremental around the edits) left 323 shorts and spacing errors on a
# trial, so the changed nets are routed with every other net held as fixed
# wiring. There is one round of eleven iterations. A second round in the
# same session stops on DRT-0218, so a held net that a session finds in the
# way is listed, and the next session routes it with the change from the
# start.
proc wire_signature {} {
  set signature [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signature [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signature
}

set routing $touched
set free_list [setting ECO_FREE $::env(REPORTS_DIR)/6_eco_a1_free.txt]
set freed {}
if {[file readable $free_list]} {
  set channel [open $free_list]
  foreach name [split [read $channel] \n] {
    set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $routing $name]} continue
    dict set routing $name $net
    lappend freed $name
  }
  close $channel
}
puts "eco_a1: [llength $freed] held nets freed by earlier sessions"

# New mcon vias stay inside the li1 of their pins
set held_routing::via_in_pin {-via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1}

# Antenna guards on the loads of the changed nets that lie away from their
# drivers, since a diode would be a new cell. A branch of 20 um on met3 stays
# under the rule without the driver's diffusion. Freed nets keep open loads,
# as in A0.
set guard_reach [setting ECO_GUARD_REACH 20.0]
set guarded {}
set open_cells {}
foreach net [dict values $routing] {
  set source [driver $net]
  if {$source eq "NULL"} continue
  foreach pin [input_loads $net] {
    if {[distance [centre [$source getInst]] [centre [$pin getInst]]] <= $guard_reach} continue
    if {[dict exists $touched [$net getName]]} {
      lappend guarded $pin
    } else {
      lappend open_cells [$source getInst]
    }
  }
}
set held_routing::open_cells [lsort -unique $open_cells]
set held_routing::guarded $guarded

# Places where a wire of an earlier session ran into a guard ring
set avoid_list $::env(REPORTS_DIR)/6_eco_a1_unguarded.txt
if {[file readable $avoid_list]} {
  set channel [open $avoid_list]
  set held_routing::avoid [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
}
set old_pins [dict create]
foreach {key name} $pins_before {
  if {[dict exists $routing $name]} {
    set split [string last / $key]
    dict lappend old_pins $name [[$block findInst [string range $key 0 $split-1]] findITerm [string range $key $split+1 end]]
  }
}
set old_vias [held_routing::outside_vias $block [dict values $routing] $old_pins]

# li1 of each routed net, as the frozen check reads it from the DEF: every
# via with an li1 layer by name and place, and every li1 segment. The path
# iterator leaves out RECT patches. The stage adds li1 patches only where an
# old via went, and that net counts already.
set li1 [[$block getTech] findLayer li1]
proc li1_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        if {[$via getBottomLayer] ne $::li1} continue
        set point [$shape cget -point]
        lappend shapes [list via [$via getName] [$point x] [$point y]]
      } elseif {[$box getTechLayer] eq $::li1} {
        lappend shapes [list box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# A pin's li1 may be drawn as several rectangles, so the via's li1 is cut
# at their edges and each piece must lie in one of them
proc via_within_pin {net shape} {
  lassign $shape kind name x y
  set via [[$::block getTech] findVia $name]
  if {$via eq "NULL"} {
    set via [$::block findVia $name]
  }
  set pin_boxes {}
  foreach pin [$net getITerms] {
    lappend pin_boxes {*}[held_routing::pin_boxes $pin $::li1]
  }
  foreach part [$via getBoxes] {
    if {[$part getTechLayer] ne $::li1} continue
    lassign [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]] x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach box $pin_boxes {
      lassign $box a0 b0 a1 b1
      foreach value [list $a0 $a1] {
        if {$value > $x0 && $value < $x1} {
          lappend xs $value
        }
      }
      foreach value [list $b0 $b1] {
        if {$value > $y0 && $value < $y1} {
          lappend ys $value
        }
      }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
      for {set j 1} {$j < [llength $ys]} {incr j} {
        set piece [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
        set covered 0
        foreach box $pin_boxes {
          if {[held_routing::inside $piece $box]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          return 0
        }
      }
    }
    return 1
  }
  return 0
}

set li1_before [dict create]
dict for {name net} $routing {
  dict set li1_before $name [li1_shapes $net]
}

set wires_before [wire_signature]
set drc_report $::env(REPORTS_DIR)/6_eco_a1_drc.rpt
lassign [held_routing::route $block $routing $drc_report 1 [setting ECO_ROUTE_ITERATIONS 10]] drc_count
set restored [held_routing::restore_li1 $block $old_vias]
puts "eco_a1: li1 of $restored of [llength $old_vias] old vias past their pins kept"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_a1_antennas.log]

# li1 changes against A0
# The frozen check compares vias by name and place, so a rerouted pin whose
# new via lies inside the pin's li1 still counts as an li1 change. Such nets
# are written out as the check's exceptions. A new via whose li1 reaches
# past its pin changes the layer itself, and fails the stage.
set shapes_before [dict create]
set shapes_after  [dict create]
set li1_after     [dict create]
dict for {name net} $routing {
  dict set li1_after $name [li1_shapes $net]
  foreach shape [dict get $li1_before $name] {
    dict set shapes_before $shape 1
  }
  foreach shape [dict get $li1_after $name] {
    dict set shapes_after $shape 1
  }
}
set li1_changed {}
set past_pins {}
dict for {name net} $routing {
  set changed 0
  foreach shape [dict get $li1_before $name] {
    if {![dict exists $shapes_after $shape]} {
      set changed 1
    }
  }
  foreach shape [dict get $li1_after $name] {
    if {[dict exists $shapes_before $shape]} continue
    set changed 1
    if {[lindex $shape 0] eq "via" && ![via_within_pin $net $shape]} {
      lappend past_pins "[plain $name] at [format {(%.3f, %.3f)} [expr {[lindex $shape 2] / double($dbu)}] [expr {[lindex $shape 3] / double($dbu)}]]"
    }
  }
  if {$changed} {
    lappend li1_changed [plain $name]
  }
}
set channel [open $::env(RESULTS_DIR)/6_eco_a1_frozen.toml w]
puts $channel "# li1 exceptions of the frozen check, written by flow/eco_a1.tcl"
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach name [lsort $li1_changed] {
  puts $channel "  \"$name\","
}
puts $channel "\]"
close $channel
puts "eco_a1: [llength $li1_changed] routed nets with li1 vias changed, [llength $past_pins] new vias past their pins"
foreach item $past_pins {
  problem "li1 of a new via reaches past its pin: $item"
}

# Held nets in the way, for the next session. A named net is freed if it
# has at most 128 pins, which takes in the scan enable leaves of 65 pins.
# Clock nets stay held.
set held_routing::free_pins 128
set in_way $freed
foreach name [dict keys [lindex [held_routing::violations $block $drc_report $routing] 1]] {
  if {![dict exists $routing $name]} {
    lappend in_way $name
  }
}
set channel [open $::env(REPORTS_DIR)/6_eco_a1_free.txt w]
puts $channel [join $in_way \n]
close $channel

# A marker against a blockage is a wire that ran into a guard ring. The
# next session drops the rings over it.
set avoided 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set channel [open $avoid_list a]
  foreach marker [lrange [split [regsub -all -line {^violation type:} $text "\x01&"] \x01] 1 end] {
    if {![string match *obstruction:* $marker]
        || ![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $marker -> x0 y0 x1 y1]} continue
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {$box in $held_routing::avoid} continue
    lappend held_routing::avoid $box
    puts $channel $box
    incr avoided
  }
  close $channel
}

# Only the routed nets may differ
set wires_after [wire_signature]
set changed_wires {}
dict for {name signature} $wires_before {
  if {![dict exists $routing $name] && (![dict exists $wires_after $name] || [dict get $wires_after $name] ne $signature)} {
    lappend changed_wires [plain $name]
  }
}
puts "eco_a1: detailed route left $drc_count violations, $antennas nets over the antenna rule ($antennas_before in A0)"
puts "eco_a1: [dict size $touched] changed nets and [llength $freed] freed nets routed, [llength $changed_wires] other nets changed"
puts "eco_a1: [expr {[llength $in_way] - [llength $freed]}] more held nets in the way, $avoided wires into guard rings"
if {$drc_count} {
  problem "detailed route left $drc_count violations"
}
if {$antennas > $antennas_before} {
  problem "$antennas nets over the antenna rule against $antennas_before in A0"
}
if {[llength $changed_wires]} {
  problem "wires changed on nets outside the change, first [lindex $changed_wires 0]"
}
if {![design_is_routed]} {
  problem "the design has unrouted nets"
}
compare_cells "after routing" [lindex [snapshot] 0]

# The routed database is written before extraction. It goes to the check of
# flow/eco_a1_check.tcl once the timing has passed.
global_connect
write_db $::env(RESULTS_DIR)/6_eco_a1_routed.odb
if {[llength $problems]} {
  stop "[llength $problems] problems after routing, first: [lindex $problems 0]"
}

set channel [open $::env(REPORTS_DIR)/6_eco_a1_nets.txt w]
foreach name [lsort [dict keys $routing]] {
  puts $channel [plain $name]
}
close $channel

# ------------------------------------------------------------------------------
# Timing of the routed change
# ------------------------------------------------------------------------------

# The routed nets are extracted, and every other net keeps its wires and so
# its A0 sign-off parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extractor takes the names as one string, since a Tcl list braces every
# name that holds an escaped bracket
set changed_spef $::env(RESULTS_DIR)/6_eco_a1_changed.spef
write_spef -nets [join [dict keys $routing] " "] $changed_spef

# A second read_spef on a corner replaces the first. On trial t6 that left
# every unchanged net without parasitics (89,450 drivers unannotated against
# 3,953), and the worst hold at ff read 0.016 ns for 0.082. The routed nets
# are therefore merged into A0's files, and each corner reads one file.
foreach {scene corner} $spef_corners {
  set merged $::env(RESULTS_DIR)/6_eco_a1_$corner.spef
  if {[catch {exec [setting PYTHON_EXE python3] [file join $project scripts spef_merge.py] \
                [file join $a0_spef_dir $corner.spef] $changed_spef $merged} message]} {
    stop "merge of the $corner parasitics: $message"
  }
  puts $message
  read_spef -corner $scene $merged
}
set unannotated_after [unannotated]
puts "eco_a1: $unannotated_after drivers without parasitics, $unannotated_before in A0"
if {$unannotated_after > $unannotated_before + [dict size $routing]} {
  problem "$unannotated_after drivers without parasitics against $unannotated_before in A0"
}

# OpenSTA propagates the tie cells' constants once, so a load moved off a tie
# stays untimed until a case value changes. Test mode is set to 0 again, as
# the functional SDC holds it.
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

proc worst {scene kind pins direction} {
  set slack ""
  foreach path [find_timing_paths -$direction $pins -path_delay $kind -scenes $scene] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set timing_pins {}
foreach row $roles {
  set inst [$block findInst [lindex $row 3]]
  set pin [expr {[[$inst getMaster] isSequential] ? "D" : [[[output_pin $inst] getMTerm] getName]}]
  lappend timing_pins [list [lindex $row 0] [lindex $row 1] "[$inst getName]/$pin"]
}
foreach row $moved {
  set eco [lindex $row 0]
  if {$eco in {eco1 eco2}} {
    lappend timing_pins [list $eco "moved load" [lindex $row 4]]
  }
}

puts ""
puts "Slack of the new logic (ns), setup at ss and hold at ff, extracted parasitics"
puts [format "  %-5s %-44s %-40s %8s %8s" ECO Role Pin Setup Hold]
foreach row $timing_pins {
  lassign $row eco role name
  set pins [get_pins $name]
  set direction [expr {[string match */D $name] ? "to" : "through"}]
  set setup [worst $slow max $pins $direction]
  set hold  [worst $fast min $pins $direction]
  puts [format "  %-5s %-44s %-40s %8s %8s" $eco $role [plain $name] \
    [expr {$setup eq "" ? "none" : [format %.3f $setup]}] [expr {$hold eq "" ? "none" : [format %.3f $hold]}]]
  if {$setup eq "" || $hold eq ""} {
    problem "[plain $name] is not timed"
  } elseif {$setup < 0 || $hold < 0} {
    problem "[plain $name] misses timing"
  }
}

# Slew and load on every routed net
set worst_slew {0 ""}
foreach net [dict values $touched] {
  set source [driver $net]
  if {$source eq "NULL"} continue
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators \
    -net [get_nets -of_objects [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"]]
  set report [sta::redirect_string_end]
  if {[string match *VIOLATED* $report]} {
    problem "[plain [$net getName]] breaks a slew or load limit"
    puts $report
  }
  foreach pin [input_loads $net] {
    set slew [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew "[plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]"]
    }
  }
}
puts [format "eco_a1: worst slew on the changed nets %.3f ns at %s" {*}$worst_slew]

puts ""
puts "Over-range chain stages at ss"
foreach {flop root what} $hops {
  report_checks -to [get_pins "[$flop getName]/D"] -path_delay max -scenes slow -digits 3 -fields {cap slew}
}

set setup_after [sta::format_time [sta::worst_slack_scene $slow max] 3]
set hold_after  [sta::format_time [sta::worst_slack_scene $fast min] 3]
puts "eco_a1: worst setup at ss $setup_before ns before, $setup_after ns after"
puts "eco_a1: worst hold at ff $hold_before ns before, $hold_after ns after"
if {$setup_after < 0 && $setup_after < $setup_before} {
  problem "worst setup slack fell from $setup_before to $setup_after ns"
}
if {$hold_after < 0 && $hold_after < $hold_before} {
  problem "worst hold slack fell from $hold_before to $hold_after ns"
}

# ------------------------------------------------------------------------------
# A1 database
# ------------------------------------------------------------------------------

if {[llength $problems]} {
  stop "[llength $problems] problems, first: [lindex $problems 0]"
}
file rename -force $::env(RESULTS_DIR)/6_eco_a1_routed.odb $::env(RESULTS_DIR)/6_eco_a1.odb
file copy -force $a0_sdc $::env(RESULTS_DIR)/6_eco_a1.sdc
puts "eco_a1: PASS, eco1 [dict get $counts eco1] cells, eco2 [dict get $counts eco2] cells, wrote $::env(RESULTS_DIR)/6_eco_a1.odb for the check"
