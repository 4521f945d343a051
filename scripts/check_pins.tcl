# ==============================================================================
# check_pins.tcl            Pins and outline against the pin plan
# ==============================================================================
#
# openroad -no_init -no_splash -exit scripts/check_pins.tcl, with CHECK_PINS_DB
# the database to check. CHECK_PINS_PLAN names another plan than
# flow/pin_plan.txt, and CHECK_PINS_A0 names A0's database to compare with too.

source [file join [file dirname [file normalize [info script]]] pin_edge.tcl]

set shown_limit 20
set edges       {west south north east inside}

proc give_up {reason} {
  puts "check_pins: FAIL ($reason)"
  exit 1
}

# An empty setting fails rather than falls back to the default, so that a
# make variable left empty can't drop the comparison with A0 unseen
proc setting {name default} {
  if {[info exists ::env($name)]} {
    if {$::env($name) eq ""} { give_up "$name is set but empty" }
    return $::env($name)
  }
  return $default
}

proc readable {what path} {
  if {![file isfile $path] || ![file readable $path]} { give_up "can't read $what $path" }
}

# Outline, pin types and shapes of a block, with each edge's shapes in
# order from the west or south end, as scripts/pin_plan.tcl writes them
proc pin_table {block} {
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set table [dict create units [$block getDefUnits] \
    die  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    pins {} order {}]
  set shapes {}
  set along  {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set table pins $name [list [$bterm getIoType] [$bterm getSigType]]
    dict set shapes $name {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set layer [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
        lassign [pin_edge $box $die] edge centre
        dict lappend shapes $name [list $edge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend along $edge [list $centre $name]
      }
    }
  }
  dict set table shapes $shapes
  dict for {edge list} $along {
    set names {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $list]] {
      lappend names [lindex $entry 1]
    }
    dict set table order $edge $names
  }
  return $table
}

proc shape_count {table} {
  set count 0
  dict for {name shapes} [dict get $table shapes] {
    incr count [llength $shapes]
  }
  return $count
}

proc describe {shape} {
  lassign $shape edge layer x0 y0 x1 y1
  return "$layer ($x0 $y0 $x1 $y1) $edge"
}

# Lists every difference of a table from a reference, at most shown_limit
# lines a class, and returns their count
proc compare {label reference table} {
  global edges shown_limit
  set in_reference [expr {$label eq "plan" ? "in the plan" : "in $label"}]
  set found {}

  # Outline
  foreach item {units die core} {
    if {[dict get $reference $item] ne [dict get $table $item]} {
      dict lappend found outline "$item [dict get $reference $item] $in_reference, [dict get $table $item] in the database"
    }
  }

  # Names
  set reference_pins [dict get $reference pins]
  set pins [dict get $table pins]
  foreach name [lsort [dict keys $reference_pins]] {
    if {![dict exists $pins $name]} { dict lappend found missing "$name is $in_reference, not in the database" }
  }
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $reference_pins $name]} { dict lappend found extra "$name is in the database, not $in_reference" }
  }

  # Types, layers and boxes
  foreach name [lsort [dict keys $reference_pins]] {
    if {![dict exists $pins $name]} continue
    lassign [dict get $reference_pins $name] reference_direction reference_type
    lassign [dict get $pins $name] direction type
    if {$direction ne $reference_direction || $type ne $reference_type} {
      dict lappend found direction "$name $reference_direction $reference_type $in_reference, $direction $type in the database"
    }
    set reference_shapes [lsort [dict get $reference shapes $name]]
    set shapes [lsort [dict get $table shapes $name]]

    if {$reference_type in {POWER GROUND} || $type in {POWER GROUND}} {
      if {[llength $shapes] != [llength $reference_shapes]} {
        dict lappend found supply "$name [llength $reference_shapes] shapes $in_reference, [llength $shapes] in the database"
      }
      set reference_layers [lsort -unique [lmap shape $reference_shapes {lindex $shape 1}]]
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
      if {$layers ne $reference_layers} {
        dict lappend found supply "$name on $reference_layers $in_reference, on $layers in the database"
      }
      foreach shape $reference_shapes {
        if {$shape ni $shapes} { dict lappend found supply "$name [describe $shape] $in_reference, not in the database" }
      }
      foreach shape $shapes {
        if {$shape ni $reference_shapes} { dict lappend found supply "$name [describe $shape] in the database, not $in_reference" }
      }
      continue
    }

    if {[llength $reference_shapes] != 1 || [llength $shapes] != 1} {
      if {$shapes ne $reference_shapes} {
        dict lappend found box "$name [llength $reference_shapes] shapes $in_reference, [llength $shapes] in the database, not the same"
      }
      continue
    }
    set reference_shape [lindex $reference_shapes 0]
    set shape [lindex $shapes 0]
    if {[lindex $shape 1] ne [lindex $reference_shape 1]} {
      dict lappend found layer "$name [lindex $reference_shape 1] $in_reference, [lindex $shape 1] in the database"
    }
    if {[lreplace $shape 1 1] ne [lreplace $reference_shape 1 1]} {
      dict lappend found box "$name [describe $reference_shape] $in_reference, [describe $shape] in the database"
    }
  }

  # Order along each edge of the shapes both sides place on it. A missing
  # pin or one on another edge is a difference of its own already, so it is
  # left out here rather than counted again at every later position.
  foreach edge $edges {
    set reference_order [expr {[dict exists $reference order $edge] ? [dict get $reference order $edge] : {}}]
    set order [expr {[dict exists $table order $edge] ? [dict get $table order $edge] : {}}]
    set reference_shared [lmap name $reference_order {if {$name in $order} {set name} else continue}]
    set shared [lmap name $order {if {$name in $reference_order} {set name} else continue}]
    if {[llength $shared] != [llength $reference_shared]} {
      dict lappend found order "$edge edge [llength $reference_order] shapes $in_reference, [llength $order] in the database"
    }
    set position 0
    foreach reference_name $reference_shared name $shared {
      if {$reference_name ne "" && $name ne "" && $name ne $reference_name} {
        dict lappend found order "$edge edge, position $position of the shared shapes, $reference_name $in_reference, $name in the database"
      }
      incr position
    }
  }

  # Report
  set total 0
  set classes {}
  dict for {class lines} $found {
    foreach line [lrange $lines 0 [expr {$shown_limit - 1}]] {
      puts [format "%-10s %-10s %s" $label $class $line]
    }
    if {[llength $lines] > $shown_limit} {
      puts [format "%-10s %-10s %d more not shown" $label $class [expr {[llength $lines] - $shown_limit}]]
    }
    incr total [llength $lines]
    lappend classes "$class [llength $lines]"
  }
  set counts {}
  foreach edge $edges {
    if {[dict exists $table order $edge]} { lappend counts "$edge [llength [dict get $table order $edge]]" }
  }
  set verdict [expr {$total ? "FAIL ([join $classes {, }])" : "pass"}]
  puts [format "%-24s %d pins, %d shapes (%s), %d %s  %s" "against $label" \
    [dict size $pins] [shape_count $table] [join $counts {, }] $total \
    [expr {$total == 1 ? "difference" : "differences"}] $verdict]
  return $total
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

if {![info exists ::env(CHECK_PINS_DB)]} { give_up "CHECK_PINS_DB is not set" }
set database [setting CHECK_PINS_DB ""]
set plan     [setting CHECK_PINS_PLAN [file normalize [file join [file dirname [info script]] .. flow pin_plan.txt]]]
set a0       [setting CHECK_PINS_A0 ""]
readable database $database
readable plan $plan
if {$a0 ne ""} { readable "A0 database" $a0 }
puts [format "%-24s %s" database $database]
puts [format "%-24s %s" plan $plan]
puts [format "%-24s %s" a0_database [expr {$a0 eq "" ? "not given" : $a0}]]

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set integer         {(-?(?:0|[1-9][0-9]*))}
set box             [join [lrepeat 4 $integer] {\s+}]
set units_pattern   {^units\s+([1-9][0-9]*)\s*$}
set outline_pattern [string map [list BOX $box] {^(die|core)\s+BOX\s*$}]
set pin_pattern     [string map [list BOX $box] {^pin\s+(\S+)\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)\s+(SIGNAL|POWER|GROUND|CLOCK|ANALOG|RESET|SCAN|TIEOFF)\s+(west|south|north|east|inside)\s+(\S+)\s+BOX\s+(0|[1-9][0-9]*)\s*$}]

set number  0
set planned [dict create pins {} order {}]
set shapes  {}
set along   {}
set handle  [open $plan]
foreach line [split [read $handle] \n] {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {[regexp $units_pattern $line -> value]} {
    if {[dict exists $planned units]} { give_up "plan line $number gives units again" }
    dict set planned units $value
    continue
  }
  if {[regexp $outline_pattern $line -> item x0 y0 x1 y1]} {
    if {[dict exists $planned $item]} { give_up "plan line $number gives $item again" }
    dict set planned $item [list $x0 $y0 $x1 $y1]
    continue
  }
  if {![regexp $pin_pattern $line -> name direction type edge layer x0 y0 x1 y1 position]} {
    give_up "plan line $number can't be parsed: [string range [regsub -all {\s+} [string trim $line] { }] 0 79]"
  }
  if {[dict exists $planned pins $name] && [dict get $planned pins $name] ne [list $direction $type]} {
    give_up "plan line $number gives $name another direction or type"
  }
  dict set planned pins $name [list $direction $type]
  dict lappend shapes $name [list $edge $layer $x0 $y0 $x1 $y1]
  dict lappend along $edge [list $position $name]
}
close $handle
dict set planned shapes $shapes

foreach item {units die core} {
  if {![dict exists $planned $item]} { give_up "plan gives no $item" }
}
if {![dict size [dict get $planned pins]]} { give_up "no pin in $plan" }
dict for {edge list} $along {
  set list [lsort -integer -index 0 $list]
  set position 0
  foreach entry $list {
    if {[lindex $entry 0] != $position} { give_up "plan positions on the $edge edge are not 0 to [expr {[llength $list] - 1}]" }
    incr position
  }
  dict set planned order $edge [lmap entry $list {lindex $entry 1}]
}

# ------------------------------------------------------------------------------
# Database against the plan
# ------------------------------------------------------------------------------

if {[catch {read_db $database} message]} { give_up "can't read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $database" }
set checked [pin_table $block]
if {![dict size [dict get $checked pins]]} { give_up "no pin in $database" }
set against_plan [compare plan $planned $checked]

# ------------------------------------------------------------------------------
# Database against A0
# ------------------------------------------------------------------------------

set against_a0 0
if {$a0 ne ""} {
  set a0_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $a0_db $a0} message]} { give_up "can't read $a0: $message" }
  set chip [$a0_db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { give_up "no block in $a0" }
  set a0_table [pin_table [$chip getBlock]]
  if {![dict size [dict get $a0_table pins]]} { give_up "no pin in $a0" }
  set against_a0 [compare A0 $a0_table $checked]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$against_plan || $against_a0} {
  set reason "[expr {$against_plan == 1 ? "1 difference" : "$against_plan differences"}] against the plan"
  if {$a0 ne ""} { append reason ", $against_a0 against A0" }
  puts "check_pins: FAIL ($reason)"
  exit 1
}
puts "check_pins: PASS"
