# TOP B0: SECOND STEP
# The second step of the top's B0, on the first round's routed database
# (flow/eco/eco.tcl). The first round keeps the A0 wires and routes only
# the nets it changed. On the B0 top its router stopped twice with
# DRT-1231 on untouched registers' pins, and on the third start stood at
# 666 markers for 60 passes (run top-b0-2). 546 of them are on M2, all in
# the top core, and 507 lie within 2 um of a cell that the round added in
# the same row: 1,497 of its 1,555 new cells stand in the top core, whose
# neighbours' wires stayed fixed. The round also ended 11.5 ps short of
# setup at SS on three endpoints behind one select tree of twelve R
# buffers and gates (u_snoop_tracker.allocate_record).
#
# This step therefore
# - puts the B0 slice's abstract in place of the A0 slice's, which the
#   A0 top's database holds (see SLICE ABSTRACT);
# - gives the cells on each failing setup path the top's faster flavour of
#   the same footprint (R to L, the two flavours that the top's corners
#   read), which changes no wire; clocked cells, clock cells and macros
#   stay as they are;
# - clears every signal wire and routes the whole top again from the
#   guides that the database holds (the A0 route's, and the first round's
#   for the nets it changed), as the slice's second round does;
# - puts the fill back, extracts and reports as eco.tcl does.
# Its touch count adds the swaps to the first round's list, against the
# A0 instances, under the same 5% cap. As in the first round, no gate
# stops the result: the hops across the slices break the transition limit
# (signoff/pending), and sign-off judges it.
#
# Inputs: ECO_START (first round's database), ECO_SPEF (its extraction),
# ECO_TOUCHED (its touched.txt), ECO_OUT, ECO_SDC, SLICE_VIEWS,
# PROJECT_ROOT and PLATFORM_DIR.
set flow_dir $::env(PROJECT_ROOT)/flow
set platform_dir $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $out $reports
source $flow_dir/dcp_top/checks.tcl
source $flow_dir/dcp_top/corners.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[$block getName] ne "dcp_top"} {
  utl::error FLW 1011 "$::env(ECO_START) holds [$block getName], not dcp_top"
}

# SLICE ABSTRACT
# The first round starts from the A0 top, whose database holds the A0
# slice's abstract, and B0 routed the slice again inside. Its abstract
# differs in the shapes that 21 pins and the M5 obstructions have in the
# pin strip, and a top routed to the A0 shapes left those 21 nets open
# (sign-off's macros and lvs checks on top-b0-3). The B0 slice's abstract
# is read under a library name of its own, the four slices take its
# master, and the A0 library, which holds that master alone, goes.
set db [ord::get_db]
set a0_libs {}
foreach lib [$db getLibs] {
  if {[$lib findMaster dcp_slice] ne "NULL"} { lappend a0_libs $lib }
}
if {[llength $a0_libs] != 1} { utl::error FLW 1021 "[llength $a0_libs] libraries hold dcp_slice, expected 1" }
set a0_lib [lindex $a0_libs 0]
if {[llength [$a0_lib getMasters]] != 1} {
  utl::error FLW 1022 "library [$a0_lib getName] holds [llength [$a0_lib getMasters]] masters, not dcp_slice alone"
}
# The copy stays out of the DEF's folder, since the GDS step's LEF reader
# reads every LEF there and stopped on a second dcp_slice.
file mkdir $out/abstract
set slice_lef $out/abstract/dcp_slice_b0.lef
file copy -force $::env(SLICE_VIEWS)/dcp_slice.top.lef $slice_lef
read_lef $slice_lef
set b0_lib [$db findLib dcp_slice_b0]
if {$b0_lib eq "NULL" || [$b0_lib findMaster dcp_slice] eq "NULL"} {
  utl::error FLW 1023 "$slice_lef gave no library dcp_slice_b0 with dcp_slice"
}
set b0_master [$b0_lib findMaster dcp_slice]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcp_slice"} continue
  if {![$inst swapMaster $b0_master]} { utl::error FLW 1024 "[$inst getName] did not take the B0 slice's abstract" }
  incr slices
}
if {$slices != 4} { utl::error FLW 1016 "$slices slices found, expected 4" }
odb::dbLib_destroy $a0_lib
if {[$db findMaster dcp_slice] ne $b0_master} { utl::error FLW 1025 "dcp_slice is not the B0 slice's abstract after the swap" }
puts "top_reroute: the four slices take the B0 slice's abstract ($slice_lef, [llength [$b0_master getMTerms]] pins)"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
read_sdc_strict $::env(ECO_SDC)
source $platform_dir/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set started [clock seconds]

# FIGURES
proc report_step {when} {
  report_corners $when
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set hold_endpoints [sta::endpoint_violation_count min]
  set slews [sta::max_slew_violation_count]
  puts [format "top_reroute %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d hold endpoints and %d slew violations" \
    $when $setup $hold $hold_endpoints $slews]
  set file $::reports/[string map {" " _} $when]
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $file.electrical.rpt
  return [list $setup $hold $hold_endpoints $slews]
}
lassign [report_step "before"] setup hold hold_endpoints slews

# FIRST ROUND'S TOUCHES
# Every line of the first round's list must parse. The A0 count is this
# database's instances without fill, less the added and plus the removed.
set first_touched {}
set first_added 0
set first_removed 0
set channel [open $::env(ECO_TOUCHED)]
foreach line [split [read $channel] "\n"] {
  if {$line eq ""} continue
  if {![regexp {^(added|resized|moved|swapped|removed) (\S+)$} $line -> kind name]} {
    close $channel
    utl::error FLW 1012 "unparsed line in $::env(ECO_TOUCHED): $line"
  }
  lappend first_touched $name
  if {$kind eq "added"} { incr first_added }
  if {$kind eq "removed"} { incr first_removed }
}
close $channel
if {![llength $first_touched]} { utl::error FLW 1013 "$::env(ECO_TOUCHED) lists no touched instance" }
set first_touched [lsort -unique $first_touched]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr cells }
}
set a0_count [expr {$cells - $first_added + $first_removed}]

# THRESHOLD VOLTAGE FOR SETUP
# A cell may take the L twin of its R master when both have the same size
# and pin boxes (the flavours differ in their implant layers only). Cells
# with a pin on a clock net, sequential cells, macros and cells marked
# dont_touch keep their masters.
proc same_footprint {a b} {
  set da [[ord::get_db] findMaster $a]
  set db [[ord::get_db] findMaster $b]
  if {$da eq "NULL" || $db eq "NULL"} { return 0 }
  if {[$da getWidth] != [$db getWidth] || [$da getHeight] != [$db getHeight]} { return 0 }
  if {[llength [$da getMTerms]] != [llength [$db getMTerms]]} { return 0 }
  foreach mterm [$da getMTerms] {
    set other [$db findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set ba [$mterm getBBox]
    set bb [$other getBBox]
    if {[$ba xMin] != [$bb xMin] || [$ba yMin] != [$bb yMin] || [$ba xMax] != [$bb xMax] || [$ba yMax] != [$bb yMax]} { return 0 }
  }
  return 1
}
proc may_swap {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return [regexp {_ASAP7_75t_R$} [$master getName]]
}
# Slack is read in the SDC's unit, ps. The swaps stop at 2 ps of slack,
# or when no failing path has a cell left to swap.
set setup_target 2.0
set swaps {}
for {set pass 1} {$pass <= 10} {incr pass} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_target]
  if {![llength $ends]} break
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![may_swap $inst]} continue
      set master [[$inst getMaster] getName]
      set twin [regsub {_R$} $master _L]
      if {![same_footprint $master $twin]} {
        utl::error FLW 1014 "$twin differs in size or pins from $master, so [$inst getName] cannot take it in place"
      }
      replace_cell [$inst getName] $twin
      lappend swaps [$inst getName]
      incr changed
    }
  }
  set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  puts [format "top_reroute: pass %d, %d paths at or under %.1f ps, %d cells from R to L, setup WNS %.1f ps" \
    $pass [llength $ends] $setup_target $changed $wns]
  if {!$changed} break
}
set swaps [lsort -unique $swaps]
set touched [llength [lsort -unique [concat $first_touched $swaps]]]
set share [expr {100.0 * $touched / $a0_count}]
set touch_cap 5.0
puts [format "top_reroute: %d cells swapped, %d of them new to the list; touched with the first round %d of %d instances (%.2f%%, cap %.0f%%)" \
  [llength $swaps] [expr {$touched - [llength $first_touched]}] $touched $a0_count $share $touch_cap]
set channel [open $reports/swapped.txt w]
foreach name $swaps { puts $channel "resized $name" }
close $channel
if {$share > $touch_cap} {
  utl::error FLW 1015 [format "with the first round the ECO touches %.2f%% of the instances, over the %.0f%% cap" $share $touch_cap]
}
lassign [report_step "swapped"] setup hold hold_endpoints slews

# FILL
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend fillers [[$inst getMaster] getName] }
}
set fillers [lsort -unique $fillers]
remove_fillers

# SLICE M5 OBSTRUCTION
# As in eco.tcl: the routers read each slice with an M5 obstruction over
# its body, below the pin strip. The slice master is frozen in a database,
# so its own M5 body stays; the block's obstructions go again at the end.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_strip [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcp_slice"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $pin_strip}]
}

# ROUTING
# Every net with two or more pins must hold a guide, since this step runs
# no global route.
source $flow_dir/dcp_top/routing.tcl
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
  utl::error FLW 1017 "[llength $unguided] nets hold no routing guide, first: [lrange $unguided 0 4]"
}
puts "top_reroute: wires of all $cleared routed nets destroyed, every net holds its guides"
file delete -force $reports/route_drc.rpt
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {Pin (\S+) does not have access point} $log -> pin] || [incr attempts] > 5} {
    utl::error FLW 1018 "detailed route failed: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    utl::error FLW 1019 "detailed route failed on $pin, which has no wire to remove: $message"
  }
  puts "top_reroute: no access to $pin, wires of [[$iterm getNet] getName] destroyed"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "top_reroute: $markers violations left by the router"
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  utl::error FLW 1020 "[llength $unrouted] nets have no wire after detailed routing, first: [lrange $unrouted 0 4]"
}
check_antennas -report_file $reports/antennas.rpt
write_db $out/routed.odb

# FILL, CHECKS AND SLICE ABSTRACT
filler_placement $fillers
check_placement -verbose
global_connect
check_macros $block
check_supplies $block
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} { odb::dbObstruction_destroy $obstruction }
}
# The routers read the pin-strip abstract, which leaves out the slice's M5
# body, as the top's own flow does; the database then takes the body from
# the slice's full abstract, as the A0 top's does, so that the master
# equals the slice's LEF (sign-off's macros check failed on the M5
# obstructions alone without it, run top-b0-signoff-2). The body is the one
# M5 rectangle of that LEF taller than the pin strip.
set full_lef $::env(SLICE_VIEWS)/dcp_slice.lef
set channel [open $full_lef]
set layer ""
set in_obs 0
set bodies {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1; continue }
  if {!$in_obs} continue
  if {[regexp {^\s*END\s*$} $line]} break
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  if {$layer eq "M5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set box [list [expr {round($x0 * [$block getDbUnitsPerMicron])}] [expr {round($y0 * [$block getDbUnitsPerMicron])}] \
      [expr {round($x1 * [$block getDbUnitsPerMicron])}] [expr {round($y1 * [$block getDbUnitsPerMicron])}]]
    if {[lindex $box 3] - [lindex $box 1] > $pin_strip} { lappend bodies $box }
  }
}
close $channel
if {[llength $bodies] != 1} { utl::error FLW 1026 "$full_lef holds [llength $bodies] M5 body rectangles, expected 1" }
odb::dbBox_create $b0_master $m5 {*}[lindex $bodies 0]
puts "top_reroute: the slice's M5 body ([lindex $bodies 0]) added to its master from $full_lef"

# VIEWS
write_db $out/dcp_top.odb.tmp
write_def $out/dcp_top.def
write_verilog $out/dcp_top.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/dcp_top.spef
read_spef -corner slow $out/dcp_top.spef
read_spef -corner fast $out/dcp_top.spef
lassign [report_step "routed"] setup hold hold_endpoints slews
puts [format "top_reroute: %d swaps, %d router markers, %d s" [llength $swaps] $markers [expr {[clock seconds] - $started}]]
file rename -force $out/dcp_top.odb.tmp $out/dcp_top.odb
