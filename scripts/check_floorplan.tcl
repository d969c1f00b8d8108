# TARGETS
set target_utilization 52.0
set utilization_tolerance 3.0
set target_aspect 1.5
set aspect_tolerance 0.05
set top_layer M5
set target_chains 4
set tap_reach 30.0
set short_row_limit 14.0

set failures {}
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    lappend failures $item
  }
}

foreach name {CHECK_DB PROJECT_ROOT} {
  if {![info exists ::env($name)]} { error "check_floorplan: set $name" }
}
set settings [file join $::env(PROJECT_ROOT) flow dcp_slice settings.tcl]
if {![file exists $::env(CHECK_DB)] || ![file exists $settings]} {
  error "check_floorplan: missing $::env(CHECK_DB) or $settings"
}
set reader [interp create -safe]
set handle [open $settings]
$reader eval [read $handle]
close $handle
proc setting {name} { $::reader eval [list set $name] }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# FLOW SETTINGS
verdict settings:utilization [expr {abs([setting core_utilization] * 100 - $target_utilization) < 0.01}] \
  "floorplan sized for [expr {[setting core_utilization] * 100}]%"
verdict settings:aspect [expr {abs([setting core_aspect] - $target_aspect) < 0.01}] "core aspect [setting core_aspect]"
foreach kind {signal_layers clock_layers} {
  set highest [lindex [split [setting $kind] -] end]
  verdict settings:$kind [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] [setting $kind]
}
verdict settings:chains [expr {[setting scan_chains] == $target_chains}] "[setting scan_chains] chains"
verdict settings:short_rows [expr {[setting short_row_limit] >= $short_row_limit}] "rows under [setting short_row_limit] um removed"
verdict settings:halo [expr {[setting macro_halo] > 0}] "SRAM halo [setting macro_halo] um"

# UTILIZATION AND OUTLINE
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set used 0.0
set macros {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { lappend macros $inst }
  if {[string match TAPCELL* $name]} { lappend taps $inst }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of a %.2f x %.2f um core (target %.0f +/- %.0f)" $utilization $core_width $core_height \
    $target_utilization $utilization_tolerance]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] [format "core %.3f:1" $aspect]

# SRAM COLUMNS
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
verdict macros:count [expr {[llength $macros] == 4}] "[llength $macros] SRAMs"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
  set orient [$inst getOrient]
  if {$west} {
    verdict macros:$name [expr {$orient eq "MY" && [$box xMin] == [$core xMin]}] "west column, $orient, flush [expr {[$box xMin] == [$core xMin]}]"
  } else {
    verdict macros:$name [expr {$orient eq "R0" && [$box xMax] == [$core xMax]}] "east column, $orient, flush [expr {[$box xMax] == [$core xMax]}]"
  }

  # pin edge
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set shape [$iterm getBBox]
    lappend xs [expr {([$shape xMin] + [$shape xMax]) / 2}]
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set faces_centre [expr {$west ? $pin_x > ([$box xMin] + [$box xMax]) / 2 : $pin_x < ([$box xMin] + [$box xMax]) / 2}]
  verdict pins_face_centre:$name $faces_centre [format "signal pins at x %.2f um" [expr {$pin_x / $dbu}]]

  # keep-out
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict halo:$name 0 "no halo"
    continue
  }
  set keepout [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  lassign $keepout x1 y1 x2 y2
  set intruders 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} { incr intruders }
  }
  verdict halo:$name [expr {$intruders == 0 && [$halo xMin] > 0}] \
    "halo [expr {[$halo xMin] / double($dbu)}] um, $intruders rows inside"
}

# ROWS
set short 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $short_row_limit * $dbu} { incr short }
}
verdict rows [expr {$short == 0}] "$short rows shorter than $short_row_limit um"

# PIN SIDES
set wrong {}
set pin_count 0
set supply_shapes [dict create VDD 0 VSS 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} { lappend wrong "$name on [[$box getTechLayer] getName]" }
        if {[dict exists $supply_shapes [[$bterm getNet] getName]]} { dict incr supply_shapes [[$bterm getNet] getName] }
      }
    }
    continue
  }
  incr pin_count
  set south [expr {[regexp {^(rd|dw|dir)_} $name]}]
  if {![llength $bpins] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  if {$south && [$box yMin] != [$die yMin]} { lappend wrong "$name off the south edge" }
  if {!$south && [$box yMax] != [$die yMax]} { lappend wrong "$name off the north edge" }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend wrong "$name above $top_layer" }
    }
  }
}
verdict supply_pins [expr {[dict get $supply_shapes VDD] && [dict get $supply_shapes VSS]}] \
  "$top_layer supply pin shapes: [dict get $supply_shapes VDD] VDD, [dict get $supply_shapes VSS] VSS"
verdict pin_sides [expr {![llength $wrong]}] "$pin_count signal pins; [llength $wrong] misplaced [lrange $wrong 0 5]"

# ROUTING LAYERS
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [$wire getShapes]
    foreach shape $shapes {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend above [$net getName] }
    }
  }
}
set stored [$block getMaxRoutingLayer]
verdict routing_layers [expr {![llength $above] && $stored > 0 && $stored <= $top_level}] \
  "block limit level $stored, [llength [lsort -unique $above]] nets above $top_layer"

# TAPS
set tap_rows [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend tap_rows [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}
# Cells that are not legalized yet are taken in the nearest row.
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [$core yMin]
set row_count [expr {[$core dy] / $row_pitch}]
set far {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - $row_base) / $row_pitch}]
  set row_y [expr {$row_base + $row_pitch * min(max($row, 0), $row_count - 1)}]
  foreach neighbour [list [expr {$row_y + $row_pitch}] [expr {$row_y - $row_pitch}]] {
    set nearest 1e12
    foreach y [list $row_y $neighbour] {
      if {![dict exists $tap_rows $y]} continue
      foreach tap_x [dict get $tap_rows $y] {
        set nearest [expr {min($nearest, abs($tap_x - $x))}]
      }
    }
    if {$nearest > $tap_reach * $dbu} {
      lappend far [$inst getName]
      break
    }
  }
}
verdict taps [expr {[llength $taps] > 0 && ![llength $far]}] \
  "[llength $taps] taps, [llength $far] cells beyond $tap_reach um of a tap on a well [lrange $far 0 4]"

# SCAN CHAINS
# A chain runs from scan_in through buffers to an SI pin, then from each QN
# to the next SI or to scan_out.
proc buffered_loads {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops]} {
  set seen [dict create]
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      verdict chain:$chain 0 "scan_in\[$chain\] missing or unconnected"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set ending ""
    while {1} {
      lassign [buffered_loads $net] pins ports
      set next {}
      foreach pin $pins {
        if {[[$pin getMTerm] getName] eq "SI"} { lappend next $pin }
      }
      if {[llength $next] == 1 && ![llength $ports]} {
        set flop [[lindex $next 0] getInst]
        if {[dict exists $seen [$flop getName]]} { set ending "loops at [$flop getName]"; break }
        dict set seen [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { set ending "QN of [$flop getName] open"; break }
        continue
      }
      if {![llength $next] && $ports eq [list "scan_out\[$chain\]"]} { set ending ok; break }
      set ending "branches to [llength $next] SI pins and ports {$ports}"
      break
    }
    verdict chain:$chain [expr {$ending eq "ok" && $length > 0}] "$length registers, end: $ending"
  }
  verdict chains:cover [expr {[dict size $seen] == [llength $flops]}] \
    "[dict size $seen] of [llength $flops] scan registers on a chain"

  set enable [[$block findBTerm scan_en] getNet]
  lassign [buffered_loads $enable] pins ports
  set enabled 0
  set gates 0
  foreach pin $pins {
    if {[[$pin getMTerm] getName] ne "SE"} continue
    if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} { incr enabled } else { incr gates }
  }
  verdict scan_enable [expr {$enabled == [llength $flops]}] \
    "$enabled of [llength $flops] scan registers and $gates clock gates on scan_en"
} else {
  puts "NOTE chains: no scan registers yet, chains not judged"
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL ([llength $failures]): [join $failures {, }]"
  exit 1
}
puts "check_floorplan: PASS"
