# SLOW AND FAST CORNERS
# The cell releases are those of the placement libraries. The register file
# has a typical view only, so both corners read it and the SDC derates it.
# The slice views are written one corner per session from the routed slice.
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name release
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $::env(SLICE_VIEWS)/dcp_slice.$corner.lib
}

# SLACK BY CORNER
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

proc report_top_paths {stage} {
  set reports $::env(TOP_BUILD)/reports
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 >> $reports/${stage}_skew_$corner.rpt
  }
}
