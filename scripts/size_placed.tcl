# ==============================================================================
# size_placed.tcl           Placed or routed cells by kind
# ==============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Database from -db on the command line, else from SIZE_DB
if {[ord::get_db_block] eq "NULL"} {
  set database [setting SIZE_DB ""]
  if {$database eq "" || ![file readable $database]} {
    puts "size_placed: FAIL no database (openroad -db DB or SIZE_DB)"
    exit 1
  }
  read_db $database
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc drives_clock {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# Names given by yosys: gates _NNN_, registers with their cell suffix ($_DFF..),
# and kept instances by hierarchical path. The flow's own cells have prefixes
# of their own. The resizer names what it inserts by a stem and a number.
proc kind_of {inst master name} {
  set cell [$master getName]
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {__tapvpwrvgnd} $cell]} { return physical:taps }
  if {[$master getType] eq "CORE_SPACER"  || [regexp {__fill_} $cell]}       { return physical:fill }
  if {[regexp {__(decap_|lpflow_decapkapwr)} $cell]}                          { return physical:decap }
  if {[string match ENDCAP* [$master getType]]}                               { return physical:endcaps }
  if {[regexp {^spare_\d+_(\w+)$} $name -> role]} { return [expr {$role eq "flop" ? "spare:flop" : "spare:gates"}] }
  if {[string match scan_lockup_* $name]}         { return scan:lockup }
  if {[regexp {^scan_(enable|in|out)_} $name]}    { return scan:buffers }
  if {[regexp {__diode_} $cell] || [string match ANTENNA* $name]} { return antenna }
  if {[string match clkload* $name]}              { return clock:loads }
  if {[regexp {^(clkbuf_|clock_|delaybuf)} $name] ||
      ([regexp {__(clk)?(buf|inv|dlygate|dlymetal)} $cell] && [drives_clock $inst])} { return clock:buffers }
  if {[regexp {^_\d+_$} $name] || [string first {$_} $name] >= 0 || [string first . $name] >= 0} {
    if {[regexp {__conb_} $cell]}                 { return ties }
    if {[regexp {__sdlclkp} $cell]}               { return logic:clock_gates }
    if {[$master isSequential]}                   { return logic:registers }
    return logic:gates
  }
  if {[regexp {^([A-Za-z_]+?)_?\d+$} $name -> stem]} { return repair:$stem }
  return other
}

set labels {
  logic:gates        "Synthesized gates"
  logic:registers    "Synthesized registers (scan)"
  logic:clock_gates  "Lane clock gates"
  ties               "Tie cells"
  scan:lockup        "Scan lockup latches"
  scan:buffers       "Scan enable and port buffers"
  spare:flop         "Spare flip-flops"
  spare:gates        "Spare gates and ties"
  clock:buffers      "Clock tree buffers and inverters"
  clock:loads        "Clock tree dummy loads"
  antenna            "Antenna diodes"
  other              "Other"
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

set counts {}
set areas  {}
set masters_of {}
set scan_extra 0.0
set scan_flops 0
set no_twin {}
set at_drive_1 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set name [$inst getName]
  set kind [kind_of $inst $master $name]
  set area [area_of $master]
  dict incr counts $kind
  if {![dict exists $areas $kind]} { dict set areas $kind 0.0 }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict set masters_of $kind [$master getName] 1

  # A scan flop's twin is its master without the leading s. An upsized scan
  # flop without a plain twin of its size counts the difference at drive 1.
  if {$kind in {logic:registers spare:flop} && [regexp {^(sky130_fd_sc_hd__)s(e?df\w+)_(\d+)$} [$master getName] -> prefix base drive]} {
    set twin [$db findMaster ${prefix}${base}_$drive]
    if {$twin ne "NULL"} {
      set extra [expr {$area - [area_of $twin]}]
    } else {
      set twin [$db findMaster ${prefix}${base}_1]
      set scan [$db findMaster ${prefix}s${base}_1]
      if {$twin eq "NULL" || $scan eq "NULL"} {
        dict set no_twin [$master getName] 1
        continue
      }
      set extra [expr {[area_of $scan] - [area_of $twin]}]
      dict incr at_drive_1 [$master getName]
    }
    incr scan_flops
    set scan_extra [expr {$scan_extra + $extra}]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-36s %s" database [$block getName]]
puts ""
puts [format "%-36s %8s %12s" Kind Cells "Area (um2)"]
set total_cells 0
set total_area  0.0
set kinds [dict keys $counts]
set order [concat [dict keys $labels] [lsort [lsearch -all -inline $kinds repair:*]]]
foreach kind $order {
  if {![dict exists $counts $kind]} continue
  set label [expr {[dict exists $labels $kind] ? [dict get $labels $kind] : "Resizer, [string range $kind 7 end]*"}]
  puts [format "%-36s %8d %12.0f" $label [dict get $counts $kind] [dict get $areas $kind]]
  incr total_cells [dict get $counts $kind]
  set total_area [expr {$total_area + [dict get $areas $kind]}]
}
puts [format "%-36s %8d %12.0f" "Total without taps, fill and decap" $total_cells $total_area]
puts ""
puts [format "%-36s %8d %12.0f" "Scan multiplexers in the flops" $scan_flops $scan_extra]
foreach kind [lsort [lsearch -all -inline $kinds physical:*]] {
  puts [format "%-36s %8d %12.0f" "Left out, [string range $kind 9 end]" [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "%-36s %8d" "SRAM macros" [dict get $counts macros]]
dict for {master count} $at_drive_1 {
  puts [format "%-36s %8d  counted at drive 1" "Scan flops $master" $count]
}
if {[dict size $no_twin]} {
  puts "Scan flops without a plain twin: [join [dict keys $no_twin] {, }]"
}
foreach kind {clock:buffers clock:loads antenna other} {
  if {[dict exists $masters_of $kind]} {
    puts "Masters, [dict get $labels $kind]: [join [lsort [dict keys [dict get $masters_of $kind]]] {, }]"
  }
}
