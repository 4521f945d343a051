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
# ends lie near the scan pins on the west edge. APB flops come first, then a
# lockup latch, then the core flops.
set flops [lsort -integer -index 3 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $band 0 $half-1]] \
    [lsort -integer -decreasing -index 2 [lrange $band $half end]]]
  set order [concat [lsearch -all -inline -index 1 $order pclk] [lsearch -all -inline -index 1 $order clk]]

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

set scan_enable [port_net $block scan_en]
set pclk_net    [[$block findBTerm pclk] getNet]
set latch_master  [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]

# The enable reaches every 64 neighbouring flops of a chain through a buffer
# placed among them. Repair then starts from a small tree, where a single net
# of 11,000 loads kept its Steiner tree builder busy for minutes.
set enable_group 64

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  set previous_domain clk
  set position 0
  foreach entry [lindex $chains $chain] {
    lassign $entry inst domain x y

    if {$position % $enable_group == 0} {
      set group [expr {$position / $enable_group}]
      lassign [lindex $chains $chain [expr {min($position + $enable_group / 2, [llength [lindex $chains $chain]] - 1)}]] \
        - - centre_x centre_y
      set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${chain}_$group"]
      [$buffer findITerm A] connect $scan_enable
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
