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

  # PIN STRIP
  # The top reaches the slice's north-edge pins on M5 through a strip of
  # 0.3 um along that edge, where it leaves M5 open. write_abstract_lef covers
  # the whole slice with one M5 obstruction, the pins included, so every top
  # wire on a pin overlapped it (280 shorts to the obstruction in run
  # top-signoff-2), and the top's routers, which saw the strip empty, laid
  # wires against the slice's own M5 wires there (3 lvs shorts). The M5
  # obstruction therefore stops at the strip, and inside the strip the
  # abstract carries the slice's real M5 shapes: a pin's own net's shapes
  # join the pin, and every other net's shapes are obstructions.
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round(0.3 * $dbu)}]
  set die [$block getDieArea]
  set strip_y0 [expr {[$die yMax] - $strip}]
  set m5 [[ord::get_db_tech] findLayer M5]
  # A wire segment gives its exact shape. A via gives its whole outline,
  # which is never narrower than its M5 cover, and so only serves as an
  # obstruction.
  proc strip_boxes {shape layer y0 y1} {
    set boxes {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      }
      if {$layer in $layers} { lappend boxes [list via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    } elseif {[$shape getTechLayer] eq $layer} {
      lappend boxes [list wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    set clipped {}
    foreach box $boxes {
      lassign $box kind x0 by0 x1 by1
      if {$by1 <= $y0 || $by0 >= $y1} continue
      lappend clipped [list $kind $x0 [expr {max($by0, $y0)}] $x1 [expr {min($by1, $y1)}]]
    }
    return $clipped
  }
  set pin_extra {}
  set obstructions {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pin_names {}
    foreach bterm [$net getBTerms] { lappend pin_names [$bterm getName] }
    set boxes {}
    odb::dbWirePathItr_begin $itr [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
        lappend boxes {*}[strip_boxes [odb::dbWirePathShape_shape_get $path_shape] $m5 $strip_y0 [$die yMax]]
      }
    }
    foreach box $boxes {
      set rect [lrange $box 1 end]
      if {[llength $pin_names] && [lindex $box 0] eq "wire"} {
        foreach pin $pin_names { dict lappend pin_extra $pin $rect }
      } else {
        lappend obstructions $rect
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  proc lef_rect {box dbu} {
    lassign $box x0 y0 x1 y1
    return [format "RECT  %s %s %s %s ;" {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {double($v) / $dbu}}]]
  }

  set channel [open $views_dir/dcp_slice.lef]
  set text [read $channel]
  close $channel
  # the obstruction that write_abstract_lef gives M5
  if {![regexp {\n  OBS\n(?:(?!  END\n).*\n)*?    LAYER M5 ;\n((?:     RECT [^\n]*\n)+)} $text -> m5_rects]} {
    error "no M5 obstruction found in dcp_slice.lef"
  }
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $m5_rects -> ox0 oy0 ox1 oy1]} {
    error "the M5 obstruction of dcp_slice.lef is not one rectangle: $m5_rects"
  }
  set body_rect [format "     RECT  %s %s %s %s ;\n" $ox0 $oy0 $ox1 [expr {double($strip_y0) / $dbu}]]
  set strip_rects ""
  foreach box $obstructions { append strip_rects "     [lef_rect $box $dbu]\n" }
  # pins: the extra shapes go into the pin's port
  set lines {}
  set pin ""
  set pin_shapes 0
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} { set pin $name }
    if {$line eq "    END" && $pin ne "" && [dict exists $pin_extra $pin]} {
      lappend lines "      LAYER M5 ;"
      foreach box [dict get $pin_extra $pin] {
        lappend lines "        [lef_rect $box $dbu]"
        incr pin_shapes
      }
      set pin ""
    }
    if {[regexp {^  END } $line]} { set pin "" }
    lappend lines $line
  }
  set text [join $lines "\n"]
  # The hand-off abstract: the body and the strip's obstructions.
  set count [regsub {(\n  OBS\n(?:(?!  END\n).*\n)*?    LAYER M5 ;\n)(?:     RECT [^\n]*\n)+} $text "\\1$body_rect$strip_rects" full_text]
  if {$count != 1} { error "M5 obstruction of dcp_slice.lef not replaced" }
  set channel [open $views_dir/dcp_slice.lef w]
  puts -nonewline $channel $full_text
  close $channel
  # The top's global router halves M6 over any macro whose obstruction
  # reaches M5, although nothing of the slice lies on M6. The top therefore
  # reads a copy without the body obstruction, blocks M5 over each slice up
  # to the strip itself, and puts the body back at its finish.
  set count [regsub {(\n  OBS\n(?:(?!  END\n).*\n)*?    LAYER M5 ;\n)(?:     RECT [^\n]*\n)+} $text "\\1$strip_rects" top_text]
  if {$count != 1} { error "M5 obstruction of dcp_slice.top.lef not replaced" }
  if {$strip_rects eq ""} {
    regsub {\n    LAYER M5 ;\n(?=    LAYER|  END)} $top_text "\n" top_text
  }
  set channel [open $views_dir/dcp_slice.top.lef w]
  puts -nonewline $channel $top_text
  close $channel
  puts [format "abstract: M5 obstruction ends %.2f um below the north edge; %d pin shapes and %d obstructions in the strip" \
    [expr {double($strip) / $dbu}] $pin_shapes [llength $obstructions]]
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
# A B0 SDC sources its A0 file beside it, which the copy below would no
# longer find, so that file is read in its place.
set sdc_dir [file dirname $::env(SLICE_SDC)]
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
