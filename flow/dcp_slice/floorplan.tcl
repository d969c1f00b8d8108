set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/common/libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/dcp_slice/settings.tcl
source $flow_dir/dcp_slice/scan.tcl

read_db $::env(SLICE_BUILD)/synth/dcp_slice.synth.odb
read_checked_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
# Synthesis buffers are removed so that placement and repair_design buffer
# from real wire lengths.
remove_buffers
scan_swap

# CORE SIZE
# Core area is the standard cells after the scan swap, grown for repair, plus
# the SRAMs, at the target utilization.
set cell_area 0.0
set macro_area 0.0
set sram_height 0.0
set sram_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set sram_width [expr {[$master getWidth] / double($dbu)}]
    set sram_height [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $repair_growth + $macro_area) / $core_utilization}]

set row_height 0.27
set site_width 0.054
set core_height [expr {2 * $row_height * ceil(sqrt($core_area / $core_aspect) / (2 * $row_height))}]
set core_width [expr {$site_width * round($core_aspect * $core_height / $site_width)}]
if {$core_height < 2 * $sram_height + $sram_gap} {
  utl::error FLW 921 "core height $core_height um cannot hold two SRAMs of $sram_height um"
}
puts [format "core: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMS
# Two columns of two, flush with the west and east core edges. Their pins
# are on the left edge, so the west column is mirrored to face the centre.
# Abutting ways left no room beside the pins next to the seam, and the
# router broke M4 spacing to the upper way there, so the ways of a column
# stand $sram_gap um apart.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
}
set srams [lmap name [lsort $names] {$block findInst $name}]
if {[llength $srams] != 4} {
  utl::error FLW 922 "expected 4 SRAMs, found [llength $srams]"
}
set column_bottom [expr {$die_margin + $row_height * round(($core_height - 2 * $sram_height - $sram_gap) / 2 / $row_height)}]
set west_x $die_margin
set east_x [expr {$die_margin + $core_width - $sram_width}]
foreach inst $srams x [list $west_x $west_x $east_x $east_x] \
        orient {MY MY R0 R0} level {1 0 1 0} {
  set y [expr {$column_bottom + $level * ($sram_height + $sram_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# TIE CELLS
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
}

# ROWS AND TAPS
# Rows that the SRAM columns leave shorter than 14 um get no tap of their
# own, so they are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $short_row_limit
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER
source $flow_dir/dcp_slice/pdn.tcl

# CHECKS
check_macros
check_supplies -floorplanning

write_db $::env(SLICE_BUILD)/floorplan.odb.tmp
file rename -force $::env(SLICE_BUILD)/floorplan.odb.tmp $::env(SLICE_BUILD)/floorplan.odb
