# ==============================================================================
# antenna_loads.tcl         Antenna diodes on each net, with its driver
# ==============================================================================

# openroad -exit scripts/antenna_loads.tcl with ANTENNA_DB (a database after
# antenna repair) and ANTENNA_OUT (the table that antenna_loads.py reads)
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set out [open $::env(ANTENNA_OUT) w]
puts $out "# net driver_cell/pin diodes, from $::env(ANTENNA_DB)"

set nets 0
foreach net [$block getNets] {
  set diodes 0
  set driver "-"
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match *__diode_* [$master getName]]} {
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      set driver "[$master getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$diodes == 0} continue
  puts $out "[$net getName] $driver $diodes"
  incr nets
}
close $out
puts "antenna_loads: $nets nets with diodes written to $::env(ANTENNA_OUT)"
