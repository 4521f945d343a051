# ==============================================================================
# check_spares.tcl          Spare cell share, reach and connections
# ==============================================================================

set share_low   2.0
set share_high  3.0
set reach_limit 120.0
set problems    {}

proc give_up {reason} {
  puts "check_spares: FAIL ($reason)"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set database [file join $::env(RESULTS_DIR) [setting CHECK_DB 6_final.odb]]
if {![file readable $database]} { give_up "can't read $database" }
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
puts [format "%-24s %s" database $database]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Fillers, taps and decaps are left out of the area and of the reach. They
# are placed by row area after the logic and carry no function, so counting
# them would tie the share to the core size. The floorplan utilization and
# the spare insertion leave taps out too.
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { return 1 }
  return [regexp {__(fill|decap|tap|lpflow_decapkapwr)} [$master getName]]
}

# Every cell named spare_NNN_ROLE counts as a spare, the tie cell of each
# group included, since it serves the group alone
set cell_area   0.0
set spare_area  0.0
set other_area  0.0
set spare_count 0
set cells       {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[physical_only $master]} {
    set other_area [expr {$other_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend cells [list [$inst getName] {*}$centre]
  if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> role]} continue
  incr spare_count
  set spare_area [expr {$spare_area + $area}]
  if {$role eq "flop"} { lappend spare_flops [list $inst {*}$centre] }
}
if {![llength $cells]} { give_up "no standard cell in $database" }
if {![llength $spare_flops]} { give_up "no spare flip-flop (spare_NNN_flop) in $database" }

# ------------------------------------------------------------------------------
# Area share
# ------------------------------------------------------------------------------

set share [expr {100.0 * $spare_area / $cell_area}]
set ok [expr {$share >= $share_low && $share <= $share_high}]
puts [format "%-24s %d cells, %d of them flip-flops" spares $spare_count [llength $spare_flops]]
puts [format "%-24s %.0f um2" spare_area $spare_area]
puts [format "%-24s %.0f um2, %d cells, fill, tap and decap (%.0f um2) left out" cell_area $cell_area [llength $cells] $other_area]
puts [format "%-24s %.2f %%, limits %.1f to %.1f %%  %s" spare_share $share $share_low $share_high [expr {$ok ? "pass" : "FAIL"}]]
if {!$ok} { lappend problems [format "spare share %.2f %%" $share] }

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Distances are Euclidean between centres, as the spare grid is derived: a
# square of 160 um keeps every point within 113 um of its centre. The
# Manhattan worst case, which an ECO wire runs, is printed for information.

# Spare flops are binned by the limit, so the 5 by 5 bins around a cell hold
# every flop within twice the limit. A cell with none so near is measured
# against every flop.
set bins {}
foreach flop $spare_flops {
  lassign $flop inst x y
  dict lappend bins [expr {int(floor($x / $reach_limit))}],[expr {int(floor($y / $reach_limit))}] [list $x $y]
}
set all_centres [concat {*}[dict values $bins]]

proc nearest {x y centres} {
  set euclidean Inf
  set manhattan Inf
  foreach centre $centres {
    lassign $centre fx fy
    set dx [expr {abs($x - $fx)}]
    set dy [expr {abs($y - $fy)}]
    set euclidean [expr {min($euclidean, hypot($dx, $dy))}]
    set manhattan [expr {min($manhattan, $dx + $dy)}]
  }
  return [list $euclidean $manhattan]
}

set beyond   0
set worst    0.0
set farthest ""
set worst_manhattan 0.0
foreach cell $cells {
  lassign $cell name x y
  set column [expr {int(floor($x / $reach_limit))}]
  set row    [expr {int(floor($y / $reach_limit))}]
  set centres {}
  for {set i -2} {$i <= 2} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
      set key [expr {$column + $i}],[expr {$row + $j}]
      if {[dict exists $bins $key]} { lappend centres {*}[dict get $bins $key] }
    }
  }
  lassign [nearest $x $y $centres] euclidean manhattan
  if {$manhattan > 2 * $reach_limit} {
    lassign [nearest $x $y $all_centres] euclidean manhattan
  }
  if {$euclidean > $reach_limit} { incr beyond }
  if {$euclidean > $worst} {
    set worst $euclidean
    set farthest $name
  }
  set worst_manhattan [expr {max($worst_manhattan, $manhattan)}]
}
set ok [expr {$beyond == 0}]
puts [format "%-24s %d cells farther than %.0f um  %s" beyond_reach $beyond $reach_limit [expr {$ok ? "pass" : "FAIL"}]]
puts [format "%-24s %.1f um (%s)" worst_distance $worst $farthest]
puts [format "%-24s %.1f um" worst_manhattan $worst_manhattan]
if {!$ok} { lappend problems [format "%d cells beyond %.0f um, worst %.1f um" $beyond $reach_limit $worst] }

# ------------------------------------------------------------------------------
# Spare flip-flop connections
# ------------------------------------------------------------------------------

# The port or net behind a pin, traced back through buffers and clock gates
proc source_of {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || ![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|sdlclkp)_} [[$inst getMaster] getName]]} {
      return "net [$net getName]"
    }
    set net [$input getNet]
  }
  return ""
}

proc driver_master {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] ? "port" : ""}] }
  return [[[$driver getInst] getMaster] getName]
}

# Resets of the other registers by clock. A spare must share a reset with
# the clk registers and with none of the pclk registers.
set reset_sources {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  set clock [$inst findITerm CLK]
  if {$reset eq "NULL" || $clock eq "NULL" || [regexp {^spare_\d+_} [$inst getName]]} continue
  dict set reset_sources [source_of $clock] [source_of $reset] 1
}
foreach port {clk pclk} {
  if {![dict exists $reset_sources "port $port"]} { give_up "no $port register with a reset" }
}
set core_resets [dict keys [dict get $reset_sources "port clk"]]
set apb_resets  [dict keys [dict get $reset_sources "port pclk"]]

set spare_resets {}
set wrong_reset {}
set off_leaf    {}
set off_chain   {}
foreach flop $spare_flops {
  set inst [lindex $flop 0]
  set name [$inst getName]
  set reset [$inst findITerm RESET_B]
  set source [expr {$reset eq "NULL" ? "" : [source_of $reset]}]
  dict incr spare_resets $source
  if {$source ni $core_resets || $source in $apb_resets} { lappend wrong_reset $name }

  # A leaf is a net that a buffer of the clk tree drives, never the port net
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [source_of $clock] ne "port clk" || ![string match *clkbuf* [driver_master $clock]]} {
    lappend off_leaf $name
  }

  # Scan data from the chain, scan enable driven, and the output loaded
  set scan_data   [$inst findITerm SCD]
  set scan_enable [$inst findITerm SCE]
  set output      [$inst findITerm Q]
  set chained 1
  foreach pin [list $scan_data $scan_enable] {
    if {$pin eq "NULL" || [driver_master $pin] in {"" sky130_fd_sc_hd__conb_1}} { set chained 0 }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set chained 0
  } else {
    set loaded [llength [[$output getNet] getBTerms]]
    foreach pin [[$output getNet] getITerms] {
      if {[$pin isInputSignal]} { set loaded 1 }
    }
    if {!$loaded} { set chained 0 }
  }
  if {!$chained} { lappend off_chain $name }
}

set flop_count [llength $spare_flops]
dict for {source count} $spare_resets {
  puts [format "%-24s %s, %d spare flip-flops" spare_reset [expr {$source eq "" ? "none" : $source}] $count]
}
foreach {label list} [list reset_from_core $wrong_reset clock_on_tree_leaf $off_leaf scan_chained $off_chain] {
  set ok [expr {![llength $list]}]
  puts [format "%-24s %d of %d  %s %s" $label [expr {$flop_count - [llength $list]}] $flop_count \
    [expr {$ok ? "pass" : "FAIL"}] [lrange $list 0 4]]
  if {!$ok} { lappend problems "[llength $list] spare flip-flops fail $label" }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $problems]} {
  puts "check_spares: FAIL ([join $problems {, }])"
  exit 1
}
puts "check_spares: PASS"
