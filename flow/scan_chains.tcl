# ==============================================================================
# scan_chains.tcl           Eight scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

# ------------------------------------------------------------------------------
# Connectivity helpers
# ------------------------------------------------------------------------------

# The port whose clock reaches a clock pin, through buffers and clock gates
proc clock_root {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The net that an input port drives, behind its input buffer if it has one
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [lsearch -all -inline -not [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : ""}}] {}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__(buf|clkbuf|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# A flop's data output net, made if the output is unused
proc output_net {block inst} {
  set pin [$inst findITerm Q]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q_N]
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc attach {pin net} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

set flops {}
set other_domains {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni {clk pclk}} {
    lappend other_domains [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
}
if {[llength $other_domains]} {
  utl::error FLW 951 "scan flops outside clk and pclk: [lrange $other_domains 0 9]"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each chain takes one horizontal band of the strip. It runs east through the
# lower half of the band and back west through the upper half, so that both
# ends lie near the scan pins on the west edge. The pclk flops of the APB band
# all head chain 7, the top band, followed by a lockup latch, so that every
# other chain lies in clk alone and each scan input meets one clock.
set pclk_flops [lsort -integer -index 2 [lsearch -all -inline -index 1 $flops pclk]]
set clk_flops  [lsort -integer -index 3 [lsearch -all -inline -index 1 $flops clk]]
set total [llength $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  if {$chain == $chain_count - 1} {
    set size [expr {[llength $clk_flops] - $first}]
  }
  set band [lrange $clk_flops $first [expr {$first + $size - 1}]]
  incr first $size
  set half  [expr {[llength $band] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $band 0 $half-1]] \
    [lsort -integer -decreasing -index 2 [lrange $band $half end]]]
  if {$chain == $chain_count - 1} {
    set order [concat $pclk_flops $order]
  }

  # No chain ends on a synchronizer's first stage, whose output must feed
  # its second stage alone
  set tail [expr {[llength $order] - 1}]
  while {[string match "*sync_meta*" [[lindex $order $tail 0] getName]]} {
    incr tail -1
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  lappend chains $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set pclk_net      [[$block findBTerm pclk] getNet]
set latch_master  [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set trunk_master  [$db findMaster sky130_fd_sc_hd__buf_16]

# ------------------------------------------------------------------------------
# Scan enable trunk
# ------------------------------------------------------------------------------

# The enable runs from its west pin along the middle of the logic band
# through a repeater at each quarter of the strip. Each slice region gets a
# branch buffer at its centre, which feeds the group buffers of the chains
# that lie in that region. Repair sizes the branches afterwards with scan_en
# free.
set core [$block getCoreArea]
set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set band_y  [expr {($sram_top + [$core yMax]) / 2}]
set core_x0 [$core xMin]
set width   [expr {[$core xMax] - $core_x0}]

proc place_buffer {block master name x y input output} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

set enable_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set pin_box [$enable_pin getBBox]
set trunk [odb::dbNet_create $block scan_enable_trunk_0]
place_buffer $block $trunk_master scan_enable_root [expr {$core_x0 + round(10 * $dbu)}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [port_net $block scan_en] $trunk
set branches {}
for {set region 0} {$region < 4} {incr region} {
  if {$region > 0} {
    set next [odb::dbNet_create $block scan_enable_trunk_$region]
    place_buffer $block $trunk_master scan_enable_repeater_$region \
      [expr {$core_x0 + $region * $width / 4}] $band_y $trunk $next
    set trunk $next
  }
  set branch [odb::dbNet_create $block scan_enable_branch_$region]
  place_buffer $block $trunk_master scan_enable_branch_buffer_$region \
    [expr {$core_x0 + (2 * $region + 1) * $width / 8}] [expr {$band_y - round(5.44 * $dbu)}] $trunk $branch
  lappend branches $branch
}

proc enable_branch {branches core_x0 width x} {
  set region [expr {min(3, max(0, int(4.0 * ($x - $core_x0) / $width)))}]
  return [lindex $branches $region]
}

# The enable reaches every 64 neighbouring flops of a chain through a buffer
# placed among them. Repair then starts from a small tree, where a single net
# of 11,000 loads kept its Steiner tree builder busy for minutes.
set enable_group 64

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  set previous_domain [lindex $chains $chain 0 1]
  set position 0
  foreach entry [lindex $chains $chain] {
    lassign $entry inst domain x y

    if {$position % $enable_group == 0} {
      set group [expr {$position / $enable_group}]
      lassign [lindex $chains $chain [expr {min($position + $enable_group / 2, [llength [lindex $chains $chain]] - 1)}]] \
        - - centre_x centre_y
      set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${chain}_$group"]
      [$buffer findITerm A] connect [enable_branch $branches $core_x0 $width $centre_x]
      set local_enable [odb::dbNet_create $block "scan_enable_${chain}_$group"]
      [$buffer findITerm X] connect $local_enable
      $buffer setLocation $centre_x $centre_y
      $buffer setPlacementStatus PLACED
    }
    incr position

    # The latch holds the last APB bit through the high phase of pclk, so the
    # first core flop cannot take it early whatever the skew between the trees
    if {$previous_domain eq "pclk" && $domain eq "clk"} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm GATE_N] connect $pclk_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    attach [$inst findITerm SCD] $previous
    attach [$inst findITerm SCE] $local_enable
    set previous [output_net $block $inst]
    set previous_domain $domain
  }

  # The scan output port takes the chain's last flop in place of its tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {__(buf|clkbuf|clkdlybuf4s\d+)_\d+$} [[[$driver getInst] getMaster] getName]]} {
    attach [[$driver getInst] findITerm A] $previous
  } else {
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
    }
    $port disconnect
    $port connect $previous
  }
  puts [format "scan_chains: chain %d, %d flops, from %s to %s" $chain [llength [lindex $chains $chain]] \
    [[lindex $chains $chain 0 0] getName] [[lindex $chains $chain end 0] getName]]
}

# Ties left without a load after the scan outputs were taken
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [$inst isDoNotTouch]} continue
  set used 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount])} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Supplies of the new buffers and latches
global_connect
puts "scan_chains: $total flops in $chain_count chains"
