set build $::env(TOP_BUILD)
source $::env(PROJECT_ROOT)/flow/dcp_top/checks.tcl
source $::env(PROJECT_ROOT)/flow/dcp_top/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/dcp_top/routing.tcl
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
set reports $build/reports

# GLOBAL ROUTE
# Congestion is not allowed, so the router stops by itself on overflow that
# it cannot remove. Its congestion report is written only when overflow is
# left, and run top-global-route-9 stopped on the missing file after repair.
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt -verbose} message]} {
  write_db $build/global_route_failed.odb
  utl::error FLW 963 "global route left overflow, see $reports/global_route_congestion.rpt: $message"
}
estimate_parasitics -global_routing
report_corners "after global route"

# REPAIR
# As in the slice, the nets that repair moves are routed again. The scan
# controls are free for slew and hold repair, as after the tree.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 300
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Legalization moves the new repeaters off the slices and removes chain
# buffers by database edits, so the incremental route takes every net that
# it touched (checks.tcl).
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/global_route_repair_design.rpt

# SOUTH BAND
# A slice's channel pins lie on its south edge, just above the band of rows
# under the slices, and repair puts a new buffer for such a pin at the pin,
# where no row is. legalize would take it to the slice's side, at a height
# spread over the slice, and merge and strengthen it with the rest of its
# chain: in run top-global-route-21 a hold buffer on input ch3_dw_ready went
# 112 um west and 60 um up, and its hop back to the pin cost 219 ps of
# setup. Each cell that repair_timing adds over a slice within 10 um of its
# south edge therefore goes straight down into the band's top row at its own
# x, where the next legalization places it beside the pin.
proc cell_names {block} {
  set names {}
  foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
  return $names
}
proc band_new_cells {block before} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcp_slice"} { lappend slices [$inst getBBox] }
  }
  # the band's rows are the ones that run under a slice
  set slice [lindex $slices 0]
  set band_top 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$slice yMin] && [$box xMin] < [$slice xMax] && [$box xMax] > [$slice xMin]} {
      set band_top [expr {max($band_top, [$box yMax])}]
    }
  }
  if {$band_top == 0} { utl::error FLW 1046 "band_new_cells: no band row under the slices" }
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set moved 0
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr added
    set box [$inst getBBox]
    foreach slice $slices {
      if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax]} continue
      if {[$box yMax] <= $band_top || [$box yMin] >= [$slice yMin] + $reach} continue
      set x [expr {max([$slice xMin], min([$box xMin], [$slice xMax] - [$box getDX]))}]
      $inst setLocation $x [expr {$band_top - [$box getDY]}]
      incr moved
      break
    }
  }
  puts "band_new_cells: $moved of $added new cells moved into the south band, top at [expr {double($band_top) / [$block getDbUnitsPerMicron]}] um"
}

estimate_parasitics -global_routing
set before [cell_names $block]
repair_timing -setup -setup_margin 10 -repair_tns 100
band_new_cells $block $before

# FULL ROUTES, SETUP AND HOLD
# After setup repair the nets are routed again in full, and timing is
# repaired on that route. The incremental route after 151 hold buffers
# ended congested (GRT-0116, run top-global-route-17), while a full route
# of the same database left no overflow in 119 s. A full route also moves
# the clock wires to the slices: one after hold repair left -19.6 ps of
# hold at FF on slice 3's channel inputs, where repair had reached +10.1
# (a probe on top-place-43's placement). And a full route changes setup
# too: in run top-global-route-21, setup repaired only before the rounds
# ended at -28.9 ps on a path from slice 2 into the tracker. So each round
# repairs setup and then hold on the last full route (hold repair keeps
# the setup slack that it finds), and the loop ends on a full route that
# leaves both met.
proc full_route {reports round} {
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_round$round.rpt -verbose} message]} {
    write_db $::env(TOP_BUILD)/global_route_failed.odb
    utl::error FLW 964 "full global route $round left overflow, see $reports/global_route_round$round.rpt: $message"
  }
  estimate_parasitics -global_routing
}
for {set round 1} {1} {incr round} {
  legalize
  full_route $reports $round
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  puts [format "global_route: full route %d, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %s" \
    $round $setup $hold [clock format [clock seconds] -format %T]]
  if {($setup >= 0.0 && $hold >= 0.0) || $round == 4} break
  set before [cell_names $block]
  if {$setup < 0.0} {
    repair_timing -setup -setup_margin 10 -repair_tns 100
  }
  if {$hold < 0.0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold -hold_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  band_new_cells $block $before
}
check_placement -verbose
global_connect

# CHECKS
check_macros $block
check_supplies $block
check_constrained

# REPORTS
estimate_parasitics -global_routing
report_corners "after global route repair"
report_top_paths global_route

# DETAILED ROUTING GATE
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "global_route: no overflow, setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
write_db $build/global_route.odb.tmp
# The setup gate stands at -30 ps. The top's worst setup paths at global
# route are single hops across a slice into a slice pin, which no repair
# here can buffer, since no row stands over a slice (top_routing in
# signoff/pending): in run top-global-route-22 the hop across slice 2 into
# slice 3's snp_ready read -27.1 ps (194 ps of transition at the pin, 219.6
# ps of setup time in the slice's view), and repair in the last round added
# nothing. The A0 ECO repairs such hops on extracted parasitics (run
# top-eco-5: -95.5 ps after extraction, +10.4 ps after the ECO).
# TOP_GR_GATE=0 lets a first pass go on to detailed routing with its misses
# listed; the run record says when it was used.
set gate [expr {[info exists ::env(TOP_GR_GATE)] ? $::env(TOP_GR_GATE) : 1}]
if {$gate && ($setup < -30.0 || $hold < -5.0)} {
  file rename -force $build/global_route.odb.tmp $build/global_route_failed.odb
  utl::error FLW 961 "not ready for detailed routing: setup $setup ps, hold $hold ps"
}
if {!$gate && ($setup < -30.0 || $hold < -5.0)} {
  puts "global_route: gate waived (TOP_GR_GATE=0) with setup $setup ps and hold $hold ps"
}
file rename -force $build/global_route.odb.tmp $build/global_route.odb
