set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/dcp_slice/settings.tcl

read_db $::env(SLICE_BUILD)/global_route.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(SLICE_BUILD)/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $violations violations left by the router"

# The routed database is kept before fill, so a failure after the router
# does not cost the routing.
write_db $::env(SLICE_BUILD)/routed.odb

check_antennas -report_file $reports/route_antennas.rpt

# FILL
# Plain fillers of every Vt, because each Vt's implant needs its own and
# decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
report_design_area

write_db $::env(SLICE_BUILD)/route.odb.tmp
file rename -force $::env(SLICE_BUILD)/route.odb.tmp $::env(SLICE_BUILD)/route.odb
