# ==============================================================================
# eco_gate_lists.tcl        Revision A1 gate lists from spare cells
# ==============================================================================
#
# openroad -no_init -exit scripts/eco_gate_lists.tcl, with ECO_DB naming the
# placed or routed A0 database. ECO_CELL_LIMIT and ECO_SPARE_REACH override
# the cell limit per change and the search radius for spare gates.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database_path [setting ECO_DB ""]
set cell_limit    [setting ECO_CELL_LIMIT 30]
set spare_reach   [setting ECO_SPARE_REACH 400.0]

# Stage model at the slow corner. A drive-1 spare takes 1.1 to 1.4 ns over
# 400 um of wire, and a buf_4 about 1.3 ns over 1,200 um (ss 1.60 V table at
# 0.2 fF/um and 1 ns input slew). Wire resistance is left out.
set reach_weak    400.0
set reach_strong  1200.0
set delay_weak    1.4
set delay_strong  1.3
set setup_time    0.6
set cycle_budget  11.76

set errors {}
proc fail {message} {
  lappend ::errors $message
  puts "eco_gate_lists: error: $message"
}

proc finish {} {
  set eco1 [llength [dict get $::cells eco1]]
  set eco2 [llength [dict get $::cells eco2]]
  if {[llength $::errors]} {
    puts "eco_gate_lists: FAIL eco1=$eco1 eco2=$eco2: [join $::errors {; }]"
    exit 1
  }
  puts "eco_gate_lists: PASS eco1=$eco1 eco2=$eco2"
  exit 0
}

set cells [dict create eco1 {} eco2 {}]
set wires [dict create eco1 {} eco2 {}]
set paths [dict create eco1 {} eco2 {}]
set endpoints [dict create eco1 {} eco2 {}]

if {$database_path eq "" || ![file readable $database_path]} {
  fail "no readable database in ECO_DB ('$database_path')"
  finish
}
if {[catch {read_db $database_path} message]} {
  fail "cannot read $database_path: $message"
  finish
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
puts "eco_gate_lists: [file normalize $database_path], [llength [$block getInsts]] instances"

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Points left empty by an earlier error count as zero distance, since that
# error already fails the run
proc distance {a b} {
  if {$a eq "" || $b eq ""} {
    return 0.0
  }
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    if {$point eq ""} {
      return ""
    }
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc drive {inst} {
  if {[regexp {_(\d+)$} [[$inst getMaster] getName] -> strength]} {
    return $strength
  }
  return 1
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]
}

# Source of a net behind buffers and inverters
proc root_of {net} {
  while {1} {
    set pin [driver $net]
    if {$pin eq "NULL"} {
      return ""
    }
    set inst [$pin getInst]
    if {![is_buffer $inst] && ![regexp {__(inv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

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

# Flops whose D input a net feeds directly or through buffers. Scan inputs
# do not count, since the chains link every flop.
proc buffered_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isSequential]} {
        if {[[$pin getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $flops
}

# Fan-in cones
source [file join [file dirname [info script]] fan_in.tcl]

# Source flop of a net through buffers, or the net's own driver
proc source_of {net} {
  while {1} {
    set pin [driver $net]
    if {$pin eq "NULL"} {
      return ""
    }
    set inst [$pin getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Point of a signal nearest to a new load, on its net or on the nets behind
# its buffers, with the drive strength there. Pins that the change moves are
# left out.
proc tap {net target {skip {}}} {
  if {$target eq ""} {
    return [list "" 1]
  }
  set best ""
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set source [driver $net]
    set strength [expr {$source eq "NULL" ? 1 : [drive [$source getInst]]}]
    foreach pin [$net getITerms] {
      if {[lsearch -exact $skip $pin] >= 0} continue
      set inst  [$pin getInst]
      set point [centre $inst]
      if {$best eq "" || [distance $point $target] < [distance [lindex $best 0] $target]} {
        set best [list $point $strength]
      }
      if {[$pin isInputSignal] && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $best
}

proc literal {text} {
  return [regsub -all {[][\\.$^*+?(){}|]} $text {\\&}]
}

proc one {what found} {
  if {[llength $found] != 1} {
    fail "$what: [llength $found] matches, expected 1"
    return ""
  }
  set inst [lindex $found 0]
  if {![$inst isPlaced]} {
    fail "$what: [plain [$inst getName]] is not placed"
    return ""
  }
  return $inst
}

# ------------------------------------------------------------------------------
# Spare inventory
# ------------------------------------------------------------------------------

# A spare is free while its data inputs sit on a tie cell. The scan and clock
# pins of the spare flops are connected in A0 and do not count.
set spares {}
set group_count 0
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
  set type [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
  if {$type eq "conb_1"} continue
  dict set groups $group 1
  set free 1
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    if {[lsearch -exact {CLK RESET_B SET_B SCD SCE} [[$pin getMTerm] getName]] >= 0} continue
    set source [driver [$pin getNet]]
    if {$source eq "NULL" || ![string match *conb* [[[$source getInst] getMaster] getName]]} {
      set free 0
    }
  }
  if {$free} {
    lappend spares [list $inst $group $type [centre $inst]]
  }
}
set used [dict create]
set type_counts [dict create]
foreach spare $spares {
  dict incr type_counts [lindex $spare 2]
}
puts "eco_gate_lists: [dict size $groups] spare groups, [llength $spares] free spare cells"
if {![dict size $groups]} {
  fail "no spare groups (spare_NNN_*)"
}
foreach {type count} [dict get $type_counts] {
  puts [format "  %-12s %4d" $type $count]
}

# Nearest free spare of the first type that has one within the radius
proc take {types anchor radius} {
  foreach type $types {
    set best ""
    foreach spare $::spares {
      lassign $spare inst group spare_type point
      if {$spare_type ne $type || [dict exists $::used $inst]} continue
      set gap [distance $point $anchor]
      if {$gap <= $radius && ($best eq "" || $gap < [lindex $best 1])} {
        set best [list $spare $gap]
      }
    }
    if {$best ne ""} {
      dict set ::used [lindex $best 0 0] 1
      return [lindex $best 0]
    }
  }
  return ""
}

proc available {types} {
  foreach type $types {
    if {[dict exists $::type_counts $type]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Spare gate functions
# ------------------------------------------------------------------------------

# Each function lists the spare types that can serve it, in order of
# preference, with the binding of their pins to the operands x, y and z.
# Unbound inputs stay on the group's tie-low net.
set functions {
  and2        {and2_1 {A x B y} o21a_1 {A1 x A2 x B1 y} mux2_1 {S x A1 y} a21o_1 {A1 x A2 y}}
  and_not     {and2b_1 {B x A_N y} mux2_1 {S y A0 x} nor2b_1 {B_N x A y}}
  qualify     {o21a_1 {A1 x A2 y B1 z}}
  qualify_not {o21ai_1 {A1 x A2 y B1 z}}
  or2         {or2_1 {A x B y} a21o_1 {A1 x A2 x B1 y}}
  or_not      {a2bb2o_1 {A1_N x A2_N x B1 y B2 y}}
  nor2        {nor2_1 {A x B y}}
  nand2       {nand2_1 {A x B y}}
  invert      {inv_1 {A x} nand2_1 {A x B x} nor2_1 {A x B x}}
  sticky      {a21o_1 {A1 x A2 y B1 z}}
  sticky_not  {a2bb2o_1 {A1_N z A2_N z B1 x B2 y}}
  flop        {sdfrtp_1 {D x}}
}

proc types_of {function} {
  return [dict keys [dict get $::functions $function]]
}

# Place one gate of a function beside an anchor and return its location
proc gate {eco role function operands anchor} {
  if {$anchor eq ""} {
    return ""
  }
  set spare [take [types_of $function] $anchor $::spare_reach]
  if {$spare eq ""} {
    fail "$eco $role: no free [join [types_of $function] { or }] within $::spare_reach um of [format {(%.0f, %.0f)} {*}$anchor]"
    return ""
  }
  lassign $spare inst group type point
  set binding {}
  foreach {pin operand} [dict get $::functions $function $type] {
    set index [lsearch -exact {x y z} $operand]
    lappend binding "$pin=[lindex $operands $index]"
  }
  dict lappend ::cells $eco [list $role $type [$inst getName] $group {*}$point [join $binding { }]]
  return $point
}

# One connection, with buf_4 repeaters from spare groups where the wire is
# longer than its driver's reach. Returns the estimated delay of its stages.
proc connect {eco label from strength to} {
  if {$from eq "" || $to eq ""} {
    return 0.0
  }
  set reach [expr {$strength >= 4 ? $::reach_strong : $::reach_weak}]
  set delay [expr {$strength >= 4 ? $::delay_strong : $::delay_weak}]
  set here   $from
  set routed 0.0
  set count  0
  while {[distance $here $to] > $reach} {
    set best ""
    foreach spare $::spares {
      lassign $spare inst group type point
      if {$type ne "buf_4" || [dict exists $::used $inst]} continue
      if {[distance $here $point] > $reach} continue
      if {$best eq "" || [distance $point $to] < [distance [lindex $best 3] $to]} {
        set best $spare
      }
    }
    if {$best eq "" || [distance [lindex $best 3] $to] >= [distance $here $to]} {
      fail "$eco $label: no free buf_4 within [format %.0f $reach] um of [format {(%.0f, %.0f)} {*}$here]"
      break
    }
    lassign $best inst group type point
    dict set ::used $inst 1
    incr count
    dict lappend ::cells $eco [list "$label, repeater $count" buf_4 [$inst getName] $group {*}$point ""]
    set routed [expr {$routed + [distance $here $point]}]
    set here   $point
    set reach  $::reach_strong
    set delay  [expr {$delay + $::delay_strong}]
  }
  set routed [expr {$routed + [distance $here $to]}]
  dict lappend ::wires $eco [list $label [distance $from $to] $routed $count $delay]
  return $delay
}

proc endpoint {eco label inst} {
  dict lappend ::endpoints $eco [list $label [plain [$inst getName]] {*}[centre $inst]]
}

proc path {eco label delay} {
  set total [expr {$delay + $::setup_time}]
  set slack [expr {$::cycle_budget - $total}]
  dict lappend ::paths $eco [list $label $total $slack]
  if {$slack < 0} {
    fail [format "%s %s: %.1f ns estimated against %.2f ns" $eco $label $total $::cycle_budget]
  }
}

# ------------------------------------------------------------------------------
# ECO 1 endpoints
# ------------------------------------------------------------------------------

set active_port [$block findBTerm seq_frame_active]
set active ""
if {$active_port eq "NULL" || [$active_port getNet] eq "NULL"} {
  fail "no port seq_frame_active"
} else {
  set active [one "frame-active pin register" [buffered_flops [$active_port getNet]]]
}
set lane_run [one "LANE_RUN source register" [flops_named {^u_ctrl\.source_lane_run(\$|$)}]]

# ------------------------------------------------------------------------------
# ECO 1 plan
# ------------------------------------------------------------------------------

# The AND sits at the source register, and the frame-active register drives
# the long wire from the west edge.
if {$active ne "" && $lane_run ne ""} {
  set lane_pin  [$lane_run findITerm D]
  set lane_net  [$lane_pin getNet]
  set and_point [gate eco1 "LANE_RUN and FRAME_ACTIVE" and2 {lane_run frame_active} [centre $lane_run]]

  set active_delay [connect eco1 "FRAME_ACTIVE register to AND" [centre $active] [drive $active] $and_point]
  set lane_delay   [connect eco1 "LANE_RUN term to AND" {*}[tap $lane_net $and_point [list $lane_pin]] $and_point]
  set out_delay    [connect eco1 "AND to source register D" $and_point 1 [centre $lane_run]]
  path eco1 "FRAME_ACTIVE to source register" [expr {$active_delay + $out_delay}]
  path eco1 "LANE_RUN term to source register" [expr {$lane_delay + $out_delay}]
  endpoint eco1 "FRAME_ACTIVE register" $active
  endpoint eco1 "LANE_RUN source register" $lane_run
  endpoint eco1 "LANE_RUN term driver" [[driver $lane_net] getInst]
}

# ------------------------------------------------------------------------------
# ECO 2 endpoints
# ------------------------------------------------------------------------------

# LANE_RUN chain along the stream, followed through buffers only
set lane_chain {}
if {$lane_run ne ""} {
  set lane_chain [list $lane_run]
  set pending    [list $lane_run]
  while {[llength $pending]} {
    set pending [lassign $pending flop]
    set q [$flop findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    foreach next [buffered_flops [$q getNet]] {
      if {[lsearch -exact $lane_chain $next] < 0} {
        lappend lane_chain $next
        lappend pending $next
      }
    }
  }
}

# The negation register of a receiver has seven bits per stage, named either
# by stage and bit or by the flat bit index. The last stage feeds the lanes.
proc negation_stages {receiver component} {
  set pattern "^gen_slice\\\[$receiver\\\]\\.u_slice\\.stage_negated_$component\\\[(\\d+)\\\](\\\[(\\d+)\\\])?(\\\$|$)"
  set stages {}
  foreach {name inst} $::sequential {
    if {![regexp $pattern $name -> first - second]} continue
    if {$second ne ""} {
      dict set stages $first $second $inst
    } else {
      dict set stages [expr {$first / 7}] [expr {$first % 7}] $inst
    }
  }
  return $stages
}

set receivers {}
for {set receiver 0} {$receiver < 4} {incr receiver} {
  set found [dict create]
  foreach component {i q} {
    set stages [negation_stages $receiver $component]
    set chosen ""
    foreach stage [lsort -integer -decreasing [dict keys $stages]] {
      if {[dict exists $stages $stage 5] && [dict exists $stages $stage 6]} {
        set chosen $stage
        break
      }
    }
    if {$chosen eq ""} {
      fail "receiver $receiver: no negation register with bits 5 and 6 on $component"
      continue
    }
    dict set found $component [list [dict get $stages $chosen 5] [dict get $stages $chosen 6] $chosen]
  }

  # RX_EN bit of the stream: the register beside LANE_RUN in the slice's
  # lane enable, which also feeds its first enable tap
  set tap [one "receiver $receiver enable tap" [flops_named "^gen_slice\\\[$receiver\\\]\\.u_slice\\.enable_tap\\\[1\\\]"]]
  if {$tap ne ""} {
    set enable {}
    foreach flop [cone_flops [[$tap findITerm D] getNet] 6] {
      if {[lsearch -exact $lane_chain $flop] < 0} {
        lappend enable $flop
      }
    }
    set enable [one "receiver $receiver RX_EN stream bit" $enable]
    if {$enable ne ""} {
      dict set found enable $enable
    }
  }
  lappend receivers $found
}

# STATUS register, its write strobe and data bit 2
set status_flops [flops_named {^u_regs\.status_}]
set status_point ""
if {![llength $status_flops]} {
  fail "no STATUS register (u_regs.status_*)"
} else {
  set status_point [middle [lmap flop $status_flops {centre $flop}]]
  foreach flop $status_flops {
    endpoint eco2 "STATUS register" $flop
  }
}

# The clear term of OVERRUN is the gate that takes write data bit 0, and its
# other inputs, less the register's own hold term, are the write strobe.
# Synthesis may put inverters on any of them. The list names the cells for
# active-high strobes; an inverted strobe takes the complementary spare of the
# same group (nor2 for and2), so the count is the same.
set strobe_nets {}
set data_flop ""
set overrun [one "STATUS.OVERRUN register" [flops_named {^u_regs\.status_overrun(\$|$)}]]
if {$overrun ne ""} {
  foreach inst [cone_gates [[$overrun findITerm D] getNet] 4] {
    set data_pin ""
    set others {}
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set source [root_of [$pin getNet]]
      if {$source ne "" && [regexp {(^|\.)write_data\[0\]} [plain [$source getName]]]} {
        set data_pin $pin
        set data_source $source
      } elseif {$source ne $overrun} {
        lappend others [$pin getNet]
      }
    }
    if {$data_pin ne "" && [llength $others]} {
      set strobe_nets $others
      regexp {^(.*write_data)\[0\]} [plain [$data_source getName]] -> stem
      set data_flop [one "STATUS write data bit 2 (${stem}\[2\])" \
        [flops_named "^[literal $stem]\\\[2\\\](\\\$|\$)"]]
      break
    }
  }
}
if {![llength $strobe_nets] || [llength $strobe_nets] > 2} {
  fail "STATUS write strobe: [llength $strobe_nets] nets beside write data bit 0, expected 1 or 2"
  set strobe_nets {}
}

# Bit 2 read term, now on the kept tie cell
set read_loads {}
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.u_status_reserved\.} [plain [$inst getName]]] && [string match *conb* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set tie [one "STATUS bit 2 tie cell (u_regs.u_status_reserved)" $ties]
if {$tie ne ""} {
  set low [$tie findITerm LO]
  if {[$low getNet] ne "NULL"} {
    foreach pin [[$low getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend read_loads $pin
      }
    }
  }
  if {![llength $read_loads]} {
    fail "STATUS bit 2 tie cell [plain [$tie getName]] drives no read term"
  }
}

# ------------------------------------------------------------------------------
# ECO 2 plan
# ------------------------------------------------------------------------------

# Polarity follows the spare mix: a positive qualify term where an o21a is
# spare, an inverted one from an o21ai otherwise, and likewise for the set
# term of the sticky flag.
set qualify [expr {[available [types_of qualify]] ? "qualify" : "qualify_not"}]
set sticky  [expr {[available [types_of sticky]] ? "sticky" : "sticky_not"}]
foreach function [list and_not $qualify $sticky flop nand2] {
  if {![available [types_of $function]]} {
    fail "no spare [join [types_of $function] { or }] for $function"
  }
}

# East to west, one pipeline flop per slice hop
set chain_flop ""
set set_point ""
foreach receiver {3 2 1 0} {
  set found [lindex $receivers $receiver]
  if {![dict exists $found i] || ![dict exists $found q] || ![dict exists $found enable]} {
    set chain_flop ""
    continue
  }
  set points {}
  set detect_delay 0.0
  foreach component {i q} {
    lassign [dict get $found $component] bit5 bit6 stage
    set anchor [middle [list [centre $bit5] [centre $bit6]]]
    set point [gate eco2 "rx$receiver $component detect (stage $stage)" and_not \
      [list "neg${component}5" "neg${component}6"] $anchor]
    foreach flop [list $bit5 $bit6] {
      set bit [expr {$flop eq $bit5 ? 5 : 6}]
      endpoint eco2 "rx$receiver $component negation bit $bit" $flop
      set wire [connect eco2 "rx$receiver $component negation bit $bit to detect" [centre $flop] [drive $flop] $point]
      set detect_delay [expr {max($detect_delay, $wire)}]
    }
    dict set points $component $point
  }
  # The same bit one slice later, in the slice's own pass register, may be
  # nearer than the one that its lanes take
  set anchor [middle [list [dict get $points i] [dict get $points q]]]
  set enable ""
  foreach flop [concat [list [dict get $found enable]] [buffered_flops [[[dict get $found enable] findITerm Q] getNet]]] {
    set point [lindex [tap [[$flop findITerm Q] getNet] $anchor] 0]
    if {$enable eq "" || [distance $point $anchor] < $enable_gap} {
      set enable     $flop
      set enable_gap [distance $point $anchor]
    }
  }
  set enable_net [[$enable findITerm Q] getNet]
  set qualify_point [gate eco2 "rx$receiver qualify by RX_EN" $qualify {detect_i detect_q rx_en} $anchor]
  set wire 0.0
  foreach component {i q} {
    set wire [expr {max($wire, [connect eco2 "rx$receiver $component detect to qualify" \
      [dict get $points $component] 1 $qualify_point])}]
  }
  endpoint eco2 "rx$receiver RX_EN stream bit" $enable
  set enable_delay [connect eco2 "rx$receiver RX_EN to qualify" \
    {*}[tap $enable_net $qualify_point] $qualify_point]
  set front [expr {max($detect_delay + $wire, $enable_delay)}]

  # Chain term of the slice
  set over [expr {$qualify eq "qualify" ? "over" : "over_n"}]
  if {$receiver == 3} {
    if {$qualify eq "qualify"} {
      set merge_point $qualify_point
    } else {
      set merge_point [gate eco2 "rx3 over-range" invert over_n $qualify_point]
      set front [expr {$front + [connect eco2 "rx3 qualify to inverter" $qualify_point 1 $merge_point]}]
    }
    set hop_delay ""
  } else {
    if {$receiver > 0} {
      set function [expr {$qualify eq "qualify" ? "or2" : "or_not"}]
      set role     "rx$receiver OR into chain"
    } else {
      set want_set [expr {$sticky eq "sticky"}]
      set function [dict get {qualify {1 or2 0 nor2} qualify_not {1 or_not 0 and_not}} $qualify $want_set]
      set role     [expr {$want_set ? "rx0 set term" : "rx0 set term, inverted"}]
    }
    set merge_point [gate eco2 $role $function [list $over chain] $qualify_point]
    set front [expr {$front + [connect eco2 "rx$receiver qualify to chain gate" $qualify_point 1 $merge_point]}]
    set hop_delay ""
    if {$chain_flop ne ""} {
      set hop_delay [connect eco2 "hop rx[expr {$receiver + 1}] flop to rx$receiver chain gate" \
        $chain_flop 1 $merge_point]
    }
  }

  if {$receiver > 0} {
    set flop_point [gate eco2 "rx$receiver pipeline flop" flop chain $merge_point]
    set wire [connect eco2 "rx$receiver chain gate to pipeline flop" $merge_point 1 $flop_point]
    path eco2 "rx$receiver detect to pipeline flop" [expr {$front + $wire}]
    if {$hop_delay ne ""} {
      path eco2 "hop rx[expr {$receiver + 1}] to rx$receiver" [expr {$hop_delay + $wire}]
    }
    set chain_flop $flop_point
  } else {
    set set_point  $merge_point
    set set_front  $front
    set set_hop    $hop_delay
  }
}

# Sticky flag beside STATUS, cleared by the write strobe with data bit 2
set sticky_point [gate eco2 "sticky flag" flop sticky_d $status_point]
set sticky_gate  [gate eco2 "sticky set and hold" $sticky \
  [list flag clear_n [expr {$sticky eq "sticky" ? "set" : "set_n"}]] $sticky_point]
set clear_from   ""
if {[llength $strobe_nets] == 2} {
  set strobe_point [gate eco2 "STATUS write strobe" and2 {strobe_a strobe_b} $sticky_gate]
  set strobe_delay 0.0
  foreach net $strobe_nets {
    set wire [connect eco2 "write strobe [plain [$net getName]] to strobe gate" {*}[tap $net $strobe_point] $strobe_point]
    set strobe_delay [expr {max($strobe_delay, $wire)}]
  }
  set clear_point [gate eco2 "clear by write strobe and data bit 2" nand2 {strobe data_2} $sticky_gate]
  set strobe_delay [expr {$strobe_delay + [connect eco2 "strobe gate to clear gate" $strobe_point 1 $clear_point]}]
} elseif {[llength $strobe_nets] == 1} {
  set net [lindex $strobe_nets 0]
  set clear_point [gate eco2 "clear by write strobe and data bit 2" nand2 {strobe data_2} $sticky_gate]
  set strobe_delay [connect eco2 "write strobe [plain [$net getName]] to clear gate" {*}[tap $net $clear_point] $clear_point]
} else {
  set clear_point ""
  set strobe_delay 0.0
}
set data_delay 0.0
if {$data_flop ne ""} {
  endpoint eco2 "STATUS write data bit 2" $data_flop
  set data_delay [connect eco2 "write data bit 2 to clear gate" \
    {*}[tap [[$data_flop findITerm Q] getNet] $clear_point] $clear_point]
}
set clear_delay [expr {max($strobe_delay, $data_delay) + [connect eco2 "clear gate to sticky gate" $clear_point 1 $sticky_gate]}]
set hold_delay  [connect eco2 "sticky flag to sticky gate" $sticky_point 1 $sticky_gate]
set d_delay     [connect eco2 "sticky gate to sticky flag" $sticky_gate 1 $sticky_point]
path eco2 "clear to sticky flag" [expr {$clear_delay + $d_delay}]
path eco2 "sticky hold" [expr {$hold_delay + $d_delay}]
if {$set_point ne ""} {
  set set_wire [connect eco2 "rx0 set term to sticky gate" $set_point 1 $sticky_gate]
  path eco2 "rx0 detect to sticky flag" [expr {$set_front + $set_wire + $d_delay}]
  if {$set_hop ne ""} {
    path eco2 "hop rx1 to sticky flag" [expr {$set_hop + $set_wire + $d_delay}]
  }
}
foreach pin $read_loads {
  endpoint eco2 "bit 2 read term, pin [[$pin getMTerm] getName]" [$pin getInst]
  connect eco2 "sticky flag to read term" \
    $sticky_point 1 [centre [$pin getInst]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

foreach eco {eco1 eco2} {
  puts ""
  puts "[string toupper $eco] endpoints"
  puts [format "  %-34s %-52s %7s %7s" Endpoint Instance x y]
  foreach row [dict get $endpoints $eco] {
    puts [format "  %-34s %-52s %7.0f %7.0f" {*}$row]
  }
  puts ""
  puts "[string toupper $eco] cells"
  puts [format "  %-44s %-9s %-18s %-9s %7s %7s  %s" Role Cell Instance Group x y Pins]
  foreach row [dict get $cells $eco] {
    lassign $row role type name group x y binding
    puts [format "  %-44s %-9s %-18s %-9s %7.0f %7.0f  %s" $role $type $name $group $x $y $binding]
  }
  puts ""
  puts "[string toupper $eco] connections (um)"
  puts [format "  %-44s %8s %8s %9s %8s" Connection Direct Routed Repeaters "Delay ns"]
  foreach row [dict get $wires $eco] {
    lassign $row label direct routed count delay
    puts [format "  %-44s %8.0f %8.0f %9d %8.1f" $label $direct $routed $count $delay]
  }
  puts ""
  puts "[string toupper $eco] register-to-register paths, estimated against [format %.2f $cycle_budget] ns"
  puts [format "  %-40s %8s %8s" Path "Delay ns" "Slack ns"]
  foreach row [dict get $paths $eco] {
    lassign $row label total slack
    puts [format "  %-40s %8.1f %8.1f" $label $total $slack]
  }
  set count [llength [dict get $cells $eco]]
  puts [format "  %d cells, limit %d" $count $cell_limit]
  if {$count > $cell_limit} {
    fail "$eco needs $count cells, limit $cell_limit"
  }
}
puts ""
finish
