# SLICE: CLOCK LEAF SPLIT
# Sign-off holds clock pins to 60 ps at the typical corner, which neither
# the tree builder nor eco.tcl checks on the routed wires. In the A0 ECO's
# full reroute one leaf of 18 registers ran 81 um, most of it on M3 and M4,
# and its far pins read 63.9 ps (run slice-signoff-10), while a larger
# driver alone only reached 60.9 ps. Each leaf with a pin over the target
# here gets a second buffer of its driver's master, fed from the driver's
# input, which takes the half of the registers farther from the driver.
# The slice is then routed again from its guides; a database without such
# a pin is written back unchanged.
set flow_dir $::env(PROJECT_ROOT)/flow
set platform_dir $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $out $reports
set target_ps 55.0
source $flow_dir/common/checks.tcl
source $flow_dir/dcp_slice/settings.tcl
source $platform_dir/liberty_suppressions.tcl

# TYPICAL CORNER
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_TT_nldm_$release
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[$block getName] ne "dcp_slice"} {
  utl::error FLW 1031 "$::env(ECO_START) holds [$block getName], not dcp_slice"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
read_checked_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(ECO_SPEF)
set started [clock seconds]

# CLOCK PINS OVER THE TARGET
proc clock_pins_over {target} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      utl::error FLW 1032 "no transition at [get_full_name $pin]"
    }
    if {$slew > $target} { lappend over [list $pin $slew] }
  }
  return [lsort -real -decreasing -index 1 $over]
}
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set over [clock_pins_over $target_ps]
puts [format "clock_leaf before: %d clock pins over %.0f ps at TT, worst %.1f ps" [llength $over] $target_ps [worst_clock_slew]]

# SPLIT
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves {}
foreach entry $over {
  set iterm [sta::sta_to_db_pin [lindex $entry 0]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1033 "[get_full_name [lindex $entry 0]] is not a connected clock pin in the database"
  }
  set net [$iterm getNet]
  if {[$net getName] ni $leaves} { lappend leaves [$net getName] }
}
# The incremental router records only edits made after it starts, so it
# starts before the new buffers and nets exist: started after them, it left
# the new leaf without a guide (FLW-1041).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.25
if {[llength $leaves]} { global_route -start_incremental }
set dbu [$block getDbUnitsPerMicron]
set new_cells {}
set changed_nets {}
foreach name $leaves {
  set net [$block findNet $name]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "NULL" || [$driver getMTerm] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    utl::error FLW 1034 "leaf $name has no buffer driving it"
  }
  set source [[[$driver getInst] findITerm A] getNet]
  lassign [centre $driver] x0 y0
  set ranked {}
  foreach sink $sinks {
    lassign [centre $sink] x y
    lappend ranked [list $sink [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
  }
  set ranked [lsort -integer -decreasing -index 1 $ranked]
  set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
  if {[llength $far] == 0} { utl::error FLW 1035 "leaf $name has too few registers to split" }
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set master [[$driver getInst] getMaster]
  set index [llength $new_cells]
  set cell [odb::dbInst_create $block $master "clock_leaf_split_$index"]
  set leaf [odb::dbNet_create $block "clock_leaf_split_net_$index"]
  $leaf setSigType CLOCK
  [$cell findITerm A] connect $source
  [$cell findITerm Y] connect $leaf
  foreach entry $far {
    set sink [lindex $entry 0]
    $sink disconnect
    $sink connect $leaf
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
  lappend changed_nets $name [$leaf getName] [$source getName]
  puts [format "clock_leaf: %s keeps %d registers, %s (%s) at (%.2f, %.2f) um takes %d" $name \
    [expr {[llength $sinks] - [llength $far]}] [$cell getName] [$master getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $far]]
}

if {[llength $new_cells] == 0} {
  puts "clock_leaf: no clock pin over the target, the database is written back unchanged"
} else {
  # FILL AND PLACEMENT
  # As in load_slew.tcl: only the new buffers move, with one site free on
  # each side.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend fillers [[$inst getMaster] getName] }
  }
  set fillers [lsort -unique $fillers]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || $inst in $new_cells} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  foreach cell $new_cells { dpl::set_padding_inst $cell 1 1 }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # ROUTING
  # The changed nets get new guides, then every wire goes and the router
  # works from the guides, as in eco.tcl. A router that kept the other
  # wires stood at 430 markers after its first pass over the whole slice
  # and 422 well into its second (run slice-clock-1, stopped), as in the
  # B0 runs slice-b0-8 and slice-b0-12. A stop on a pin without access
  # clears that pin's net and the router runs again.
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  set cleared 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 1041 "[llength $unguided] nets have no routing guide, first: [lrange $unguided 0 4]"
  }
  puts "clock_leaf: wires of all $cleared routed nets destroyed, the slice is routed from its guides"
  file delete -force $reports/route_drc.rpt
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {Pin (\S+) does not have access point} $log -> pin] || [incr attempts] > 5} {
      utl::error FLW 1036 "detailed route failed: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      utl::error FLW 1037 "detailed route failed on $pin, which has no wire to remove: $message"
    }
    puts "clock_leaf: no access to $pin, wires of [[$iterm getNet] getName] destroyed"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  set markers 0
  if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "clock_leaf: $markers violations left by the router"
  if {$markers > 0} { utl::error FLW 1038 "the router left $markers violations" }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    utl::error FLW 1039 "[llength $unrouted] nets have no wire after detailed routing, first: [lrange $unrouted 0 4]"
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_macros
  check_supplies
}

# VIEWS AND GATE
write_db $out/dcp_slice.odb.tmp
write_def $out/dcp_slice.def
write_verilog $out/dcp_slice.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/dcp_slice.spef
read_spef $out/dcp_slice.spef
set over [clock_pins_over 60.0]
puts [format "clock_leaf routed: %d clock pins over 60 ps at TT, worst %.1f ps; %d buffers, %d s" \
  [llength $over] [worst_clock_slew] [llength $new_cells] [expr {[clock seconds] - $started}]]
if {[llength $over]} {
  file rename -force $out/dcp_slice.odb.tmp $out/dcp_slice_failed.odb
  utl::error FLW 1040 "[llength $over] clock pins over 60 ps at TT, first [get_full_name [lindex $over 0 0]]"
}
file rename -force $out/dcp_slice.odb.tmp $out/dcp_slice.odb
