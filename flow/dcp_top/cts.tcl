set build $::env(TOP_BUILD)
source $::env(PROJECT_ROOT)/flow/dcp_top/checks.tcl
source $::env(PROJECT_ROOT)/flow/dcp_top/scan.tcl
source $::env(PROJECT_ROOT)/flow/dcp_top/corners.tcl
read_db $build/place.odb
check_slice_abstract [ord::get_db_block] $::env(SLICE_VIEWS)/dcp_slice.top.lef
load_slice_strip $::env(SLICE_VIEWS)/dcp_slice.top.lef
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/dcp_top/routing.tcl
set_dont_use $::env(TOP_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# WIRE MODEL
# Signals as in placement. The tree's long branches run on M6 and M7.
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layers {M6 M7}

# REGISTER FILE CLOCK PINS
# The tree builder would give the register files a macro tree of their own,
# clocked well ahead of the registers around them, so their clock pins leave
# the net here and hang on a register leaf once the tree is built. The
# slices stay on the tree as macros, balanced by the insertion delay that
# their views give.
set regfile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set pins {}
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
      utl::error FLW 951 "[$inst getName]/$name is not on the clk net"
    }
    $pin disconnect
    lappend pins $pin
  }
  lappend regfile_clocks $pins
}
if {[llength $regfile_clocks] != 2} {
  utl::error FLW 951 "expected 2 register files, found [llength $regfile_clocks]"
}

# FAR REGISTERS
source $::env(PROJECT_ROOT)/flow/dcp_top/far_leaves.tcl
set far_registers [far_take_registers $block]

# CLOCK TREES
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# REGISTER FILE LEAVES
# Each register file gets its own copy of the nearest clk leaf buffer that
# drives registers, fed from that buffer's input.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
        && [scan_clock_port [$iterm getInst]] eq "clk"} {
      incr registers
    }
  }
  if {$registers} { lappend leaves $inst }
}
if {![llength $leaves]} {
  utl::error FLW 952 "no clk leaf buffer found for the register file clock pins"
}
foreach pins $regfile_clocks {
  set pin [lindex $pins 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set inst [$pin getInst]
  set name "[$inst getName]_clk"
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach clock_pin $pins { $clock_pin connect $net }
  $buffer setLocation [expr {$x - round(2.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: [$inst getName]/clk beside a copy of [$nearest getName], %.1f um from it" [expr {$best / double($dbu)}]]
}

set far_leaves [far_hang_registers $block $far_registers]
global_connect
legalize

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
check_constrained
estimate_parasitics -placement
report_corners "after the tree"

# FAR LEAVES
balance_far_leaves $block 25.0 50.0 $far_leaves
report_corners "after the far leaves"

# REPAIR
# Setup and hold at both corners, with the scan controls free so that the
# chains' hops get hold repair too. The 10 ps hold margin covers the
# difference between this model of the slices and flat timing. Slews are
# repaired once more at the end, since timing repair leaves some over.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 300
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 300
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize
check_placement -verbose
global_connect

# CHECKS
check_macros $block
check_supplies $block

# REPORTS
estimate_parasitics -placement
report_corners "after repair"
report_top_paths cts

write_db $build/cts.odb.tmp
file rename -force $build/cts.odb.tmp $build/cts.odb
