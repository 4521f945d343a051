# ==============================================================================
# corner_ratio.tcl          Corner delay ratios for the typical-only SRAM
# ==============================================================================
#
# sta -no_init -exit scripts/corner_ratio.tcl
# The scratch netlist is written to CORNER_RATIO_DIR (default /tmp/corner_ratio).

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

if {![info exists ::env(PDK_ROOT)]} {
  error "corner_ratio: PDK_ROOT is not set"
}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {
  tt sky130_fd_sc_hd__tt_025C_1v80
  ss sky130_fd_sc_hd__ss_100C_1v60
  ff sky130_fd_sc_hd__ff_n40C_1v95
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# Each chain cell passes its path input to its output with the side inputs
# tied. The fa stage is the carry, as in a ripple adder.
set chain_cells {
  inv   A   Y    {}
  buf   A   X    {}
  nand2 A   Y    {.B(1'b1)}
  nor2  A   Y    {.B(1'b0)}
  xor2  A   X    {.B(1'b0)}
  mux2  A0  X    {.A1(1'b0), .S(1'b0)}
  a21oi A1  Y    {.A2(1'b1), .B1(1'b0)}
  fa    CIN COUT {.A(1'b1), .B(1'b0)}
}
# Chain shape, wire load in pF
set drives      {1 2}
set stage_count 6
set extra_loads 3
set wire_load   0.005

# ------------------------------------------------------------------------------
# Scratch netlist
# ------------------------------------------------------------------------------

set scratch [expr {[info exists ::env(CORNER_RATIO_DIR)] ? $::env(CORNER_RATIO_DIR) : "/tmp/corner_ratio"}]
file mkdir $scratch
set netlist_file $scratch/corner_paths.v

proc cell_text {type name input_pin input_net output_pin output_net ties} {
  set pins [list ".$input_pin\($input_net\)" ".$output_pin\($output_net\)"]
  if {$ties ne ""} {
    lappend pins $ties
  }
  return "  sky130_fd_sc_hd__$type $name ([join $pins {, }]);\n"
}

# Every net carries one real sink and extra_loads more of the same input pin,
# so each stage sees a fanout of four.
proc extra_text {type prefix input_pin output_pin net ties} {
  global extra_loads
  set text ""
  for {set load 0} {$load < $extra_loads} {incr load} {
    append text [cell_text $type ${prefix}_load$load $input_pin $net $output_pin "" $ties]
  }
  return $text
}

set body ""
set nets {}
set paths {}

# clock to output
foreach drive $drives {
  set name clk_to_q_$drive
  append body "  sky130_fd_sc_hd__dfxtp_$drive ${name}_launch (.CLK(clock_leaf), .D(data_in), .Q(${name}_q));\n"
  append body "  sky130_fd_sc_hd__dfxtp_1 ${name}_capture (.CLK(clock_leaf), .D(${name}_q), .Q());\n"
  append body [extra_text dfxtp_1 $name D Q ${name}_q {.CLK(clock_leaf)}]
  lappend nets ${name}_q
  lappend paths [list "dfxtp_$drive clock to Q" ${name}_launch/CLK ${name}_launch/Q ${name}_capture]
}

# gate chains
foreach {type input_pin output_pin ties} $chain_cells {
  foreach drive $drives {
    set cell ${type}_$drive
    set name chain_$cell
    append body "  sky130_fd_sc_hd__dfxtp_1 ${name}_launch (.CLK(clock_leaf), .D(data_in), .Q(${name}_n0));\n"
    for {set stage 0} {$stage < $stage_count} {incr stage} {
      set net_in  ${name}_n$stage
      set net_out ${name}_n[expr {$stage + 1}]
      append body [extra_text $cell ${name}_n$stage $input_pin $output_pin $net_in $ties]
      append body [cell_text $cell ${name}_s$stage $input_pin $net_in $output_pin $net_out $ties]
      lappend nets $net_in
    }
    set last_net ${name}_n$stage_count
    append body "  sky130_fd_sc_hd__dfxtp_1 ${name}_capture (.CLK(clock_leaf), .D($last_net), .Q());\n"
    append body [extra_text $cell ${name}_n$stage_count $input_pin $output_pin $last_net $ties]
    lappend nets $last_net
    lappend paths [list "$cell x $stage_count" ${name}_s0/$input_pin ${name}_s[expr {$stage_count - 1}]/$output_pin ${name}_capture]
  }
}

set netlist [open $netlist_file w]
puts $netlist "module corner_paths (clock, data_in);"
puts $netlist "  input clock, data_in;"
puts $netlist "  wire clock_leaf;"
foreach net $nets {
  puts $netlist "  wire $net;"
}
puts $netlist "  sky130_fd_sc_hd__clkbuf_16 clock_buffer (.A(clock), .X(clock_leaf));"
puts -nonewline $netlist $body
puts $netlist "endmodule"
close $netlist

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Each corner times the netlist with its own Liberty alone.
define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
  set lib_file $lib_dir/$library.lib
  if {![file readable $lib_file]} {
    error "corner_ratio: cannot read $lib_file"
  }
  if {[catch {read_liberty -corner $corner $lib_file} message]} {
    error "corner_ratio: $corner Liberty failed: $message"
  }
}

read_verilog $netlist_file
link_design corner_paths

set used_cells {}
foreach instance [get_cells *] {
  lappend used_cells [get_property $instance ref_name]
}
set used_cells [lsort -unique $used_cells]
dict for {corner library} $corners {
  foreach cell $used_cells {
    if {[llength [get_lib_cells -quiet $library/$cell]] == 0} {
      error "corner_ratio: $cell is missing from $library"
    }
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

create_clock -name clock -period 20.0 [get_ports clock]
set_propagated_clock [get_clocks clock]
set_load $wire_load [get_nets $nets]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The margin is read before the points, because a path end method called
# after get_property points crashed OpenSTA 3.1.
proc path_timing {corner side transition from to capture} {
  set ends [find_timing_paths -corner $corner -path_delay $side -through [get_pins $from] -${transition}_to [get_pins $capture/D]]
  if {[llength $ends] == 0} {
    error "corner_ratio: no $side $transition path from $from to $capture/D at $corner"
  }
  set path_end   [lindex $ends 0]
  set margin     [expr {[$path_end margin] * 1e9}]
  set clock_time [expr {[$path_end target_clk_delay] * 1e9}]
  set arrival    [dict create]
  foreach point [get_property $path_end points] {
    dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
  }

  # Launch and capture share the clock leaf, so the capture clock arrival
  # is also the arrival at the launch clock pin.
  if {[string match */CLK $from]} {
    dict set arrival $from $clock_time
  }

  foreach pin [list $from $to] {
    if {![dict exists $arrival $pin]} {
      error "corner_ratio: $pin is not on the $side $transition path at $corner"
    }
  }
  set delay [expr {[dict get $arrival $to] - [dict get $arrival $from]}]
  if {$delay <= 0.0} {
    error "corner_ratio: $from to $to has no delay at $corner"
  }
  return [list $delay $margin]
}

# A path delay is the later (max) or earlier (min) of its two transitions at
# the capture register. A check takes the larger value of the two.
set delays [dict create]
set checks [dict create]
dict for {corner library} $corners {
  foreach path $paths {
    lassign $path label from to capture
    foreach side {max min} {
      set side_delays  {}
      set side_margins {}
      foreach transition {rise fall} {
        lassign [path_timing $corner $side $transition $from $to $capture] delay margin
        lappend side_delays  $delay
        lappend side_margins $margin
      }
      dict set delays $label $corner $side [tcl::mathfunc::$side {*}$side_delays]
      if {$capture eq "clk_to_q_1_capture"} {
        set check [expr {$side eq "max" ? "dfxtp_1 setup" : "dfxtp_1 hold"}]
        dict set checks $check $corner [tcl::mathfunc::max {*}$side_margins]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------

# Slow ratios compare late (max) delays, fast ratios early (min) delays.
set row "%-22s %8s %8s %7s %8s %8s %7s"
puts [format $row path "tt max" "ss max" ss/tt "tt min" "ff min" ff/tt]
set slow_ratios {}
set fast_ratios {}
foreach path $paths {
  set label [lindex $path 0]
  set tt_max [dict get $delays $label tt max]
  set ss_max [dict get $delays $label ss max]
  set tt_min [dict get $delays $label tt min]
  set ff_min [dict get $delays $label ff min]
  set slow [expr {$ss_max / $tt_max}]
  set fast [expr {$ff_min / $tt_min}]
  lappend slow_ratios $slow
  lappend fast_ratios $fast
  puts [format $row $label [format %.4f $tt_max] [format %.4f $ss_max] [format %.3f $slow] \
    [format %.4f $tt_min] [format %.4f $ff_min] [format %.3f $fast]]
}
foreach check {"dfxtp_1 setup" "dfxtp_1 hold"} {
  set tt_value [dict get $checks $check tt]
  set ss_value [dict get $checks $check ss]
  set ff_value [dict get $checks $check ff]
  puts [format $row $check [format %.4f $tt_value] [format %.4f $ss_value] [format %.3f [expr {$ss_value / $tt_value}]] \
    [format %.4f $tt_value] [format %.4f $ff_value] [format %.3f [expr {$ff_value / $tt_value}]]]
}
puts ""

# ------------------------------------------------------------------------------
# Chosen values
# ------------------------------------------------------------------------------

set slow_least   [tcl::mathfunc::min {*}$slow_ratios]
set slow_largest [tcl::mathfunc::max {*}$slow_ratios]
set fast_least   [tcl::mathfunc::min {*}$fast_ratios]
set fast_largest [tcl::mathfunc::max {*}$fast_ratios]

# A setup time need not scale like a delay, so the SRAM setup times take the
# larger of the ss ratio and the flip-flop's own setup ratio.
set setup_ratio [expr {[dict get $checks "dfxtp_1 setup" ss] / [dict get $checks "dfxtp_1 setup" tt]}]
set check_ratio [expr {max($slow_largest, $setup_ratio)}]

# Round away from the typical view, so the derates never fall short.
set slow_derate  [expr {ceil($slow_largest * 1.05 * 100.0) / 100.0}]
set check_derate [expr {ceil($check_ratio * 1.05 * 100.0) / 100.0}]
set fast_derate  [expr {floor($fast_least * 0.95 * 100.0) / 100.0}]

set row "%-22s %s"
puts [format $row "ss/tt delay ratio" [format "least %.3f, largest %.3f" $slow_least $slow_largest]]
puts [format $row "ff/tt delay ratio" [format "least %.3f, largest %.3f" $fast_least $fast_largest]]
puts [format $row "chosen ss ratio" [format "%.3f (largest ss/tt delay ratio)" $slow_largest]]
puts [format $row "chosen ff ratio" [format "%.3f (least ff/tt delay ratio)" $fast_least]]
puts [format $row "late delay derate" [format "%.2f (ss ratio x 1.05, rounded up)" $slow_derate]]
puts [format $row "late check derate" [format "%.2f (larger of ss ratio and dfxtp_1 setup ratio x 1.05, rounded up)" $check_derate]]
puts [format $row "early delay derate" [format "%.2f (ff ratio x 0.95, rounded down)" $fast_derate]]
puts "corner_ratio: done"
