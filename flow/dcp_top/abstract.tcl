set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $::env(PROJECT_ROOT)/flow/dcp_top/checks.tcl
file mkdir $views_dir

# CORNER LIBRARIES
# Only one corner is loaded, because with several the fast view is written
# with the slow corner's clock-to-output. The slice is read through its own
# view of the same corner.
set corner_tags {slow SS fast FF typical TT lef TT}
if {![dict exists $corner_tags $view]} {
  error "VIEW must be lef, slow, fast or typical, not '$view'"
}
set tag [dict get $corner_tags $view]
set slice_corner [expr {$view eq "lef" ? "typical" : $view}]
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_${tag}_nldm_$release
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(SLICE_VIEWS)/dcp_slice.$slice_corner.lib

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "dcp_top"} {
  error "$::env(TOP_ODB) holds [$block getName], not dcp_top"
}

# LEF ABSTRACT
# The chip's grid joins the block on its M9 straps, which the abstract must
# therefore carry as VDD and VSS pins.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dcp_top.lef
  set supply_pins {VDD 0 VSS 0}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} { dict incr supply_pins [$net getName] }
        }
      }
    }
  }
  dict for {net shapes} $supply_pins {
    if {$shapes == 0} {
      error "dcp_top has no $net pin shapes on M9, so the chip grid cannot reach it"
    }
  }
  puts "abstract: [llength [$block getBTerms]] pins, M9 supply shapes $supply_pins"
  exit
}

# CELL VIEWS
# Every cell with signal pins must have a timing view in this corner, or its
# arcs would be missing from the model without a warning.
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[sta::find_liberty_cell [$master getName]] ne "NULL"} { continue }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict incr unmodelled [$master getName]
      break
    }
  }
}
if {[dict size $unmodelled] > 0} {
  error "cells without a $tag timing view: $unmodelled"
}

# PARASITICS
# Parasitics come first, so that the SDC's mean clock arrival is measured on
# loaded wires.
set stage $::env(TOP_STAGE)
set ::clock_tree_built [expr {$stage in {cts global_route route final}}]
source $platform_dir/setRC.tcl
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
} elseif {$stage in {place cts}} {
  # the wire models of the top's placement and clock tree stages
  set_wire_rc -signal -layers {M6 M7}
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
} else {
  error "the $stage database needs a SPEF"
}

# TIMING CONTEXT
# A copy of the SDC without set_driving_cell is read, since
# write_timing_model would count the driving cell into every arc. Case
# analysis goes too, so that the model carries the shift mode's scan arcs
# beside the functional ones.
set channel [open $::env(TOP_SDC)]
set sdc_text [read $channel]
close $channel
# A B0 SDC sources its A0 file beside it, which the copy below would no
# longer find, so that file is read in its place.
set sdc_dir [file dirname $::env(TOP_SDC)]
set source_line {(?n)^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$}
while {[regexp $source_line $sdc_text line name]} {
  set channel [open [file join $sdc_dir $name]]
  set included [read $channel]
  close $channel
  set start [string first $line $sdc_text]
  set sdc_text [string replace $sdc_text $start [expr {$start + [string length $line] - 1}] $included]
}
set sdc_text [string map [list "\\\n" " "] $sdc_text]
set kept {}
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} { lappend kept $line }
}
set model_sdc $views_dir/dcp_top.$view.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc_strict $model_sdc

# Derates and uncertainty belong to the chip that reads the model.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TIMING MODEL
set liberty $views_dir/dcp_top.$view.lib
write_timing_model -library_name dcp_top_$view -cell_name dcp_top $liberty
set channel [open $liberty]
set text [read $channel]
close $channel
set arcs [regexp -all {timing\s*\(\s*\)} $text]
if {$arcs == 0} {
  error "$liberty has no timing arcs"
}

# Both clocks must reach the model, because clk and hclk time different ports.
set per_clock {}
foreach clock [all_clocks] {
  set name [get_full_name [get_property $clock sources]]
  set related [regexp -all "related_pin\\s*:\\s*\"$name\"" $text]
  if {$related == 0} {
    error "$liberty has no arc related to $name"
  }
  lappend per_clock "$related on $name"
}
puts "abstract: $view model with $arcs timing groups, [join $per_clock {, }]"
