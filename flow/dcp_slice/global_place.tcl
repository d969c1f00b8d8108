set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/dcp_slice/settings.tcl
source $flow_dir/dcp_slice/scan.tcl

read_db $::env(SLICE_BUILD)/floorplan.odb
read_checked_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check_macros

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $place_density

# SCAN PINS
# Each chain's scan_in and scan_out sit on the north edge above its band.
set die [$block getDieArea]
set chain 0
foreach band [scan_bands $scan_chains] {
  set xs [lsort -integer [lmap flop $band {lindex $flop 1}]]
  set centre [expr {[lindex $xs [expr {[llength $xs] / 2}]] / double($dbu)}]
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {-0.5 0.5} {
    set track [expr {round(($centre + $offset - $vertical_track_offset) / $vertical_track_pitch)}]
    set x [expr {$vertical_track_offset + $track * $vertical_track_pitch}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x [expr {[$die yMax] / double($dbu)}]] \
      -pin_size {0.024 0.2} -force_to_die_boundary
  }
  incr chain
}

# OTHER PINS
# Channel ports face the scheduler on the south edge, every other port
# faces the top core on the north edge.
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match scan_in* $name] || [string match scan_out* $name]} continue
  set channel 0
  foreach pattern $channel_ports {
    if {[string match $pattern $name]} { set channel 1 }
  }
  if {$channel} { lappend south $name } else { lappend north $name }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.096

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch $scan_chains

# PORT BUFFERS
# Case analysis hides scan_en and test_mode from buffer_ports.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  if {![llength [[$bterm getNet] getITerms]]} continue
  set pin [$bterm getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_buffer \
    -location [list [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu) - 2}]]
}
global_connect

# CHECKS
check_macros
check_supplies -floorplanning
check_constrained

estimate_parasitics -placement
report_tns
report_wns

write_db $::env(SLICE_BUILD)/global_place.odb.tmp
file rename -force $::env(SLICE_BUILD)/global_place.odb.tmp $::env(SLICE_BUILD)/global_place.odb
