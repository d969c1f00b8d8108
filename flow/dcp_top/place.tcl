set build $::env(TOP_BUILD)
source $::env(PROJECT_ROOT)/flow/dcp_top/checks.tcl
source $::env(PROJECT_ROOT)/flow/dcp_top/scan.tcl
read_db $build/pdn.odb
source $::env(PROJECT_ROOT)/flow/dcp_top/libraries.tcl
read_sdc_strict $::env(TOP_SDC)
check_constrained

# The functional SDC holds scan_en and test_mode at 0, which leaves their nets
# to the four slices unrepaired. They are freed here so that repair buffers
# them for the shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(TOP_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# WIRE MODEL
# The platform's signal wire estimate fits flat blocks routed mostly on M2
# and M3. Here every long net crosses the slices on M6 and M7, where nothing
# else can run, and short nets hardly feel resistance, so the estimate is
# taken from M6 and M7. With M4 to M7 (run top-cts-6), repair strung a
# repeater every 50 um or so along each slice bus.
set_wire_rc -signal -layers {M6 M7}

# RESET FAN-OUT
# Synthesis merges the four slice reset registers of the RTL into one, which
# then reaches every channel's port gates across the strip. The register is
# split again, one per slice, each taking its slice's reset pin and its own
# channel's port gates, under the names that the RTL gives them.
set merged ""
foreach inst [$block getInsts] {
  if {[string match {slice_rst_n*_DFF_P_} [$inst getName]]} { lappend merged $inst }
}
if {[llength $merged] != 1} {
  utl::error FLW 953 "expected one merged slice reset register, found [llength $merged]"
}
set merged [lindex $merged 0]
# the nets behind the register's inverter, through any buffers
set tree {}
set pending {}
foreach iterm [[[$merged findITerm QN] getNet] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set output [[$iterm getInst] findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend pending [[$inst findITerm Y] getNet]
  }
}
if {![llength $tree]} {
  utl::error FLW 954 "no net found behind [$merged getName]"
}
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
for {set index 1} {$index < 4} {incr index} {
  set loads {}
  foreach iterm [concat {*}[lmap net $tree {$net getITerms}]] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] eq "u_slice$index"} {
      lappend loads $iterm
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match "ch${index}_*" [[$output getNet] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 4} {
    utl::error FLW 955 "slice $index reset: expected the slice pin and 3 port gates, found [llength $loads] loads"
  }
  set register [odb::dbInst_create $block [$merged getMaster] "slice_rst_n\\\[$index\\\]\$_DFF_P_"]
  [$register findITerm D] connect [[$merged findITerm D] getNet]
  [$register findITerm CLK] connect [[$merged findITerm CLK] getNet]
  set inverted [odb::dbNet_create $block "slice_rst_n_${index}_inverted"]
  [$register findITerm QN] connect $inverted
  set inverter [odb::dbInst_create $block $inverter_master "slice_rst_n_${index}_inverter"]
  [$inverter findITerm A] connect $inverted
  set net [odb::dbNet_create $block "slice_rst_n\\\[$index\\\]"]
  [$inverter findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
global_connect
puts "place: slice reset register split into four"

# SCAN
scan_swap

# GLOBAL PLACEMENT
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
remove_buffers
buffer_ports
global_placement -timing_driven -density 0.60

# RESET REGISTERS BESIDE THEIR PORTS
# Each slice reset register gates its channel's three output ports, whose
# budget leaves 445 ps, and the placer kept them in the top core, where its
# D input comes from: the hop from there to slice 3's ports missed setup by
# 38 ps after global route (top-global-route-17 and a rerun of it), while
# its D input has a whole cycle. Each register and the cells between it and
# its loads go to the middle of its channel's port gates, in the south band
# under its slice, and the slice's reset pin takes the long wire.
for {set index 0} {$index < 4} {incr index} {
  set register [$block findInst "slice_rst_n\\\[$index\\\]\$_DFF_P_"]
  if {$register eq "NULL"} { utl::error FLW 956 "no reset register for slice $index" }
  set movers [list $register]
  set gates {}
  set pending [list [[$register findITerm QN] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq "u_slice$index"} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend movers $inst
        lappend pending [$output getNet]
      } else {
        lappend gates $inst
      }
    }
  }
  if {[llength $gates] != 3} {
    utl::error FLW 957 "slice $index reset: expected 3 port gates, found [llength $gates]"
  }
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / 3}]
  set y [expr {$sum_y / 3}]
  foreach inst $movers { $inst setLocation $x $y }
  puts [format "place: slice %d reset register and %d cells moved to (%.1f, %.1f) um, beside its port gates" \
    $index [expr {[llength $movers] - 1}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The chains are stitched by location once the registers have their places.
scan_stitch
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
repair_design -max_wire_length 300
legalize
optimize_mirroring
check_placement -verbose

# The first repair puts repeaters over the slices, where no row exists, and
# legalization moves them out to the bands and channels. Slew and timing are
# repaired again on the legal placement, and slew once more after timing
# repair, which unbuffers some long nets.
estimate_parasitics -placement
repair_design -max_wire_length 300
repair_timing -setup -repair_tns 100
legalize
estimate_parasitics -placement
repair_design -max_wire_length 300
legalize
check_placement -verbose
estimate_parasitics -placement

write_db $build/place.odb.tmp
file rename -force $build/place.odb.tmp $build/place.odb
