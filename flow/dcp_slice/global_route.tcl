set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/dcp_slice/settings.tcl

read_db $::env(SLICE_BUILD)/cts.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set reports $::env(SLICE_BUILD)/reports
file mkdir $reports

# GLOBAL ROUTE
# Every layer keeps the platform's 25% in reserve. With half of M2 held back
# the router found too few horizontal tracks over the read table, where the
# clock gates' subtrees meet, and detoured short nets by up to 80 um.
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_db $::env(SLICE_BUILD)/global_route_failed.odb
  utl::error FLW 941 "global route failed, see $reports/congestion.rpt and global_route_failed.odb: $message"
}

estimate_parasitics -global_routing
report_corners "after global route"

# REPAIR
# Each repair moves cells, so the nets that moved are routed again. The
# scan controls are left free for repair_design, as in placement, so that
# the test_mode and scan_en trees are held to the slew limit too. Slews are
# repaired once more at the end, because rerouted nets can come back longer.
set setup_margin 10
set hold_margin 10
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_slew.rpt
check_placement -verbose
global_connect

# ANTENNAS
# The ASAP7 technology LEF carries no antenna rules, so this is expected to
# find nothing. It is kept so that a changed LEF cannot pass unseen.
check_antennas -report_file $reports/global_route_antennas.rpt

# CHECKS
check_macros
check_supplies
check_constrained

# REPORTS
estimate_parasitics -global_routing
report_corners "after global route repair"
report_clock_tree "after global route" $reports/global_route_clock.rpt
report_paths global_route
report_cell_mix

# DETAILED ROUTING GATE
# global_route stops on overflow by itself. Detailed routing also waits for
# setup to be nearly met, because it takes most of the run time and gains
# setup by no more than a few tens of ps.
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
if {$setup < -20.0 || $hold < -5.0} {
  write_db $::env(SLICE_BUILD)/global_route_failed.odb
  utl::error FLW 942 [format "setup WNS %.1f ps or hold WNS %.1f ps too far out for detailed routing" $setup $hold]
}

write_db $::env(SLICE_BUILD)/global_route.odb.tmp
file rename -force $::env(SLICE_BUILD)/global_route.odb.tmp $::env(SLICE_BUILD)/global_route.odb
