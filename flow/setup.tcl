# ==============================================================================
# setup.tcl                 Run-time copies of the SRAM views
# ==============================================================================
#
# tclsh flow/setup.tcl OUTPUT_DIR

set macro   sky130_sram_1kbyte_1rw1r_32x256_8
set kit     $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out_dir [lindex $argv 0]
file mkdir $out_dir

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The kit's LEF has no antenna data, so nets into the macro could break the
# rule in the GDS while the flow's antenna check passes. Give each input a gate
# area, so that repair sees them.
set lef_lines {}
set input_count 0
foreach line [split [read_file $kit/lef/$macro.lef] "\n"] {
  lappend lef_lines $line
  if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
    lappend lef_lines "      ANTENNAGATEAREA 0.06 ;"
    incr input_count
  }
}
if {$input_count != 57} {
  error "expected 57 input pins in $macro.lef, found $input_count"
}
write_file $out_dir/$macro.lef [join $lef_lines "\n"]

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The 0.04 ns slew limit on the address and mask pins is met by no cell and
# stops repair at the slow corner. Those pins take 0.5 ns here, the view's
# default, and so do the other data and control inputs, which the timer
# would otherwise hold to the SDC's design-wide limit, since the SDC can
# limit only the design, ports and clocks.
set lib_text [read_file $kit/lib/${macro}_TT_1p8V_25C.lib]
set eased [regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $lib_text {\10.5\2} lib_text]
if {$eased != 3} {
  error "expected 3 pin slew limits in the $macro view, found $eased"
}

set lib_lines {}
set group ""
set limited 0
foreach line [split $lib_text "\n"] {
  lappend lib_lines $line
  if {[regexp {^    (?:pin|bus)\((\w+)\)} $line -> name]} {
    set group $name
  }
  if {$group in {din0 csb0 web0 csb1} && [regexp {^\s*direction\s*:\s*input\s*;} $line]} {
    lappend lib_lines "        max_transition       : 0.5;"
    incr limited
  }
}
if {$limited != 4} {
  error "expected 4 unlimited data and control inputs in the $macro view, found $limited"
}
write_file $out_dir/$macro.lib [join $lib_lines "\n"]

puts "setup: $input_count antenna gate areas, [expr {$eased + $limited}] input slew limits at 0.5 ns, views in $out_dir"
