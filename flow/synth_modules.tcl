# ==============================================================================
# synth_modules.tcl         Generic synthesis of chosen modules ahead of the rest
# ==============================================================================

# Sourced by the flow's canonicalization step (SYNTH_CANONICALIZE_TCL) once
# the hierarchy is elaborated. The modules that SYNTH_ABC_MODULES names (glob
# patterns) go through yosys's coarse and fine generic passes here, with the
# flow's Kogge-Stone carry map and ABC in the generic pass as synth runs it. The
# flat synthesis that follows then sees them as generic gates, finds their
# full adders and maps them with the rest, which keeps the variant's own
# settings. A pattern that matches no module stops the step.
foreach pattern $::env(SYNTH_ABC_MODULES) {
  select -assert-min 1 $pattern
  log "synth_modules: $pattern with the generic pass and ABC"
  foreach pass {
    {opt_expr} {opt_clean} {check} {opt -nodffe -nosdff} {fsm} {opt} {wreduce}
    {peepopt} {opt_clean} {alumacc} {share} {opt} {memory -nomap} {opt_clean}
    {opt -fast -full} {memory_map} {opt -full}
  } {
    {*}$pass $pattern
  }
  techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $pattern
  opt -fast $pattern
  abc $pattern
  opt -fast $pattern
  # Nothing coarse may be left for the flat pass to map its own way
  foreach type {$alu $lcu $add $sub $macc $fa} {
    select -assert-none $pattern/t:$type
  }
}
