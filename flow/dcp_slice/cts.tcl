set flow_dir $::env(PROJECT_ROOT)/flow
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/dcp_slice/settings.tcl
source $flow_dir/dcp_slice/scan.tcl

read_db $::env(SLICE_BUILD)/place.odb
read_checked_sdc $::env(SLICE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(SLICE_BUILD)/reports
file mkdir $reports
file delete $reports/cts_clock.rpt

# The platform's clock wire estimate (51 mohm/um) is that of the lower
# layers, but the tree is routed on M4 and M5 (about 20 mohm/um).
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers, so their clock pins are taken off the net here and hung on
# the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    utl::error FLW 931 "[$inst getName]/clk is not on the clk net"
  }
  $pin disconnect
  lappend sram_clocks $pin
}

# CLOCK TREE
# Leaf clusters are kept within 30 um. At 40 um the leaves under the read
# table's clock gates drove up to 19 sinks over long wires and reached
# 67 ps at TT, over the 60 ps clock pin limit there.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# CLOCK PORT
# The roots of the tree stand at the centre of their sinks, far from the
# pin, and the BUFx4 that drives the port cannot carry that wire within the
# clock transition limit. A buffer just inside the pin takes the wire. It is
# common to every sink, so the balance of the tree is unchanged.
set port [[$block findBTerm clk] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port yMin] / double($dbu) - 2.0}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk -buffer_name clkbuf_port -net_name clk_root \
  -location [list $port_x $port_y]
foreach iterm [[$block findNet clk] getITerms] {
  [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
}

# SRAM LEAVES
# Each SRAM gets its own copy of the nearest ungated leaf buffer, driven from
# that buffer's input, so its pin is clocked with the registers beside it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads [$output getITerms]
  set registers 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} continue
  # ungated means that only buffers lie between it and the clk port
  set ungated 1
  set net [[$inst findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set ungated 0
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$ungated} { lappend leaves $inst }
}
if {![llength $leaves]} {
  utl::error FLW 932 "no ungated leaf buffer found for the SRAM clock pins"
}

foreach pin $sram_clocks {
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
  $pin connect $net
  set macro [$inst getBBox]
  set toward [expr {$x > ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1}]
  $buffer setLocation [expr {$x + $toward * round(($macro_halo + 1.0) * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: [$inst getName]/clk beside a copy of [$nearest getName], %.1f um from it" [expr {$best / double($dbu)}]]
}
global_connect

# SCAN CHAINS
scan_restitch $scan_chains
detailed_placement

# TIMING AFTER THE TREE
# The SDC is read again with the tree built, so the clock is propagated and
# the port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_checked_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_corners "after the tree"
report_clock_tree "after the tree" $reports/cts_clock.rpt

# REPAIR
# Setup and hold are repaired at both corners. The 10 ps hold margin covers
# the few ps by which the block's registers read worse in the top's flat
# timing, and the setup margin the gap between estimated and extracted
# wires. Slews keep 10% in hand, because timing repair pushes a few of them
# just over the limit afterwards.
set setup_margin 10
set hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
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
report_corners "after repair"
report_clock_tree "after repair" $reports/cts_clock.rpt
report_paths cts
report_cell_mix

write_db $::env(SLICE_BUILD)/cts.odb.tmp
file rename -force $::env(SLICE_BUILD)/cts.odb.tmp $::env(SLICE_BUILD)/cts.odb
