# ==============================================================================
# views.tcl                 Hand-off views of the final layout
# ==============================================================================

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set started [clock milliseconds]

proc give_up {reason} {
  puts "views: FAIL ($reason)"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  give_up "$name is not set"
}

# One line per view in views.txt, with the seconds since the last one
proc record {view file source} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::started) / 1000.0}]
  set ::started $now
  set manifest [open [file join $::out views.txt] a]
  puts $manifest [format "%-9s %-24s %7.1f  %s" $view [file tail $file] $seconds $source]
  close $manifest
  puts [format "views: %-9s %-24s %7.1f s  %s" $view [file tail $file] $seconds $source]
}

# The SRAM view is read once per corner. The repeats only warn that its
# library exists, and every corner still times the SRAM.
proc load_design {names} {
  define_corners {*}$names
  foreach corner $names {
    read_liberty -corner $corner $::kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::sram_lib
  }
  if {[catch {read_db $::database} message]} { give_up "can't read $::database: $message" }
  if {[ord::get_db_block] eq "NULL"} { give_up "no block in $::database" }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set step        [setting VIEWS_STEP]
set database    [setting VIEWS_DB]
set out         [setting VIEWS_DIR]
set sram_lib    [setting VIEWS_SRAM_LIB]
set kit_lib_dir [setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform    [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd
set project     [file dirname [file dirname [file normalize [info script]]]]
set work        [file join $out work]

if {$step ni {spef sdc model physical}} { give_up "VIEWS_STEP is '$step', not spef, sdc, model or physical" }
foreach file [list $database $sram_lib] {
  if {![file readable $file]} { give_up "can't read $file" }
}
file mkdir $work

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$step eq "spef"} {
  set signoff [setting VIEWS_SIGNOFF]
  set missing {}
  foreach corner $corners {
    set source [file join $signoff parasitics $corner.spef]
    set target [file join $out rcb_$corner.spef]
    if {![file readable $source]} {
      dict set missing $corner "no sign-off SPEF in $signoff"
    } elseif {[file mtime $source] < [file mtime $database]} {
      dict set missing $corner "sign-off SPEF in $signoff older than the database"
    } else {
      file copy -force $source $target
      record spef $target "copied from [file normalize $source]"
    }
  }

  # Without a current sign-off extraction, every missing corner gets the same
  # parasitics, and the manifest says so. A sign-off SPEF older than
  # the database belongs to an earlier layout.
  if {[dict size $missing]} {
    load_design tt_025C_1v80
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    set first [file join $out rcb_[lindex [dict keys $missing] 0].spef]
    if {$routed} {
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $first
      set kind "written here, extracted with the platform's RCX rules"
    } else {
      source $platform/setRC.tcl
      estimate_parasitics -placement -spef_file $first
      set kind "written here, estimated from placement (no routing)"
    }
    if {![file exists $first] || [file size $first] == 0} { give_up "no SPEF written to $first" }
    dict for {corner reason} $missing {
      set target [file join $out rcb_$corner.spef]
      if {$target ne $first} { file copy -force $first $target }
      record spef $target "$kind, $reason"
    }
  }
}

# ------------------------------------------------------------------------------
# Standalone SDC
# ------------------------------------------------------------------------------

# The mode file sources the sign-off tool's procedures and sets the port
# delays against the register nearest the mean clock arrival. Read into a
# timed session and written again, it becomes plain SDC with that register
# named as the reference pin. With all three corners loaded the register is
# the one nearest the mean at every corner.
if {$step eq "sdc"} {
  set mode   [setting VIEWS_MODE]
  set source [file join $project constraints rcb_$mode.sdc]
  set target [file join $out rcb_$mode.sdc]
  if {![file readable $source]} { give_up "can't read $source" }

  # The SPEF comes first here, because the port delays refer to the clock
  # arrival that it gives. Output loads timed wrongly after it don't reach
  # the written SDC.
  load_design $corners
  foreach corner $corners {
    set spef [file join $out rcb_$corner.spef]
    if {![file readable $spef]} { give_up "can't read $spef" }
    read_spef -corner $corner $spef
  }

  # The SDC propagates the clocks only once the tree is built
  set ::clock_tree_built 1
  if {[catch {read_sdc $source} message]} { give_up "can't read $source: $message" }
  foreach clock {clk pclk} {
    set found [sta::find_clock $clock]
    if {$found eq "NULL"} { give_up "no clock $clock in $source" }
    if {![$found is_propagated]} { give_up "$clock is ideal after reading $source" }
  }
  write_sdc -no_timestamp $target

  # Sign-off picks the reference register afresh at each corner, so the
  # offset from the mean bounds how far the port budgets can move
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] name pins means
    set vertex  [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]
    set offset  [tcl::mathfunc::max {*}[dict values [dict map {corner mean} $means {
      expr {abs([dict get $arrival $corner] - $mean)}
    }]]]
    lappend references [format "%s at %s, %.1f ps off the mean" $clock $label [expr {$offset * 1e12}]]
  }
  if {![llength $references]} { give_up "no reference register chosen while reading $source" }

  set channel [open $target]
  set text [read $channel]
  close $channel
  foreach pattern {{^\s*source\M} {at_mean_arrival} {mean_clock_arrival} {clock_arrival::}} {
    if {[regexp -line -- $pattern $text line]} { give_up "$target still holds '$line'" }
  }
  record sdc $target "mode $mode, [file normalize $source], [join $references {, }]"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# One corner per session. With several corners loaded the model of the fast
# corner takes the slow delays and would hide hold misses at the top level.
if {$step eq "model"} {
  set corner [setting VIEWS_CORNER]
  if {$corner ni $corners} { give_up "VIEWS_CORNER is '$corner', not one of $corners" }
  set constraints [file join $out rcb_func.sdc]
  set spef        [file join $out rcb_$corner.spef]
  set target      [file join $out rcb_$corner.lib]
  foreach file [list $constraints $spef] {
    if {![file readable $file]} { give_up "can't read $file" }
  }

  # The model is timed from the functional hand-off SDC less its
  # set_driving_cell lines, filtered into the work folder. OpenSTA can't
  # remove a driving cell in the session, and the clock port's driver would
  # be counted into every arc.
  set undriven [file join $work rcb_func_undriven.sdc]
  set channel [open $constraints]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
  set dropped [expr {[llength $lines] - [llength $kept]}]
  if {!$dropped} { give_up "no set_driving_cell in $constraints" }
  if {[lsearch -regexp $kept {set_driving_cell}] >= 0} { give_up "set_driving_cell left in $undriven" }
  set channel [open $undriven w]
  puts -nonewline $channel [join $kept \n]
  close $channel

  load_design $corner
  if {[catch {read_sdc $undriven} message]} { give_up "can't read $undriven: $message" }

  # The SPEF comes after the SDC, since port loads set after it are
  # timed wrongly until it is read again
  read_spef $spef
  write_timing_model -library_name rcb_$corner -cell_name rcb $target
  if {![file exists $target] || [file size $target] == 0} { give_up "no model written to $target" }
  record liberty $target "corner $corner, mode func, $dropped set_driving_cell lines dropped"
}

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

if {$step eq "physical"} {
  set source [file rootname $database].gds
  set target [file join $out rcb.gds]
  if {![file readable $source]} { give_up "can't read $source" }
  file copy -force $source $target
  record gds $target "copied from [file normalize $source]"

  load_design tt_025C_1v80

  set target [file join $out rcb.lef]
  write_abstract_lef -bloat_occupied_layers $target
  record lef $target "write_abstract_lef -bloat_occupied_layers"

  # The plain netlist leaves out cells without logic, as the flow's final
  # netlist does, but keeps the antenna diodes because the SPEF connects
  # them. The one with supply pins keeps every instance.
  set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*}
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set listed 0
      foreach pattern $physical_types {
        if {[string match $pattern [$master getType]]} { set listed 1 }
      }
      set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] \
        {^(POWER|GROUND)$}]
      set logicless [expr {![llength $signal_pins] && [get_lib_cells -quiet */[$master getName]] eq ""}]
      if {$listed || $logicless} { lappend physical_only [$master getName] }
    }
  }

  set target [file join $out rcb.v]
  write_verilog -remove_cells $physical_only $target
  record netlist $target "without supply pins, [llength $physical_only] physical-only masters left out"

  set target [file join $out rcb_pg.v]
  write_verilog -include_pwr_gnd $target
  record netlist $target "with supply pins, every instance"
}

puts "views: done"
