set build $::env(TOP_BUILD)
read_db $build/pdn.odb
source $::env(PROJECT_ROOT)/flow/dcp_top/libraries.tcl
read_sdc $::env(TOP_SDC)
set_dont_use $::env(TOP_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ROUTING MODEL
# Signals stop at M7, and M8 and M9 belong to the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL PLACEMENT
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
remove_buffers
buffer_ports
global_placement -timing_driven -density 0.60
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Cells are counted by region of the strip. Regions follow the slice outlines.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcp_slice"} { lappend slice_boxes [$inst getBBox] }
}
set slice_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slice_boxes]
set south_edge [[lindex $slice_boxes 0] yMin]
set north_edge [[lindex $slice_boxes 0] yMax]
set columns [list west [[lindex $slice_boxes 0] xMin] \
  channel_01 [[lindex $slice_boxes 1] xMin] \
  top_core [[lindex $slice_boxes 2] xMin] \
  channel_23 [[lindex $slice_boxes 3] xMin] \
  east [[$block getDieArea] xMax]]
set region_area {}
set region_count {}
set cell_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $south_edge} {
    set region south_band
  } elseif {$y > $north_edge} {
    set region north_band
  } else {
    foreach {name limit} $columns {
      if {$x < $limit} { set region $name; break }
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![dict exists $region_area $region]} { dict set region_area $region 0.0 }
  dict incr region_count $region
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  if {![string match TAPCELL* [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

set report [open $build/reports/place.txt w]
puts $report "cells [format %d $cell_count], area [format %.1f $cell_area] um2 (taps excluded)"
dict for {region count} $region_count {
  puts $report [format "  %-11s %6d cells %8.1f um2" $region $count [dict get $region_area $region]]
}
puts $report "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps at SS"
close $report
puts "place: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps, $cell_count cells"

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $build/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
report_design_area >> $build/reports/place.txt
report_cell_usage -file $build/reports/place_cells.txt

write_db $build/place.odb.tmp
file rename -force $build/place.odb.tmp $build/place.odb
