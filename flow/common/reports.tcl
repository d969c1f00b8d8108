# SLACK BY CORNER
# Setup is read at the slow corner and hold at the fast one, as sign-off
# does, and the other pairing is printed beside them.
proc report_corners {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "timing %s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $when $corner {*}$figures]
  }
  puts [format "timing %s: %d slew and %d capacitance violations" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# CLOCK ARRIVALS
# Rising-edge arrivals, late ones from the slow corner and early ones from
# the fast corner.
proc report_clock_tree {when file} {
  sta::worst_slack_cmd max
  set pins [all_registers -clock_pins]
  lappend pins {*}[get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]
  set pins [lsort -unique $pins]
  set arrivals [dict create]
  foreach pin $pins {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "sram" : "register"}]
    foreach side {max min} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
      if {$path eq "NULL"} continue
      dict lappend arrivals $kind,$side [expr {1e12 * [$path arrival]}]
    }
  }
  foreach kind {register sram} {
    foreach side {max min} corner {slow fast} {
      if {![dict exists $arrivals $kind,$side]} continue
      set values [dict get $arrivals $kind,$side]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock %s, %s %s pins: %d, insertion mean %.1f ps, min %.1f, max %.1f" $when $corner \
        $kind [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  set channel [open $file a]
  puts $channel "# $when"
  close $channel
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
    report_clock_latency -scenes $corner -digits 1 >> $file
  }
}

# PATHS
proc report_paths {stage} {
  set reports $::env(SLICE_BUILD)/reports
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# CELL MIX
# Hold buffers are those that repair_timing names hold*.
proc report_cell_mix {} {
  set vt_count [dict create R 0 L 0 SL 0]
  set area [dict create all 0.0 hold 0.0 clock 0.0]
  set count [dict create hold 0 clock 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr vt_count $vt }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set area all [expr {[dict get $area all] + $cell_area}]
    foreach {kind pattern} {hold hold* clock clkbuf*} {
      if {[string match $pattern [$inst getName]]} {
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
      }
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $vt_count]]
  puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $vt_count R] \
    [dict get $vt_count L] [dict get $vt_count SL] [expr {100.0 * [dict get $vt_count SL] / $cells}]]
  puts [format "cell area %.0f um2; hold buffers %d, %.1f um2 (%.2f%%); clock buffers %d" \
    [dict get $area all] [dict get $count hold] [dict get $area hold] \
    [expr {100.0 * [dict get $area hold] / [dict get $area all]}] [dict get $count clock]]
  report_design_area
}
