# B0 SLICE: LOAD-PIN TRANSITIONS
# The last step of the slice's B0, on the second round's routed database.
# repair_design judges a net from its driver, and left one load pin over
# the 95 ps limit in the second round: place15997/A at 97.3 ps, the far load
# of a net whose route ran to 16.7 fF (run slice-b0-11). With a slew margin
# of 10% or 20% it still left that net alone (20% put 1,407 buffers on
# other nets). First the driver of each such net takes a faster threshold
# voltage of the same cell (R to L to SL), whose layout differs only in its
# implant layers, so that no wire changes: in a probe on the second round's
# database, wire19607 as BUFx6f_ASAP7_75t_SL brought place15997/A from
# 97.3 ps to 93.1 ps. A pin still over the limit after that gets a buffer
# of its own, halfway between its driver and itself, that drives it alone,
# and the slice is routed again from its guides. A database without such a
# pin is written back unchanged.
#
# Inputs as for eco.tcl: ECO_START, ECO_SPEF, ECO_OUT, ECO_SDC,
# PROJECT_ROOT and PLATFORM_DIR. The result passes the gate or is kept
# under a name of its own, as in eco.tcl.
set flow_dir $::env(PROJECT_ROOT)/flow
set platform_dir $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $out $reports
set buffer_cell BUFx4_ASAP7_75t_R
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/dcp_slice/settings.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[$block getName] ne "dcp_slice"} {
  utl::error FLW 991 "$::env(ECO_START) holds [$block getName], not dcp_slice"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
read_checked_sdc $::env(ECO_SDC)
source $platform_dir/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set started [clock seconds]

# FIGURES
# The same figures as eco.tcl's, with the pins over the limit read from
# the violator report. Every line of that report must parse, and the pins
# found must be as many as the timer counts.
proc slew_violators {file} {
  report_check_types -max_slew -violators -digits 1 > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      close $channel
      utl::error FLW 992 "unparsed line in $file: $line"
    }
    lappend pins $pin
  }
  close $channel
  set pins [lsort -unique $pins]
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 993 "$file names [llength $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}
proc report_figures {when} {
  report_corners $when
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set pins [slew_violators $::reports/[string map {" " _} $when].electrical.rpt]
  puts [format "load_slew %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d hold endpoints and %d pins over the transition limit" \
    $when $setup $hold [sta::endpoint_violation_count min] [llength $pins]]
  return [list $setup $hold [sta::endpoint_violation_count min] $pins]
}
lassign [report_figures "before"] setup hold hold_endpoints pins

# THRESHOLD VOLTAGE
# A driver's faster flavours, fastest last. The swap is kept only where
# the master has the same size and pins in the same places, which
# dbInst swapMaster (under replace_cell) would otherwise move.
proc faster_flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} { return {} }
  set order {R L SL}
  set names {}
  foreach faster [lrange $order [expr {[lsearch $order $vt] + 1}] end] { lappend names $stem$faster }
  return $names
}
proc same_footprint {a b} {
  set da [[ord::get_db] findMaster $a]
  set db [[ord::get_db] findMaster $b]
  if {$da eq "NULL" || $db eq "NULL"} { return 0 }
  if {[$da getWidth] != [$db getWidth] || [$da getHeight] != [$db getHeight]} { return 0 }
  foreach mterm [$da getMTerms] {
    set other [$db findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set ba [$mterm getBBox]
    set bb [$other getBBox]
    if {[$ba xMin] != [$bb xMin] || [$ba yMin] != [$bb yMin] || [$ba xMax] != [$bb xMax] || [$ba yMax] != [$bb yMax]} { return 0 }
  }
  return [expr {[llength [$da getMTerms]] == [llength [$db getMTerms]]}]
}
set swapped {}
foreach name $pins {
  set load [$block findITerm $name]
  if {$load eq "NULL" || ![$load isInputSignal]} continue
  set driver NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst getName] in $swapped} continue
  set master [[$inst getMaster] getName]
  foreach faster [faster_flavours $master] {
    if {![same_footprint $master $faster]} {
      utl::error FLW 1001 "$faster differs in size or pins from $master, so [$inst getName] cannot take it in place"
    }
    replace_cell [$inst getName] $faster
    lappend swapped [$inst getName]
    puts [format "load_slew: %s drives %s; %s becomes %s" [$inst getName] $name $master $faster]
    if {[lsearch -exact [slew_violators $reports/swap.electrical.rpt] $name] < 0} break
  }
}
if {[llength $swapped]} {
  lassign [report_figures "swapped"] setup hold hold_endpoints pins
}

# BUFFERS
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set new_cells {}
set changed_nets {}
set index 0
foreach name $pins {
  set load [$block findITerm $name]
  if {$load eq "NULL" || ![$load isInputSignal]} {
    utl::error FLW 994 "$name is over the transition limit but is no input pin of a cell, which this step cannot mend"
  }
  set net [$load getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 995 "[$net getName] has no driving cell pin, so $name cannot get a buffer"
  }
  lassign [centre $driver] x0 y0
  lassign [centre $load] x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  incr index
  # insert_buffer takes its names as prefixes and numbers them; the
  # resizer's own load buffers are called load_slew*, so these are pin_slew*.
  set made [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name pin_slew_$index -net_name pin_slew_net_$index]
  set cell [expr {$made eq "" ? "NULL" : [sta::sta_to_db_inst $made]}]
  if {$cell eq "NULL" || [$load getNet] eq $net} { utl::error FLW 996 "insert_buffer gave $name no buffer of its own" }
  lappend new_cells $cell
  lappend changed_nets [$net getName] [[$load getNet] getName]
  puts [format "load_slew: %s (net %s) gets %s %s at (%.2f, %.2f) um" $name [$net getName] $buffer_cell [$cell getName] $x $y]
}

if {[llength $new_cells] == 0} {
  if {[llength $swapped]} {
    puts "load_slew: no load pin over the limit after the swaps, which change no wire; the slice is not routed again"
  } else {
    puts "load_slew: no load pin over the limit, the database is written back unchanged"
  }
} else {
  # FILL AND PLACEMENT
  # Fill comes out and goes back with the same masters. Every other cell is
  # locked, so that only the new buffers move, with one site free on each
  # side as in eco.tcl.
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
  # The changed nets get new guides, and then every wire goes and the
  # router works from the guides, as in the script's rounds. Keeping the
  # other wires, the router stopped three times with DRT-1231 on untouched
  # registers' scan pins and stood at 1,321 markers after its first pass on
  # the third start, against 881 on the first (run slice-b0-12, stopped).
  # The router runs again, as in eco.tcl, when it stops on a pin without
  # access, with that pin's net cleared too.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2-M5 0.25
  global_route -start_incremental
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  set cleared 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} { incr unguided }
  }
  if {$unguided > 0} {
    puts "load_slew: $unguided nets without a routing guide, the slice is routed globally again"
    global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_full.rpt
  }
  puts "load_slew: wires of all $cleared routed nets destroyed"
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {Pin (\S+) does not have access point} $log -> pin] || [incr attempts] > 5} {
      utl::error FLW 997 "detailed route failed: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      utl::error FLW 998 "detailed route failed on $pin, which has no wire to remove: $message"
    }
    puts "load_slew: no access to $pin, wires of [[$iterm getNet] getName] destroyed"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  set markers 0
  if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  puts "load_slew: $markers violations left by the router"
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    utl::error FLW 999 "[llength $unrouted] nets have no wire after detailed routing, first: [lrange $unrouted 0 4]"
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
read_spef -corner slow $out/dcp_slice.spef
read_spef -corner fast $out/dcp_slice.spef
lassign [report_figures "routed"] setup hold hold_endpoints pins
puts [format "load_slew: %d drivers swapped, %d buffers, %d s" [llength [lsort -unique $swapped]] [llength $new_cells] [expr {[clock seconds] - $started}]]
if {$setup < 0.0 || $hold < 0.0 || [llength $pins] > 0} {
  file rename -force $out/dcp_slice.odb.tmp $out/dcp_slice_failed.odb
  utl::error FLW 1000 [format "load_slew missed: setup %.1f ps, hold %.1f ps, %d pins over the transition limit" \
    $setup $hold [llength $pins]]
}
file rename -force $out/dcp_slice.odb.tmp $out/dcp_slice.odb
