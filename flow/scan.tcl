# ==============================================================================
# scan.tcl                  Scan flop replacement
# ==============================================================================

# Every flop becomes its scan twin before placement, so that placement and
# repair see the scan multiplexer on each path. The chains are stitched after
# global placement.
scan_replace

# scan_replace picks twins with an inverted output as well. Where that output
# is unused, the single-output twin is 5 to 10% smaller and takes its place.
set block [ord::get_db_block]
set db    [ord::get_db]
set twins {
  sky130_fd_sc_hd__sdfrbp_1  sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxtp_1
  sky130_fd_sc_hd__sdfxbp_1  sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__sdfsbp_1  sky130_fd_sc_hd__sdfstp_1
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  if {[[$inst findITerm Q_N] getNet] ne "NULL"} continue

  set name [$inst getName]
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach {pin_name net} $connections {
    [$inst findITerm $pin_name] connect $net
  }
  incr swapped
}

set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
puts "scan: $swapped flops on single-output twins"
dict for {master count} $counts {
  puts [format "scan: %6d %s" $count $master]
}
