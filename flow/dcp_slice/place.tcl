set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/dcp_slice/settings.tcl

read_db $::env(SLICE_BUILD)/global_place.odb
read_checked_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set reports $::env(SLICE_BUILD)/reports
file mkdir $reports

# REPAIR
# The scan controls are left free while repairing, so that the scan_en tree
# is buffered and shift paths are timed too, and held again for the reports.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_constrained

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# VT MIX
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr vt_count $vt }
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $vt_count R] \
  [dict get $vt_count L] [dict get $vt_count SL] [expr {100.0 * [dict get $vt_count SL] / $cells}]]

write_db $::env(SLICE_BUILD)/place.odb.tmp
file rename -force $::env(SLICE_BUILD)/place.odb.tmp $::env(SLICE_BUILD)/place.odb
