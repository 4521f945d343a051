# ==============================================================================
# read_views.tcl            Read-back of the abstract and timing models
# ==============================================================================

set corners  {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set problems {}

proc give_up {reason} {
  puts "read_views_models: FAIL ($reason)"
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

foreach name {READ_VIEWS_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set views $::env(READ_VIEWS_DIR)
set tech  $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $tech
set said [quietly read_lef $views/rcb.lef]
if {[regexp -line {^.*(ERROR|WARNING).*$} $said line]} { lappend problems "rcb.lef: $line" }

set master NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library findMaster rcb] ne "NULL"} { set master [$library findMaster rcb] }
}
if {$master eq "NULL"} { give_up "no macro rcb in rcb.lef" }
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts [format "%-20s %s %.2f by %.2f um" abstract [$master getType] \
  [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]]
if {[$master getType] ne "BLOCK"} { lappend problems "rcb is [$master getType], not BLOCK" }

set lef_pins {}
set kinds {}
foreach mterm [$master getMTerms] {
  set direction [string tolower [$mterm getIoType]]
  dict set lef_pins [$mterm getName] $direction
  dict incr kinds "[string tolower [$mterm getSigType]] $direction"
}
puts [format "%-20s %d: %s" pins [dict size $lef_pins] [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]]
if {![dict size $lef_pins]} { lappend problems "rcb has no pins in rcb.lef" }

# Pin names with the buses folded
set buses {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set folded [lmap {base bits} $buses {
  expr {[llength $bits] ? "$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]" : $base}
}]
puts [format "%-20s %s" "" [join $folded " "]]

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

proc ports_of {cell} {
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set ports [$member name] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set ports [$port name] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  return $ports
}

# A number of the Liberty text: the first value after the pattern
proc figure {text pattern} {
  if {![regexp -- "${pattern}\[^0-9-\]*(-?\[0-9.\]+)" $text -> value]} { return "" }
  return $value
}

puts [format "%-20s %6s %8s %6s %6s %6s %6s %6s %9s %9s  %s" model volts celsius ports setup hold clk_q tree \
  clk_max_ns clk_q_ns "no arc"]
set signatures {}
set insertion  {}
set latest     {}
foreach corner $corners {
  set file $views/rcb_$corner.lib
  set said [quietly read_liberty $file]
  if {[regexp -line {^.*(Error|Warning).*$} $said line]} { lappend problems "rcb_$corner.lib: $line" }
  set cell [get_lib_cells -quiet rcb_$corner/rcb]
  if {$cell eq ""} {
    lappend problems "no cell rcb in library rcb_$corner"
    continue
  }

  # Every pin of the abstract, and no other, with the same direction
  set ports [ports_of $cell]
  foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name]} { lappend problems "rcb_$corner.lib lacks pin $name" }
  }
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      lappend problems "rcb_$corner.lib has pin $name, which rcb.lef lacks"
    } elseif {[dict get $lef_pins $name] ne "inout" && [dict get $lef_pins $name] ne $direction} {
      lappend problems "$name is $direction in rcb_$corner.lib, [dict get $lef_pins $name] in rcb.lef"
    }
  }

  # Arcs by kind, and the ports that no arc touches. Clock tree arcs have no
  # from pin.
  set roles {}
  set touched {}
  set signature {}
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
    set to_name [[$arcs to] name]
    dict incr roles [$arcs role]
    dict set touched $to_name 1
    if {$from_name ne ""} { dict set touched $from_name 1 }
    lappend signature "$from_name $to_name [$arcs role]"
  }
  dict set signatures $corner [lsort $signature]
  set bare {}
  foreach name [dict keys $ports] {
    if {![dict exists $touched $name]} { lappend bare $name }
  }
  set bare [lsort -dictionary $bare]

  # Supply and temperature as the corner's name gives them
  regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> negative degrees units hundredths
  set celsius [expr {($negative eq "n" ? -1 : 1) * [scan $degrees %d]}]
  set volts   [expr {$units + [scan $hundredths %d] / 100.0}]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nominal_volts   [figure $text {nom_voltage\s*:}]
  set nominal_celsius [figure $text {nom_temperature\s*:}]
  if {$nominal_volts eq "" || abs($nominal_volts - $volts) > 0.001} {
    lappend problems "rcb_$corner.lib is at '$nominal_volts' V, not $volts"
  }
  if {$nominal_celsius eq "" || abs($nominal_celsius - $celsius) > 0.001} {
    lappend problems "rcb_$corner.lib is at '$nominal_celsius' C, not $celsius"
  }
  set clock_pin [string range $text [string first {pin("clk")} $text] end]
  set clock_max [figure $clock_pin {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("}]
  if {$clock_max eq ""} {
    lappend problems "rcb_$corner.lib has no clock tree delay on clk"
  } else {
    dict set insertion $corner $clock_max
  }

  # Latest rising clock-to-output delay of any output
  set clock_output 0.0
  foreach group [lrange [split [string map {timing() \x01} $text] \x01] 1 end] {
    if {![regexp {timing_type\s*:\s*rising_edge;} $group]} continue
    if {![regexp {cell_rise\([^)]*\)\s*\{[^\}]*?values\("([^"]+)"} $group -> numbers]} continue
    foreach number [split $numbers ", "] {
      if {[string is double -strict $number]} { set clock_output [expr {max($clock_output, $number)}] }
    }
  }
  dict set latest $corner $clock_output

  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} { dict set roles $role 0 }
  }
  set tree [expr {[dict exists $roles {max clock tree path}] ? [dict get $roles {max clock tree path}] : 0}]
  puts [format "%-20s %6.2f %8.1f %6d %6d %6d %6d %6d %9s %9.3f  %s" rcb_$corner $nominal_volts $nominal_celsius \
    [dict size $ports] [dict get $roles setup] [dict get $roles hold] [dict get $roles {Reg Clk to Q}] $tree \
    $clock_max $clock_output [join $bare " "]]
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict get $roles $role]} { lappend problems "rcb_$corner.lib has no $role arc" }
  }
}

# The three models hold the same arcs, and the clock tree and the outputs
# are slowest at ss and fastest at ff. A model written with several corners
# loaded gives the fast corner the slow corner's clock-to-output delays.
set reference [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
  if {[dict exists $signatures $corner] && [dict exists $signatures $reference] &&
      [dict get $signatures $corner] ne [dict get $signatures $reference]} {
    lappend problems "rcb_$corner.lib and rcb_$reference.lib differ in their arcs"
  }
}
foreach {figures label} [list $insertion "clk insertion delay" $latest "latest clock-to-output delay"] {
  if {[dict size $figures] != [llength $corners]} continue
  lassign [lmap corner $corners {dict get $figures $corner}] slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    lappend problems "$label $slow, $typical, $fast ns is not slowest at ss and fastest at ff"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] { puts "  $problem" }
  give_up "[llength $problems] problems"
}
puts "read_views_models: PASS"
