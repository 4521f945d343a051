# ==============================================================================
# scan_sim_netlist.tcl      Gate netlist of a database for the scan flush
# ==============================================================================

read_db $::env(SCAN_SIM_DB)
set block [ord::get_db_block]

# Instances named like a net break the Verilog netlist, because both share
# one name space. Such instances are renamed in memory only.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "scan_sim_netlist: $renamed instances renamed apart from nets of the same name"

# Physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {__(tapvpwrvgnd|fill|decap|\w*diode|tap)} $master]} {
    lappend physical $master
  }
}
puts "scan_sim_netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(SCAN_SIM_NETLIST)
