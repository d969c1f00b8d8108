set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $views_dir

# CORNER LIBRARIES
# Only one corner is loaded, because with several the fast view is written
# with the slow corner's clock-to-output and hides hold misses at the top.
set corner_tags {slow SS fast FF typical TT lef TT}
if {![dict exists $corner_tags $view]} {
  error "VIEW must be lef, slow, fast or typical, not '$view'"
}
set corner [dict get $corner_tags $view]
foreach vt {L R SL} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
source $platform_dir/liberty_suppressions.tcl

read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "dcp_slice"} {
  error "$::env(SLICE_ODB) holds [$block getName], not dcp_slice"
}

# LEF ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dcp_slice.lef
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M5"} { incr supply_pins }
        }
      }
    }
  }
  if {$supply_pins == 0} {
    error "dcp_slice has no supply pin shapes on M5, so the top grid cannot reach it"
  }
  puts "abstract: [llength [$block getBTerms]] pins, $supply_pins supply shapes on M5"

  # The top's global router halves M6 over any macro whose obstruction
  # reaches M5, although nothing of the slice lies on M6. The top therefore
  # reads a copy without the M5 obstruction and blocks M5 over each slice
  # itself. The full abstract stays the hand-off view.
  set channel [open $views_dir/dcp_slice.lef]
  set text [read $channel]
  close $channel
  set removed [regsub {(\n  OBS\n(?:(?!  END\n).*\n)*?)    LAYER M5 ;\n(?:     RECT [^\n]*\n)+} $text {\1} top_text]
  if {$removed != 1} {
    error "no M5 obstruction found in dcp_slice.lef"
  }
  set channel [open $views_dir/dcp_slice.top.lef w]
  puts -nonewline $channel $top_text
  close $channel
  exit
}

# TIMING CONTEXT
# The slice SDC sets a driving cell on every input. write_timing_model would
# count that cell into every arc, so a copy without set_driving_cell is read.
# Its case analysis is dropped as well, so that one model carries the scan
# arcs for the top's shift mode beside the functional ones.
set channel [open $::env(SLICE_SDC)]
set sdc_text [read $channel]
close $channel
set sdc_text [string map [list "\\\n" " "] $sdc_text]
set kept {}
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} { lappend kept $line }
}
set stage $::env(SLICE_STAGE)
set ::clock_tree_built [expr {$stage in {cts route final}}]
set model_sdc $views_dir/dcp_slice.$view.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $model_sdc

# Derates and uncertainty belong to the level that reads the model. Keeping
# them here would count them twice at the top.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
source $platform_dir/setRC.tcl
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
} elseif {$stage ne "floorplan"} {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TIMING MODEL
set liberty $views_dir/dcp_slice.$view.lib
write_timing_model -library_name dcp_slice_$view -cell_name dcp_slice $liberty
set channel [open $liberty]
set arcs [regexp -all {timing\s*\(\s*\)} [read $channel]]
close $channel
if {$arcs == 0} {
  error "$liberty has no timing arcs"
}
puts "abstract: $view model with $arcs timing groups"
