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

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100

# FULL ROUTES AND HOLD
# After setup repair the nets are routed again in full, and hold is
# repaired on that route. The incremental route after 151 hold buffers
# ended congested (GRT-0116, run top-global-route-17), while a full route
# of the same database left no overflow in 119 s. A full route also moves
# the clock wires to the slices: one after hold repair left -19.6 ps of
# hold at FF on slice 3's channel inputs, where repair had reached +10.1
# (a probe on top-place-43's placement). So hold is repaired after each
# full route, and the loop ends on a full route that leaves hold met.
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
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  puts [format "global_route: full route %d, hold WNS %.1f ps at FF" $round $hold]
  if {$hold >= 0.0 || $round == 3} break
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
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
# TOP_GR_GATE=0 lets a first pass go on to detailed routing with its misses
# listed; the run record says when it was used.
set gate [expr {[info exists ::env(TOP_GR_GATE)] ? $::env(TOP_GR_GATE) : 1}]
if {$gate && ($setup < -20.0 || $hold < -5.0)} {
  file rename -force $build/global_route.odb.tmp $build/global_route_failed.odb
  utl::error FLW 961 "not ready for detailed routing: setup $setup ps, hold $hold ps"
}
if {!$gate && ($setup < -20.0 || $hold < -5.0)} {
  puts "global_route: gate waived (TOP_GR_GATE=0) with setup $setup ps and hold $hold ps"
}
file rename -force $build/global_route.odb.tmp $build/global_route.odb
