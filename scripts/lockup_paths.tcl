# ==============================================================================
# lockup_paths.tcl          Shift hold through the lockup latches
# ==============================================================================

# Reads the final database with the shift constraints at the fast corner
# alone, on sign-off's extracted parasitics when LOCKUP_SPEF names them, and
# reports every hold path into and out of each lockup latch.

proc give_up {reason} {
  puts "lockup_paths: FAIL ($reason)"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database [file join $::env(RESULTS_DIR) [setting CHECK_DB 6_final.odb]]
set spef     [setting LOCKUP_SPEF ""]
if {![file readable $database]} { give_up "can't read $database" }

# One corner only, so that no slow delay reaches the fast view
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef eq ""} {
  estimate_parasitics -placement
  puts "lockup_paths: parasitics from placement estimates"
} else {
  if {![file readable $spef]} { give_up "can't read $spef" }
  read_spef $spef
  puts "lockup_paths: parasitics from $spef"
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)

set latches [get_cells -quiet scan_lockup_*]
if {![llength $latches]} { give_up "no lockup latch" }

set worst inf
foreach latch $latches {
  set name [get_full_name $latch]
  foreach {label option pin} [list into -to $name/D out_of -through $name/Q] {
    set paths [find_timing_paths -path_delay min $option [get_pins $pin] -group_path_count 4 -endpoint_path_count 4]
    if {![llength $paths]} { give_up "no hold path $label $name" }
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      puts [format "lockup_paths: %-14s %-8s %-60s -> %-60s slack %8.3f ns" $name $label \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $slack]
    }
    report_checks -path_delay min $option [get_pins $pin] -format full_clock_expanded -digits 3
  }
}
if {$worst < 0} {
  puts [format "lockup_paths: FAIL (worst hold %.3f ns)" $worst]
  exit 1
}
puts [format "lockup_paths: PASS (worst hold %.3f ns)" $worst]
