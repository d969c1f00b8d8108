set build $::env(TOP_BUILD)
read_db $build/place.odb
source $::env(PROJECT_ROOT)/flow/dcp_top/libraries.tcl
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL ROUTE
# A look ahead from the placed database, which is not saved. It gives the
# overflow by layer and the timing on the layers that the router chose.
# Thirty rounds of overflow repair show whether the overflow can spread
# over the slices.
source $::env(PROJECT_ROOT)/flow/dcp_top/routing.tcl
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts "congestion: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps with global-route parasitics at SS"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $build/reports/congestion_paths.txt
