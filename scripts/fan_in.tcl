# ==============================================================================
# fan_in.tcl                Fan-in cones of a net in the database
# ==============================================================================

# Both procs call the driver proc of the script that sources them, which
# returns a net's output pin or NULL.

# Flops in the fan-in cone of a net, up to a number of gate levels
proc cone_flops {net levels} {
  set pin [driver $net]
  if {$pin eq "NULL"} {
    return {}
  }
  set inst [$pin getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  if {$levels == 0} {
    return {}
  }
  set flops {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend flops {*}[cone_flops [$input getNet] [expr {$levels - 1}]]
    }
  }
  return [lsort -unique $flops]
}

# Gates in the fan-in cone of a net
proc cone_gates {net levels} {
  set pin [driver $net]
  if {$pin eq "NULL" || [[[$pin getInst] getMaster] isSequential]} {
    return {}
  }
  set inst [$pin getInst]
  set gates [list $inst]
  if {$levels > 0} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend gates {*}[cone_gates [$input getNet] [expr {$levels - 1}]]
      }
    }
  }
  return [lsort -unique $gates]
}
