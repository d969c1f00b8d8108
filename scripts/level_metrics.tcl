# VERDICTS
set failures {}
proc verdict {item ok value limit} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "%s %-24s %-44s limit %s" $word $item $value $limit]
  if {!$ok} { lappend ::failures $item }
}
proc figure {item value} {
  puts [format "INFO %-24s %s" $item $value]
}
proc missing {item reason} {
  puts [format "FAIL %-24s %s" $item "cannot be computed: $reason"]
  lappend ::failures $item
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "level_metrics: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set odb [setting METRICS_ODB]
set sdc [setting METRICS_SDC]
set mode [setting METRICS_PARASITICS]
set scratch [setting METRICS_OUT]
set platform_dir [setting PLATFORM_DIR]
if {$mode ni {extracted estimated}} {
  puts "level_metrics: FAIL, METRICS_PARASITICS must be extracted or estimated, not '$mode'"
  exit 1
}
foreach file [list $odb $sdc] {
  if {![file readable $file]} {
    puts "level_metrics: FAIL, no file $file"
    exit 1
  }
}
file mkdir $scratch

# LIBRARIES
# The slice views are needed only at the top, where the slices are blocks.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name release
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
}

read_db $odb
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
if {$level ni {dcp_slice dcp_top}} {
  puts "level_metrics: FAIL, $odb holds $level, not dcp_slice or dcp_top"
  exit 1
}
if {$level eq "dcp_top"} {
  set views [setting METRICS_SLICE_VIEWS]
  foreach {corner view} {slow slow fast fast} {
    if {![file readable $views/dcp_slice.$view.lib]} {
      puts "level_metrics: FAIL, no slice view $views/dcp_slice.$view.lib"
      exit 1
    }
    read_liberty -corner $corner $views/dcp_slice.$view.lib
  }
}
puts "level_metrics: $level from $odb"

# CELLS
# Shares count logic cells, the standard cells with a signal pin, so taps,
# fill and decap are left out. Hold buffers are the instances that
# repair_timing -hold names hold followed by a number.
proc area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}
set logic_count 0
set logic_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set placed_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match FILLER* $name] && ![string match DECAP* $name]} {
    set placed_area [expr {$placed_area + [area $master]}]
  }
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} continue
  incr logic_count
  set logic_area [expr {$logic_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_count }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      missing hold_buffers "[$inst getName] is a $name, not a buffer"
    }
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
  }
  if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
if {$logic_count == 0} {
  puts "level_metrics: FAIL, $odb holds no logic cells"
  exit 1
}

set limit [setting METRICS_SLVT_MAX_PCT]
set share [expr {100.0 * $slvt_count / $logic_count}]
verdict slvt_share [expr {$share <= $limit}] [format "%.2f%% (%d of %d cells)" $share $slvt_count $logic_count] "<= $limit%"

set limit [setting METRICS_HOLD_AREA_MAX_PCT]
set share [expr {100.0 * $hold_area / $logic_area}]
verdict hold_buffer_area [expr {$share < $limit}] \
  [format "%.2f%% (%d buffers, %.1f of %.1f um2)" $share $hold_count $hold_area $logic_area] "< $limit%"

# OUTLINE
proc microns {value} { expr {$value / double($::dbu)} }
set core [$block getCoreArea]
set die [$block getDieArea]
set target [setting METRICS_ASPECT]
set tolerance [setting METRICS_ASPECT_TOLERANCE_PCT]
foreach {item box} [list core_aspect $core die_aspect $die] {
  if {[$box dy] == 0} {
    missing $item "empty $item outline"
    continue
  }
  set aspect [expr {double([$box dx]) / [$box dy]}]
  verdict $item [expr {abs($aspect / $target - 1) * 100 <= $tolerance}] \
    [format "%.3f:1 (%.2f x %.2f um)" $aspect [microns [$box dx]] [microns [$box dy]]] "$target:1 +/- $tolerance%"
}

# UTILIZATION
# Standard cells with taps, without fill and decap, plus macros. At the top
# this is measured over the top core, the span between the two middle slices
# and the height of the slice row, because the slices and bands are planned
# apart.
set target [setting METRICS_UTILIZATION]
set tolerance [setting METRICS_UTILIZATION_TOLERANCE]
if {$level eq "dcp_slice"} {
  set utilization [expr {100.0 * $placed_area / ([microns [$core dx]] * [microns [$core dy]])}]
  verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of the core" $utilization] "$target% +/- $tolerance"
} else {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcp_slice"} { lappend slices $inst }
  }
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  set unplaced {}
  foreach inst $slices {
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
  }
  if {[llength $slices] != 4 || [llength $unplaced]} {
    missing utilization "[llength $slices] slice instances, unplaced: $unplaced"
    missing channels "[llength $slices] slice instances, unplaced: $unplaced"
  } else {
    set west [[lindex $slices 1] getBBox]
    set east [[lindex $slices 2] getBBox]
    set x0 [$west xMax]
    set x1 [$east xMin]
    set y0 [$west yMin]
    set y1 [$west yMax]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set used [expr {$used + [area $master]}] }
    }
    set region [expr {($x1 - $x0) * double($y1 - $y0) / ($dbu * $dbu)}]
    set utilization [expr {100.0 * $used / $region}]
    verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
      [format "%.1f%% of the %.1f x %.1f um top core" $utilization [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]] \
      "$target% +/- $tolerance"

    # CHANNELS
    # The gap between the two middle slices is the top core, not a channel.
    set limit [setting METRICS_CHANNEL_MAX_UM]
    foreach {left right} {0 1 2 3} {
      set a [lindex $slices $left]
      set b [lindex $slices $right]
      set width [microns [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
      verdict "channel [$a getName]-[$b getName]" [expr {$width >= 0 && $width <= $limit}] \
        [format "%.2f um" $width] "<= $limit um"
    }
  }
}

# PARASITICS
source $platform_dir/setRC.tcl
if {$mode eq "extracted"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
  }
  if {$routed == 0} {
    puts "level_metrics: FAIL, $odb has no detailed routing to extract"
    exit 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $scratch/$level.spef
  read_spef -corner slow $scratch/$level.spef
  read_spef -corner fast $scratch/$level.spef
} else {
  puts "level_metrics: ESTIMATED parasitics (placement), not for sign-off"
  if {[info exists ::env(METRICS_SIGNAL_LAYERS)] && $::env(METRICS_SIGNAL_LAYERS) ne ""} {
    set_wire_rc -signal -layers $::env(METRICS_SIGNAL_LAYERS)
  }
  if {[info exists ::env(METRICS_CLOCK_LAYER)] && $::env(METRICS_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(METRICS_CLOCK_LAYER)
  }
}

# CLOCKS
# A register's skew here is its clock arrival's distance from the mean of
# all register and SRAM clock pins, late at the slow corner and early at the
# fast one. Port budgets count from that mean, so this is the skew that the
# margins must absorb. Clock gates are left out, since they sit upstream of
# their registers by design. report_clock_skew is shown beside it, and its
# -clocks option is not used because this OpenSTA fails on it.
set ::clock_tree_built [expr {$clock_buffers > 0}]
if {[catch {read_sdc $sdc} message]} {
  puts "level_metrics: FAIL, reading $sdc: $message"
  exit 1
}
if {$mode eq "estimated"} {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc clock_arrival {pin clock corner side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> scene name]} continue
    if {$name ne $clock || $scene ne $corner} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} { set found $arrival }
  }
  $paths finish
  return $found
}

set reported {}
foreach {check corner} {setup slow hold fast} {
  sta::redirect_string_begin
  report_clock_skew -$check -scenes $corner -digits 1
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> current
    if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value]} { dict set reported $current $check $value }
  }
}

# The specification sets no bound on skew or insertion delay, so both are
# reported as figures. Only a tree that cannot be measured fails.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {!$::clock_tree_built} {
    missing "skew $name" "no clock tree in $odb"
    missing "insertion $name" "no clock tree in $odb"
    continue
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  # A memory's clock pin counts for the clock that reaches it; one that no
  # clock reaches counts for every clock, so that it fails as unreached.
  # (Counted for every clock, the register files' clk pins failed hclk.)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeregfile_128x64}} continue
    foreach port {clk rclk wclk} {
      foreach pin [get_pins -quiet [$inst getName]/$port] {
        set others 0
        foreach other [all_clocks] {
          if {[get_name $other] ne $name && [clock_arrival $pin [get_name $other] slow max] ne ""} { incr others }
        }
        if {$others == 0 || [clock_arrival $pin $name slow max] ne ""} { lappend pins $pin }
      }
    }
  }
  set arrivals {slow {} fast {}}
  foreach pin $pins {
    foreach {corner side} {slow max fast min} {
      set value [clock_arrival $pin $name $corner $side]
      if {$value ne ""} { dict lappend arrivals $corner $value }
    }
  }
  if {[llength [dict get $arrivals slow]] != [llength $pins] || [llength [dict get $arrivals fast]] != [llength $pins]} {
    missing "skew $name" "propagated clock reaches [llength [dict get $arrivals slow]] of [llength $pins] clock pins"
    missing "insertion $name" "propagated clock reaches [llength [dict get $arrivals slow]] of [llength $pins] clock pins"
    continue
  }
  if {![dict exists $reported $name setup] || ![dict exists $reported $name hold]} {
    missing "skew $name" "report_clock_skew gave no setup and hold figure"
    continue
  }

  set worst 0.0
  set detail {}
  foreach corner {slow fast} {
    set values [dict get $arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set worst [expr {max($worst, $high - $mean, $mean - $low)}]
    lappend detail [format "%s %.1f/%.1f/%.1f" $corner $low $mean $high]
  }
  figure "skew $name" [format "%.1f ps from the mean (report_clock_skew setup %.1f, hold %.1f)" $worst \
    [dict get $reported $name setup] [dict get $reported $name hold]]
  set latest [tcl::mathfunc::max {*}[dict get $arrivals slow]]
  figure "insertion $name" [format "%.1f ps, %d pins min/mean/max %s" $latest [llength $pins] [join $detail {, }]]
}

if {[llength $failures]} {
  puts "level_metrics $level: FAIL ([llength $failures]): [join $failures {, }]"
  exit 1
}
puts "level_metrics $level: PASS"
