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
# M2 carries the pin access of every cell and the M1/M2 rails, so it gets
# the largest reduction. M5 also holds the supply straps at 5.4 um pitch.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose} message]} {
  write_db $::env(SLICE_BUILD)/global_route_failed.odb
  utl::error FLW 941 "global route failed, see $reports/congestion.rpt and global_route_failed.odb: $message"
}

estimate_parasitics -global_routing
report_corners "after global route"

# REPAIR
# Each repair moves cells, so the nets that moved are routed again.
set setup_margin 10
set hold_margin 10
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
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
