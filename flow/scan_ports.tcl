# ==============================================================================
# scan_ports.tcl            Buffers at the scan pins
# ==============================================================================

# The chains are stitched after the port buffers, so each scan input drove
# its first scan flop straight from the pin, and hold repair inserts nothing
# on a net that a port drives. A buf_4 beside each pin, as at the other
# inputs, gives it a driver to work behind.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    utl::error FLW 925 "[$bterm getName] drives nothing"
  }

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
  $buffer setLocation [expr {[$core xMin] + round(2 * $dbu)}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
}

# The scan outputs were taken from the last flop of each chain, after the port
# buffers too, so each gets a buf_4 beside its pin as well. The flop's own
# net keeps its functional loads.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\\?\[(\d+)\\?\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 926 "[$bterm getName] has no driver"
  }

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  $buffer setLocation [expr {[$core xMin] + round(2 * $dbu)}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}
global_connect
