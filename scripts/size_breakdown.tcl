# ==============================================================================
# size_breakdown.tcl        Synthesis with one module per unit
# ==============================================================================

yosys -import

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set root      [file normalize [file join [file dirname [info script]] ..]]
set work      [file normalize [setting SIZE_WORK $root/build/size]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set platform  $flow_home/platforms/sky130hd
set liberty   [setting SIZE_LIBERTY $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
set sram      sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set split     [setting SIZE_SPLIT 1]
file mkdir $work

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Cells of these source files, then of these instances by flattened name
set file_units {
  rcb_lane.sv          lanes
  rcb_clock_gate.sv    clock_gates
  rcb_reset_sync.sv    resets
  rcb_sram.sv          capture
  rcb_bank.sv          ports
  rcb_butterfly.sv     butterflies
  rcb_result_fifo.sv   fifos
  rcb_merge.sv         merge
  rcb_ctrl.sv          control
  rcb_apb.sv           apb
  rcb_tie.sv           registers
}
set instance_units {
  u_apb.*           apb
  u_regs.*          registers
}

# Cells of the modules that hold several units, by source line. A section
# runs from its marker line to the next marker of the same file.
set section_units {
  rcb.sv        "// Resets"                        resets
  rcb.sv        "// Pin registers"                 control
  rcb.sv        "// First input stage, one register per receiver at its south pins" input
  rcb.sv        "// Registers and APB"             registers
  rcb_slice.sv  "// Local reset"                   resets
  rcb_slice.sv  "// Input stage and sample delay"  input
  rcb_slice.sv  "// Tap line"                      taps
  rcb_slice.sv  "// Lanes"                         clock_gates
  rcb_slice.sv  "// Dump select"                   dump
  rcb_slice.sv  "// Update sequence"               sequence
  rcb_slice.sv  "// Period word update"            update
  rcb_slice.sv  "// Bank"                          ports
  rcb_slice.sv  "// Drain"                         drain
  rcb_slice.sv  "// Stream pass register"          stream
  rcb_regs.sv   "// Handshake"                     registers
  rcb_regs.sv   "if (select_seq) begin"            seq
  rcb_regs.sv   "if (refused) begin"               registers
  rcb_regs.sv   "// Base sequence, kept through either reset" seq
}

set line_units   {}
set source_lines {}
foreach {file marker unit} $section_units {
  if {![dict exists $source_lines $file]} {
    set channel [open $root/rtl/$file r]
    dict set source_lines $file [lmap line [split [read $channel] "\n"] {string trim $line}]
    close $channel
  }
  set index [lsearch -exact [dict get $source_lines $file] $marker]
  if {$index < 0} { error "size_breakdown: no line '$marker' in $file" }
  dict lappend line_units $file [expr {$index + 1}] $unit
}

proc unit_of_cell {name source} {
  regexp {(\w+\.sv):(\d+)\.} $source -> file line
  if {[info exists file] && [dict exists $::file_units $file]} { return [dict get $::file_units $file] }
  set path [string map [list "\$flatten\\" "" "\\" ""] $name]
  if {[info exists file] && $file eq "rcb_sync.sv"} {
    foreach {pattern unit} $::instance_units {
      if {[string match $pattern $path]} { return $unit }
    }
  }
  if {![info exists file] || ![dict exists $::line_units $file]} { return "" }
  set found ""
  foreach {start unit} [dict get $::line_units $file] {
    if {$line >= $start} { set found $unit }
  }
  return $found
}

proc listing {args} {
  set text [string trim [tee -q -s result.string select -list {*}$args]]
  return [expr {$text eq "" ? {} : [split $text "\n"]}]
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Front end as in the flow's canonicalize step
read_liberty -overwrite -setattr liberty_cell -lib $liberty $sram_lib
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $liberty $sram_lib

set sources [concat $root/rtl/rcb_pkg.sv [lsort [lsearch -all -inline -not [glob $root/rtl/*.sv] *rcb_pkg.sv]]]
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top rcb \
  --blackboxed-module $sram {*}$sources $platform/cells_clkgate_hd.v
setattr -unset init
hierarchy -check -top rcb
opt_clean -purge

# ------------------------------------------------------------------------------
# Coarse synthesis, flat as in the flow
# ------------------------------------------------------------------------------

# Synthesis arguments as the flow takes them. Either variable counts when it
# is set, even to nothing, and SYNTH_OPERATIONS_ARGS then replaces the
# Kogge-Stone carry map.
set synth_args [expr {[info exists ::env(SYNTH_ARGS)] ? $::env(SYNTH_ARGS) : "-noabc"}]
if {[info exists ::env(SYNTH_OPERATIONS_ARGS)]} {
  lappend synth_args {*}$::env(SYNTH_OPERATIONS_ARGS)
} else {
  lappend synth_args -extra-map $platform/../common/lcu_kogge_stone.v
}
synth -flatten -run :fine {*}$synth_args

# ------------------------------------------------------------------------------
# Split by unit
# ------------------------------------------------------------------------------

# Each cell is tagged with its unit and moved into one module per unit, so
# that mapping sees the unit boundaries and nothing else. A cell that proc or
# opt made without a source line takes the unit of a cell it drives, else of
# one that drives it.
set units {}
set by_source 0
set by_connection 0
if {$split} {
  # Flatten leaves a scope record for every instance, which stays behind
  foreach cell [listing rcb/t:* rcb/t:\$scopeinfo %d] {
    set name [string range $cell 4 end]
    set unit [unit_of_cell $name [rtlil::get_attr -string rcb $name src]]
    if {$unit eq ""} continue
    rtlil::set_attr -string rcb $name submod $unit
    dict set units $unit 1
    incr by_source
  }
  foreach direction {%ci2 %co2 %ci2 %co2} {
    foreach unit [dict keys $units] {
      foreach cell [listing rcb/a:submod=$unit $direction rcb/t:* %i rcb/t:\$scopeinfo %d rcb/a:submod %d] {
        rtlil::set_attr -string rcb [string range $cell 4 end] submod $unit
        incr by_connection
      }
    }
  }
  set left [listing rcb/t:* rcb/t:\$scopeinfo %d rcb/a:submod %d]
  if {[llength $left]} { error "size_breakdown: cells of no unit: [lrange $left 0 9]" }
  puts "size_breakdown: $by_source cells placed by source line, $by_connection by connection"
  submod rcb
}

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# Same passes and settings as the flow's synthesis script
set dont_use [list -dont_use *__probe* -dont_use *__lpflow_*]
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints

synth -top rcb -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge
extract_fa
techmap -map $platform/cells_adders_hd.v
techmap
opt -fast -purge
techmap -map $platform/cells_latch_hd.v
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
abc -script $flow_home/scripts/abc_area.script -liberty $liberty {*}$dont_use -constr $work/abc.constr -D 5000
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

tee -q -o $work/stat.json stat -json -liberty $liberty
tee -q -o $work/stat.txt stat -liberty $liberty -top rcb
if {!$split} {
  write_verilog -noattr -nohex -nodec $work/netlist.v
}

set channel [open $work/units.txt w]
foreach module [tee -q -s result.string select -list-mod *] {
  set unit [expr {$split ? "top" : "flat"}]
  regexp {^rcb_(\w+)$} $module -> unit
  puts $channel "$unit $module"
}
close $channel
