# ==============================================================================
# clock_tree.tcl            Clock trunk and tree builder setup
# ==============================================================================

# The flow sources this hook inside a procedure
global block dbu buffer_master core_x0 core_x1

source [file join [file dirname [info script]] detail_place.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]
source [file join [file dirname [info script]] clock_wire.tcl]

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
# The read nets were repaired with the registers far away, so their buffers
# go as well.
set row_height [um 2.72]
set read_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set prefix [string range [$macro getName] 0 end-[string length .u_macro]]
  set top [[$macro getBBox] yMax]
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [$block findInst "$prefix.read_data\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
      utl::error FLW 923 "no capture register for bit $bit of [$macro getName]"
    }
    set output [$macro findITerm "dout1\[$bit\]"]
    set pin [$output getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
    set y [expr {$top + $row_height * (1 + $bit % 4)}]
    $flop setLocation $x $y

    # Repair at placement buffered the long read nets, and those buffers
    # would stay where the register was, so the short net to the register
    # would run out to them and back. The register takes dout1 directly.
    set data [$flop findITerm D]
    set net [$data getNet]
    set removed 0
    while {$net ne [$output getNet]} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {__(buf|clkbuf|dlygate)} [[$driver getMaster] getName]] || [$net getITermCount] != 2} {
        utl::error FLW 927 "[$flop getName]: [$driver getName] between dout1 and the register"
      }
      set upstream [[$driver findITerm A] getNet]
      $data disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      $data connect $upstream
      set net $upstream
      incr removed
    }
    incr read_buffers $removed
  }
}
utl::info FLW 928 "$read_buffers buffers removed between dout1 and the capture registers"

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
# short net, and two repeaters carry the trunk east to the middle of the band.
# From there it splits into a west and an east half, each to a quarter point,
# and each quarter point feeds the branch points of two slices, at the centre
# of their regions in the band. Every branch point is four levels and the
# same wire length from the middle, so the slices start together.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set width [expr {$core_x1 - $core_x0}]
set trunk_0 [add_net clock_trunk_0]
set trunk_1 [add_net clock_trunk_1]
set trunk_2 [add_net clock_trunk_2]
add_buffer clock_root [expr {$core_x0 + [um 10]}] $pin_y $clock_net $trunk_0
add_buffer clock_repeater_1 [expr {$core_x0 + $width / 4}] $band_y $trunk_0 $trunk_1
add_buffer clock_repeater_2 $centre_x $band_y $trunk_1 $trunk_2

set branch_nets {}
for {set half 0} {$half < 2} {incr half} {
  set half_net [add_net clock_half_$half]
  set quarter_x [expr {$core_x0 + (2 * $half + 1) * $width / 4}]
  add_buffer clock_half_buffer_$half [expr {$centre_x + ($half ? 1 : -1) * [um 6]}] [expr {$band_y + [um 2.72]}] \
    $trunk_2 $half_net
  set quarter_net [add_net clock_quarter_$half]
  add_buffer clock_quarter_buffer_$half $quarter_x [expr {$band_y + [um 2.72]}] $half_net $quarter_net
  for {set side 0} {$side < 2} {incr side} {
    set slice [expr {2 * $half + $side}]
    set slice_x [expr {$core_x0 + (2 * $slice + 1) * $width / 8}]
    set slice_net [add_net clock_slice_$slice]
    add_buffer clock_slice_buffer_$slice $slice_x [expr {$band_y - [um 5.44]}] $quarter_net $slice_net
    lappend branch_nets $slice_net
    add_buffer clock_gates_buffer_$slice $slice_x [expr {$band_y + [um 5.44]}] $quarter_net [add_net clock_gates_$slice]
  }
}

# Every free register, latch and capture register joins the branch of the
# region it lies in, and every lane clock gate the gate buffer there. The
# builder gets no gate net, since a gate behind a tree of its own came 0.3 to
# 0.45 ns after the free registers, and one on the quarter net 0.2 ns before
# them, with 0.77 ns of slew on that net. The balancing step after the tree
# pads each gate's clock to the free registers' mean arrival.
proc region_of {inst} {
  set x [lindex [$inst getLocation] 0]
  expr {min(3, max(0, int(4.0 * ($x - $::core_x0) / ($::core_x1 - $::core_x0))))}
}
foreach iterm $register_pins {
  set net [$block findNet clock_slice_[region_of [$iterm getInst]]]
  $iterm disconnect
  $iterm connect $net
}
# Gates of other register groups (B0's butterfly, result FIFO and base
# sequence gates) have small trees of their own. On the lane gates' buffer
# they tripled its load and made the lane branches late, so they take a
# buffer of their own beside it, made only where such a gate exists.
foreach iterm $gate_pins {
  set region [region_of [$iterm getInst]]
  if {[string match *gen_clock_gate* [[$iterm getInst] getName]]} {
    set net [$block findNet clock_gates_$region]
  } else {
    set net [$block findNet clock_groups_$region]
    if {$net eq "NULL"} {
      set net [add_net clock_groups_$region]
      set slice_x [expr {$core_x0 + (2 * $region + 1) * $width / 8}]
      add_buffer clock_groups_buffer_$region $slice_x [expr {$band_y + [um 8.16]}] \
        [$block findNet clock_quarter_[expr {$region / 2}]] $net
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# A region without a lane clock gate keeps no gate buffer
for {set slice 0} {$slice < 4} {incr slice} {
  set net [$block findNet clock_gates_$slice]
  if {[$net getITermCount] > 1} continue
  odb::dbInst_destroy [$block findInst clock_gates_buffer_$slice]
  odb::dbNet_destroy $net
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
set tree_nets [concat [lmap net $branch_nets {$net getName}] pclk]
foreach iterm $gate_pins {
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels -clk_nets [join $tree_nets " "]]
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_EXTRA_ARGS)
}
utl::info FLW 922 "tree nets: [llength $tree_nets]"
