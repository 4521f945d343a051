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
# stops repair at the slow corner. It is dropped here, and the SDC sets the
# limit instead.
set lib_text [read_file $kit/lib/${macro}_TT_1p8V_25C.lib]
set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib_text "" lib_text]
if {$removed != 3} {
  error "expected 3 pin slew limits in the $macro view, found $removed"
}
write_file $out_dir/$macro.lib $lib_text

puts "setup: $input_count antenna gate areas, $removed pin slew limits removed, views in $out_dir"
