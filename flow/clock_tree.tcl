# ==============================================================================
# clock_tree.tcl            Clock trunk and tree builder setup
# ==============================================================================

# The flow sources this hook inside a procedure
global block dbu buffer_master

source [file join [file dirname [info script]] detail_place.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]

proc um {value} { expr {round($value * $::dbu)} }

# ------------------------------------------------------------------------------
# Logic band
# ------------------------------------------------------------------------------

# The band lies between the SRAM row and the north edge, and the trunk runs
# along its middle.
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set band_y  [expr {($sram_top + [$core yMax]) / 2}]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set centre_x [expr {($core_x0 + $core_x1) / 2}]

# ------------------------------------------------------------------------------
# Port 1 capture registers
# ------------------------------------------------------------------------------

# Placement leaves the capture registers where their fanout pulls them, up to
# 560 um apart. Each bit moves over its dout1 pin, four rows deep, so that the
# register and clk1 can share one short leaf. Legalization follows the tree.
set row_height [um 2.72]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set prefix [string range [$macro getName] 0 end-[string length .u_macro]]
  set top [[$macro getBBox] yMax]
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [$block findInst "$prefix.read_data\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      utl::error FLW 923 "no capture register for bit $bit of [$macro getName]"
    }
    set pin [[$macro findITerm "dout1\[$bit\]"] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
    set y [expr {$top + $row_height * (1 + $bit % 4)}]
    $flop setLocation $x $y
  }
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set clock_net [$block findNet clk]
set gate_pins {}
set register_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match *sdlclkp* $master]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
utl::info FLW 920 "clk sinks: [llength $register_pins] registers, [llength $gate_pins] clock gates, [llength $sram_pins] SRAM pins"
if {[llength $sram_pins] != 16 || [llength $gate_pins] == 0} {
  utl::error FLW 921 "unexpected clk sinks"
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

proc add_buffer {name x y input output} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation [expr {$x - [$::buffer_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# The root sits at the clk pin on the west edge, so that the port drives one
# short net. Two repeaters carry the trunk east to the middle of the band,
# where the free registers and the lane clock gates get trees of their own.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_0 [add_net clock_trunk_0]
set trunk_1 [add_net clock_trunk_1]
set trunk_2 [add_net clock_trunk_2]
add_buffer clock_root [expr {$core_x0 + [um 10]}] $pin_y $clock_net $trunk_0
add_buffer clock_repeater_1 [expr {($core_x0 + $centre_x) / 2}] $band_y $trunk_0 $trunk_1
add_buffer clock_repeater_2 $centre_x $band_y $trunk_1 $trunk_2

# Free registers, lockup latches and port 1 capture registers
set core_net [add_net clock_core]
add_buffer clock_core_buffer $centre_x [expr {$band_y - [um 5.44]}] $trunk_2 $core_net
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $core_net
}

# The lane clock gates get a short tree of their own, so that the registers
# behind them start ahead of the free registers. The balancing step after the
# tree pads each gate's clock to the free registers' mean arrival.
set gate_net [add_net clock_gates]
add_buffer clock_gates_buffer $centre_x [expr {$band_y + [um 5.44]}] $trunk_2 $gate_net
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $gate_net
}

# The SRAM clock pins wait off the tree. After the tree each SRAM joins the
# leaf of its port 1 capture register, so that clk1 and the capture clock
# share one leaf.
foreach iterm $sram_pins {
  $iterm disconnect
}

global_connect

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------

# With a net list the builder keeps the trunk as placed. Nets behind the
# clock gates get a tree only if listed.
set tree_nets [list clock_core clock_gates pclk]
foreach iterm $gate_pins {
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels -clk_nets [join $tree_nets " "]]
utl::info FLW 922 "tree nets: [llength $tree_nets]"
