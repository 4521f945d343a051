# ==============================================================================
# clock_wire.tcl            Clock wire estimate of a flow variant
# ==============================================================================

# The platform prices clock wire as met3. A variant may give its own
# resistance and capacitance per um (kohm and pF) in CLOCK_WIRE_RC.
if {[info exists ::env(CLOCK_WIRE_RC)] && $::env(CLOCK_WIRE_RC) ne ""} {
  lassign $::env(CLOCK_WIRE_RC) clock_resistance clock_capacitance
  set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance
  utl::info FLW 960 "clock wire estimate $clock_resistance kohm/um, $clock_capacitance pF/um"
}
