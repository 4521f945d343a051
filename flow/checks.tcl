# ==============================================================================
# checks.tcl                Flow checks on the globally placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]

set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "checks: FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "checks:   $problem"
    }
    if {[llength $problems] > 20} {
      puts "checks:   ... [expr {[llength $problems] - 20}] more"
    }
  } else {
    puts "checks: pass $name"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The functional constraints that the flow repairs against, read afresh: any
# object that they name and that does not exist is reported by the reader
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC_FILE)
set sdc_log [utl::redirectStringEnd]
# The SRAM's corner scaling is above 2, which the reader warns about (STA-0469)
# although it is intended, so that one warning is left out.
set problems {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line] && ![string match {*STA-0469*} $line]} {
    lappend problems [string trim $line]
  }
}
verdict "constraints name only existing objects" $problems

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
set problems [lsearch -all -inline -not [split [string trim $setup_log] "\n"] {}]
verdict "every endpoint constrained, every register clocked, no loop" $problems

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend problems "$name is off the site grid"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 8} {
  lappend problems "[llength $boxes] macros, expected 8"
}
verdict "macros fixed, inside the core, on grid, apart" $problems

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$pin getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne [expr {[$pin getSigType] eq "POWER" ? "VDD" : "VSS"}]} {
      lappend problems "[$inst getName]/[[$pin getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    lappend problems "$net_name has no pin"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend problems "$net_name grid: $message"
  }
}
verdict "every supply pin on its net, grid connected to the macros and pins" $problems

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "checks: FAIL ($failures)"
  exit 1
}
puts "checks: PASS"
