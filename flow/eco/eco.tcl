set level $::env(ECO_LEVEL)
set flow_dir $::env(PROJECT_ROOT)/flow
set platform_dir $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $out $reports

# LEVEL
switch $level {
  dcp_slice {
    source $flow_dir/common/corners.tcl
    source $flow_dir/common/checks.tcl
    source $flow_dir/common/reports.tcl
    source $flow_dir/dcp_slice/settings.tcl
  }
  dcp_top {
    source $flow_dir/dcp_top/checks.tcl
    source $flow_dir/dcp_top/corners.tcl
    source $flow_dir/dcp_top/far_leaves.tcl
    source $flow_dir/dcp_top/eco_place.tcl
  }
  default {
    utl::error FLW 981 "ECO_LEVEL must be dcp_slice or dcp_top, not '$level'"
  }
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  utl::error FLW 982 "$::env(ECO_START) holds [$block getName], not $level"
}
# The supply rules are set again, since a database read back from a DEF
# carries none: the fill placed at the end then kept its supply pins open
# and the supply check stopped the run (FLW-905, run slice-b0-4). The rules
# are those of each level's grid stage; a rule that the database already
# holds is not added twice.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
if {$level eq "dcp_slice"} {
  read_checked_sdc $::env(ECO_SDC)
} else {
  read_sdc_strict $::env(ECO_SDC)
}
source $platform_dir/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set started [clock seconds]

# FIGURES
# Hold is counted in endpoints below zero at the fast corner, slew in pins
# over the SDC or Liberty limit, and setup is the slow corner's WNS.
proc report_eco {when} {
  report_corners $when
  set hold_endpoints [sta::endpoint_violation_count min]
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  puts [format "eco %s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d hold endpoints and %d slew violations" \
    $when $setup $hold $hold_endpoints [sta::max_slew_violation_count]]
  set file $::reports/[string map {" " _} $when]
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file.setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $file.electrical.rpt
  return [list $setup $hold $hold_endpoints [sta::max_slew_violation_count]]
}

report_eco "before"

# FILL
# Fill comes out first and goes back with the same masters once routing is done.
set fillers {}
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [$master getName]
    incr fill_count
  }
}
set fillers [lsort -unique $fillers]
if {$fill_count > 0} {
  remove_fillers
}
puts "eco: $fill_count fill cells removed, masters $fillers"

# A0 STATE
proc connections {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pairs [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pairs
}

set a0 [dict create]
foreach inst [$block getInsts] {
  dict set a0 [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [connections $inst]]
}
set a0_count [dict size $a0]

# FROZEN OBJECTS
# Clock nets and the cells whose every input is a clock (tree buffers,
# inverters and dummy loads) are kept out of the resizer's reach. Clock
# gates, registers and macros can't take that mark, because it refuses
# buffers on their data pins. They are don't-use cells or fixed macros, so
# the resizer can neither swap nor move them, and the touch count below
# stops the run if any of them changed.
set clock_nets {}
set clock_cells {}
set guarded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend guarded [$inst getName]
    set data_input 0
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
        set data_input 1
      }
    }
    if {!$data_input} { lappend clock_cells $inst }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend guarded [$inst getName] }
}
set guarded [lsort -unique $guarded]
set clock_cells [lsort -unique $clock_cells]
set frozen {}
foreach object [concat $clock_nets $clock_cells] {
  if {[$object isDoNotTouch]} continue
  $object setDoNotTouch 1
  lappend frozen $object
}
puts "eco: dont_touch on [llength $clock_nets] clock nets and [llength $clock_cells] clock cells, [llength $guarded] clocked cells and macros guarded"

# SLICE M5 OBSTRUCTION
# The top's routers read the slices with a blockage over each, as in its own
# flow, and without the slice's M5 body obstruction where it can go. A
# master read from a database is frozen, and odb::dbBox_destroy then leaves
# its boxes in place without an error: the body stays for the routers (so
# it did in every A0 ECO at the top), and the A0 ECO's restore added a
# second, equal box. The body is therefore counted again after the attempt,
# and restored at the end only if it went.
if {$level eq "dcp_top"} {
  set m5 [[ord::get_db_tech] findLayer M5]
  set slice [[ord::get_db] findMaster dcp_slice]
  set pin_strip [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  proc slice_bodies {slice pin_strip} {
    set bodies {}
    foreach box [$slice getObstructions] {
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > $pin_strip} {
        lappend bodies $box
      }
    }
    return $bodies
  }
  # Only the body goes; the slice's own shapes in the pin strip stay.
  set outlines {}
  foreach box [slice_bodies $slice $pin_strip] {
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
  }
  if {![llength $outlines]} { utl::error FLW 983 "dcp_slice has no M5 obstruction to lift" }
  if {[llength [lsort -unique $outlines]] > 1} { utl::error FLW 989 "dcp_slice has more than one M5 body obstruction" }
  set slice_m5 [lindex $outlines 0]
  set body_kept [expr {[llength [slice_bodies $slice $pin_strip]] > 0}]
  if {$body_kept} {
    puts "eco: dcp_slice is frozen, so its M5 body obstruction ([llength $outlines] equal boxes) stays for the routers"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcp_slice"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $pin_strip}]
  }
}

# INCREMENTAL GLOBAL ROUTE
if {$level eq "dcp_slice"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment M2-M5 0.25
} else {
  source $flow_dir/dcp_top/routing.tcl
}
global_route -start_incremental

# The nets that keep their SPEF values stay as extracted. Nets that the
# resizer changes get placement estimates, because without a source it
# falls back to wire load models and leaves about a hundred slews unseen.
est::set_parasitics_src placement
set_dont_use $::env(ECO_DONT_USE)

# FAR CLOCK CHAINS
# At the top, the chains that clock the registers far from the core are
# shortened on the extracted parasitics (eco_place.tcl). Their removed
# buffers leave the frozen and guarded lists.
if {$level eq "dcp_top"} {
  set far_removed [balance_far_chains 30 $reports/far_chains.rpt]
  set kept {}
  foreach object $frozen {
    if {$object ni $::far_destroyed} { lappend kept $object }
  }
  set frozen $kept
  foreach name $far_removed {
    set guarded [lsearch -all -inline -exact -not $guarded $name]
  }
}

# SLEW REPAIR
# The scan controls are free here, as in the A0 flow, so that their trees
# meet the new limit too. At the top, as in its flow, a wire over one slice
# is not split, since a repeater could only land beside the slice, and the
# nets that cross a slice or reach a slice pin are kept from this repair
# (eco_place.tcl).
# ECO_SLEW_MARGIN and ECO_SETUP_MARGIN (in % and ps) widen the margins of a
# round whose wires are all routed again afterwards (B0's first round on
# the slice), since the new wires move every net's parasitics.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set design_args [list -slew_margin $slew_margin -cap_margin 10]
if {$level eq "dcp_top"} { lappend design_args -max_wire_length 300 }
proc repair_slews {level design_args} {
  set hops {}
  if {$level eq "dcp_top"} { set hops [mark_slice_hops 1] }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$design_args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach net $hops { $net setDoNotTouch 0 }
}
repair_slews $level $design_args

# SETUP AND HOLD REPAIR
# Setup gets back what the slew buffers took, without removing A0's buffers.
# Hold repair keeps setup slack and is run in func mode, where the
# scan inputs are timed too.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin 5
puts "eco: margins of $slew_margin% on slew, $setup_margin ps on setup and $hold_margin ps on hold"
# At the top, the far slices' clock pins get a repair margin on top of it
# (far_slice_uncertainty in flow/dcp_top/eco_place.tcl).
if {$level eq "dcp_top"} { far_slice_uncertainty 12 $reports }
# At the top, setup repair leaves the nets across a slice and on its pins
# alone, as slew repair does, and hold repair only those across a slice:
# the hold misses are the channel inputs into the slices, whose buffers
# stand in the south band under the slice pins.
set hops {}
if {$level eq "dcp_top"} { set hops [mark_slice_hops 1] }
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
foreach net $hops { $net setDoNotTouch 0 }
set hops {}
if {$level eq "dcp_top"} { set hops [mark_slice_hops 0] }
repair_timing -hold -hold_margin $hold_margin
foreach net $hops { $net setDoNotTouch 0 }

# The slew pass is repeated once, because setup and hold repair leave a few
# loads just over the limit.
repair_slews $level $design_args
report_eco "after repair"

# LEGALIZATION
# A0 cells that kept their master are locked, so only new and resized cells
# move. Those keep one site free on each side: without it, the router of a
# trial on the slice stopped twice with DRT-1231 at a register's scan input
# beside a new buffer, whose access point the buffer had taken.
# At the top, and in a slice round with ECO_KEEP_WIRES, a cell that only
# changed its threshold voltage keeps its place, since the masters of the
# two flavours have the same outline and pins: at the top, the first run
# that moved such swaps and rerouted them without their guides laid one hop
# of 142.6 fF and read -1,262.6 ps (run top-eco-2).
set clear_all [expr {$level eq "dcp_slice" && ![info exists ::env(ECO_KEEP_WIRES)]}]
proc same_footprint {name_a name_b} {
  set a [[ord::get_db] findMaster $name_a]
  set b [[ord::get_db] findMaster $name_b]
  if {$a eq "NULL" || $b eq "NULL"} { return 0 }
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
  if {[llength [$a getMTerms]] != [llength [$b getMTerms]]} { return 0 }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    set shapes {}
    foreach side [list $mterm $other] {
      set boxes {}
      foreach mpin [$side getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} { return 0 }
  }
  return 1
}
set kept_swaps {}
set locked {}
set padded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed]} continue
  if {![dict exists $a0 $name]} {
    dpl::set_padding_inst $inst 1 1
    incr padded
    continue
  }
  set a0_master [lindex [dict get $a0 $name] 0]
  if {$a0_master ne [[$inst getMaster] getName]} {
    if {$clear_all || ![same_footprint $a0_master [[$inst getMaster] getName]]} {
      dpl::set_padding_inst $inst 1 1
      incr padded
      continue
    }
    dict set kept_swaps $name 1
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: $padded new or resized cells padded by one site on each side, [dict size $kept_swaps] threshold swaps kept in place"
# The top has no rows over the slices, so a new cell that repair put over
# one first goes to the nearer side of it at its own height (eco_place.tcl).
if {$level eq "dcp_top"} {
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $a0 [$inst getName]]} { lappend new_cells $inst }
  }
  move_off_slices $new_cells
}
if {[catch {detailed_placement}]} {
  puts "eco: a second pass with a reach of 60 um along x and 120 um along y"
  detailed_placement -max_displacement {60 120}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCH COUNT
# The share counts against the instances of the A0 database without fill.
# A swap of like pins counts as a touch, while a load that moved to a new
# buffer's net does not. Every net on a changed cell and every net that
# gained or lost a pin is routed again.
set added {}
set resized {}
set moved {}
set swapped {}
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pairs [connections $inst]
  if {![dict exists $a0 $name]} {
    lappend added $name
    lappend touched_nets {*}[dict values $pairs]
    continue
  }
  lassign [dict get $a0 $name] master location orient a0_pairs
  set changed 0
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
    set changed 1
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
    set changed 1
  }
  if {$changed && [dict exists $kept_swaps $name] && $location eq [$inst getLocation] && $pairs eq $a0_pairs} {
    # a threshold swap in place changes none of its nets
  } elseif {$changed} {
    lappend touched_nets {*}[dict values $pairs] {*}[dict values $a0_pairs]
  } elseif {$pairs ne $a0_pairs} {
    if {[lsort [dict values $pairs]] eq [lsort [dict values $a0_pairs]]} { lappend swapped $name }
    foreach mterm [lsort -unique [concat [dict keys $pairs] [dict keys $a0_pairs]]] {
      set now [expr {[dict exists $pairs $mterm] ? [dict get $pairs $mterm] : ""}]
      set before [expr {[dict exists $a0_pairs $mterm] ? [dict get $a0_pairs $mterm] : ""}]
      if {$now ne $before} { lappend touched_nets $now $before }
    }
  }
}
set removed {}
dict for {name state} $a0 {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
    lappend touched_nets {*}[dict values [lindex $state 3]]
  }
}
set touched [llength [lsort -unique [concat $added $resized $moved $swapped $removed]]]
set share [expr {100.0 * $touched / $a0_count}]
set touch_cap 5.0
puts [format "eco: touched %d of %d instances (%.2f%%, cap %.0f%%): %d added, %d resized, %d moved, %d with swapped pins, %d removed" \
  $touched $a0_count $share $touch_cap [llength $added] [llength $resized] [llength $moved] [llength $swapped] [llength $removed]]
set channel [open $reports/touched.txt w]
foreach {kind names} [list added $added resized $resized moved $moved swapped $swapped removed $removed] {
  foreach name $names { puts $channel "$kind $name" }
}
close $channel
set broken {}
foreach name [concat $resized $moved $swapped $removed] {
  if {[lsearch -sorted -exact $guarded $name] >= 0} { lappend broken $name }
}
if {[llength $broken]} {
  utl::error FLW 988 "clocked cells or macros changed: [lrange $broken 0 9]"
}
if {$share > $touch_cap} {
  utl::error FLW 984 [format "the ECO touches %.2f%% of the instances, over the %.0f%% cap" $share $touch_cap]
}

# NOTHING TO DO
# A database that meets every limit is written back unchanged but for its
# fill, without the router's full pass.
set unchanged [expr {$touched == 0}]
if {$unchanged} {
  puts "eco: nothing to repair, the routing is kept"
}

# REROUTE
set destroyed 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: wires of $destroyed nets destroyed"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# With the A0 wires kept, the router stopped with DRT-1231 on untouched
# registers' scan inputs, on the slice (three times, then it stalled at about
# 940 markers) and at the top (in its third pass, runs top-eco-8 and
# top-eco-9). Every wire goes at both levels, and the router works from the
# guides as in the A0 route. Threshold swaps at the top still keep their
# places, and their nets follow their A0 guides.
# A second round on the slice (ECO_KEEP_WIRES set) has only a few cells to
# place, and routes just their nets.
set reroute_all [expr {$clear_all || $level eq "dcp_top"}]
if {$reroute_all && !$unchanged} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: wires of all $cleared routed nets destroyed"
  # A database read back from a DEF holds no routing guides, so the
  # incremental route above leaves guides only on the nets it rerouted, and
  # the router would route those alone (run slice-b0-5: 50,752 of 52,493
  # nets without a wire). The whole slice is then routed globally again.
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { incr unguided }
  }
  # At the top a new global route would move the hops across the slices, so
  # a net without a guide there stops the script.
  if {$unguided > 0 && $level eq "dcp_top"} {
    utl::error FLW 1047 "$unguided nets without a routing guide after the incremental global route"
  }
  if {$unguided > 0} {
    puts "eco: $unguided nets without a routing guide, the slice is routed globally again"
    global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_full.rpt
  }
}

# The placed and globally routed state is kept, so that a router failure
# can be resumed from it.
write_db $out/global_route.odb

# DETAILED ROUTE
# The router's first pass grows to the size of a full route (the A0 slice
# route took 17.8 GB at seven threads) whatever the thread count. It can
# also stop with DRT-1231 on a pin of an untouched net whose access the new
# cells took. That net's wires go too and the router runs again.
# The error that catch returns holds only the message code, so the pin is
# read from the router's log.
file delete -force $reports/route_drc.rpt
set attempts 0
while {!$unchanged} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {![regexp {Pin (\S+) does not have access point} $log -> pin] || [incr attempts] > 5} {
    utl::error FLW 985 "detailed route failed: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    utl::error FLW 986 "detailed route failed on $pin, which has no wire to remove: $message"
  }
  puts "eco: no access to $pin, wires of [[$iterm getNet] getName] destroyed"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $violations violations left by the router"

# Every signal net with two or more pins must have a wire, so that neither
# a net the router skipped nor one left without a guide passes unseen.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  utl::error FLW 990 "[llength $unrouted] nets have no wire after detailed routing, first: [lrange $unrouted 0 4]"
}
puts "eco: every signal net with two or more pins is routed"
check_antennas -report_file $reports/antennas.rpt

# The routed database is kept before fill.
write_db $out/routed.odb

# FILL
filler_placement $fillers
check_placement -verbose
global_connect

# CHECKS
if {$level eq "dcp_slice"} {
  check_macros
  check_supplies
} else {
  check_macros $block
  check_supplies $block
}
foreach object $frozen {
  $object setDoNotTouch 0
}

# SLICE ABSTRACT
if {$level eq "dcp_top"} {
  if {!$body_kept} { odb::dbBox_create $slice $m5 {*}$slice_m5 }
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} { odb::dbObstruction_destroy $obstruction }
  }
}

# VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/$level.odb.tmp
write_def $out/$level.def
write_verilog $out/$level.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$level.spef
read_spef -corner slow $out/$level.spef
read_spef -corner fast $out/$level.spef
lassign [report_eco "routed"] setup hold hold_endpoints slews
puts [format "eco: %d s" [expr {[clock seconds] - $started}]]

# GATE
# A result that misses a timing target is kept under a name of its own,
# so that make builds no GDS from it. Router markers are left to sign-off,
# as in the A0 flow.
# A first round (ECO_GATE=0) keeps its result for the second whatever it
# missed.
set gate [expr {[info exists ::env(ECO_GATE)] ? $::env(ECO_GATE) : 1}]
if {$setup < 0.0 || $hold < 0.0 || $slews > 0} {
  if {!$gate} {
    puts [format "eco: first round left setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]
  } else {
    file rename -force $out/$level.odb.tmp $out/${level}_failed.odb
    utl::error FLW 987 [format "ECO missed: setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slews]
  }
}
file rename -force $out/$level.odb.tmp $out/$level.odb
