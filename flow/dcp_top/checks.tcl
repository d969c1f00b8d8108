proc check_macros {block} {
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} { lappend faults "no macro found" }
  foreach fault $faults { puts "check_macros: $fault" }
  if {[llength $faults] > 0} { error "check_macros: [llength $faults] faults" }
  puts "check_macros: [llength $macros] macros inside the die, on grid, without overlap"
}

# The slice master in the database must be the abstract of the slice that the
# routed views describe: the top was once routed on the pins of an older,
# smaller slice floorplan.
proc check_slice_abstract {block lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster dcp_slice]
  if {$master eq "NULL"} { error "check_slice_abstract: no dcp_slice master" }
  if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "check_slice_abstract: no SIZE in $lef"
  }
  set faults {}
  if {[$master getWidth] != round($width * $dbu) || [$master getHeight] != round($height * $dbu)} {
    lappend faults "size [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]], LEF $width by $height"
  }
  set pins 0
  set name ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
      set name $pin_name
      incr pins
      continue
    }
    if {$name eq "" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} continue
    set mterm [$master findMTerm $name]
    set pin $name
    set name ""
    if {$mterm eq "NULL"} {
      lappend faults "pin $pin missing"
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box xMin] != round($x0 * $dbu) || [$box yMin] != round($y0 * $dbu) ||
        [$box xMax] != round($x1 * $dbu) || [$box yMax] != round($y1 * $dbu)} {
      lappend faults "pin $pin at [$box xMin] [$box yMin] [$box xMax] [$box yMax], LEF $x0 $y0 $x1 $y1"
    }
  }
  if {$pins == 0} { lappend faults "no pin read from $lef" }
  if {$pins != [llength [$master getMTerms]]} {
    lappend faults "$pins pins in the LEF, [llength [$master getMTerms]] in the database"
  }
  foreach fault [lrange $faults 0 9] { puts "check_slice_abstract: $fault" }
  if {[llength $faults] > 0} { error "check_slice_abstract: [llength $faults] differences from $lef" }
  puts "check_slice_abstract: dcp_slice matches $lef ($pins pins)"
}

proc check_pin_sides {block sides} {
  set die [$block getDieArea]
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set expected ""
    dict for {side pattern} $sides {
      if {[regexp $pattern $name]} { set expected $side }
    }
    set actual ""
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { continue }
      set box [$bpin getBBox]
      if {[$box yMin] == [$die yMin]} { set actual south }
      if {[$box yMax] == [$die yMax]} { set actual north }
      if {[$box xMin] == [$die xMin]} { set actual west }
      if {[$box xMax] == [$die xMax]} { set actual east }
    }
    if {$expected eq ""} {
      lappend faults "$name has no planned side"
    } elseif {$actual ne $expected} {
      lappend faults "$name is on side '$actual', planned $expected"
    }
    incr count
  }
  foreach fault [lrange $faults 0 19] { puts "check_pin_sides: $fault" }
  if {[llength $faults] > 0} { error "check_pin_sides: [llength $faults] faults" }
  puts "check_pin_sides: $count pins on their planned sides"
}

proc check_supplies {block} {
  set faults {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend faults "$net_name is missing"
      continue
    }
    if {[catch {check_power_grid -net $net_name} message]} {
      lappend faults "$net_name: $message"
    }
  }
  set pin_names {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach fault [lrange $faults 0 19] { puts "check_supplies: $fault" }
  if {[llength $faults] > 0} { error "check_supplies: [llength $faults] faults" }
  puts "check_supplies: VDD and VSS pass check_power_grid, every supply pin connected"
}

# OpenSTA only warns when an SDC name matches nothing, so the warning is
# caught and made fatal.
proc read_sdc_strict {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { error "read_sdc_strict: $sdc: $message" }
  set unmatched [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $log]
  if {[llength $unmatched] > 0} {
    error "read_sdc_strict: [llength $unmatched] names in $sdc match nothing:\n[join $unmatched \n]"
  }
  puts "read_sdc_strict: every name in [file tail $sdc] matches"
}

# Asynchronous inputs carry a set_max_delay rather than an input delay, so
# check_setup runs without -no_input_delay.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} { error "check_constrained: check_setup is not clean:\n$log" }
  puts "check_constrained: no unconstrained endpoint, unclocked register or loop"
}

# Buffers in series in one column beside the slices do the work of one.
# Hold buffers stay.
# Each legalization moves only the cells over a slice, so buffers that
# earlier rounds left in a channel stayed, and a slice-to-core path went
# up and down one channel through eight of them (run top-cts-8).
proc collapse_side_chains {slices} {
  set block [ord::get_db_block]
  set column [expr {15 * [$block getDbUnitsPerMicron]}]
  set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [$inst isDoNotTouch] || [$inst isFixed]} continue
      if {[string match hold* [$inst getName]] || [string match rise* [$inst getName]]} continue
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {$input eq "NULL" || $output eq "NULL"} continue
      set source [$input getNet]
      set sink [$output getNet]
      if {$source eq "NULL" || $sink eq "NULL"} continue
      if {[$source getSigType] ne "SIGNAL" || [$sink getSigType] ne "SIGNAL"} continue
      if {[llength [$source getBTerms]] || [llength [$sink getBTerms]] || [llength [$source getITerms]] != 2} continue
      set driver ""
      foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
      if {[string match rise* [$driver getName]]} continue
      set x [lindex [$inst getLocation] 0]
      set driver_x [lindex [$driver getLocation] 0]
      if {abs($x - $driver_x) > $column} continue
      set beside 1
      foreach slice $slices {
        if {$x > [$slice xMin] && $x < [$slice xMax]} { set beside 0 }
      }
      if {!$beside} continue
      foreach iterm [$sink getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $source
      }
      $input disconnect
      $output disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $sink
      if {[[$driver getMaster] getName] ne [$strong getName]} { $driver swapMaster $strong }
      incr removed
      set changed 1
    }
  }
  puts "legalize: $removed buffers in series beside the slices removed"
}

# A chain that runs low for its band repeater can begin or end at a slice
# pin on the north edge. A repeater that stands beside a slice, more than
# LIMIT below or above such a pin, gets a second one on the pin's side of
# the net at the pin's height, so that the rise runs up the channel as a hop
# of its own.
set ::rise_count 0
proc rise_to_slice_pins {slices limit} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [$inst isFixed]} continue
    set name [$inst getName]
    if {[string match hold* $name] || [string match rise* $name]} continue
    lassign [$inst getLocation] x y
    set beside 1
    foreach slice $slices { if {$x > [$slice xMin] && $x < [$slice xMax]} { set beside 0 } }
    if {!$beside} continue
    foreach pin_name {A Y} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
      set other ""
      foreach candidate [$net getITerms] { if {[$candidate getInst] ne $inst} { set other $candidate } }
      if {[[[$other getInst] getMaster] getName] ne "dcp_slice"} continue
      set pin_y [[$other getBBox] yMin]
      if {abs($pin_y - $y) <= $limit} continue
      # the new buffer takes the pin's side of the net
      # names stay unique across sessions, which start counting afresh
      while {[$block findInst "rise_$::rise_count"] ne "NULL" || [$block findNet "rise_net_$::rise_count"] ne "NULL"} {
        incr ::rise_count
      }
      set rise [odb::dbInst_create $block $strong "rise_$::rise_count"]
      set new_net [odb::dbNet_create $block "rise_net_$::rise_count"]
      if {$rise eq "NULL" || $new_net eq "NULL"} { utl::error FLW 960 "legalize: repeater rise_$::rise_count not created" }
      incr ::rise_count
      $other disconnect
      if {$pin_name eq "A"} {
        # pin -> rise -> inst
        $other connect $new_net
        [$rise findITerm A] connect $new_net
        [$rise findITerm Y] connect $net
      } else {
        # inst -> rise -> pin
        [$rise findITerm A] connect $net
        [$rise findITerm Y] connect $new_net
        $other connect $new_net
      }
      $rise setLocation $x [expr {$pin_y - 2000}]
      $rise setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  puts "legalize: $added repeaters added where a chain meets a slice pin more than [expr {$limit / [$block getDbUnitsPerMicron]}] um away in height"
}

# LEGALIZATION
# The top has no rows over the slices, the north band included (see the
# floorplan), so repair puts repeaters where no cell can stand. The
# legalizer's own search reaches 27 um, which left them unplaced (DPL-0036),
# and a reach of 150 um had not ended after 17 minutes. Each cell over a
# slice is therefore first moved to the nearer side of that slice, into the
# channel, the top core or the west band, and then legalized there.
# Repeaters that share a net form one chain and keep one height, so that a
# bus bit runs straight, and the chains are spread over the slices' height:
# left at their own heights, nearly all stood by the north edge, where every
# slice pin lies, and crowded the top of the channels (1,690 overflows at
# global route). Callers repair with a long-wire limit of 300 um, so that a
# wire over one slice is not split by repeaters that could only land
# beside it.
proc legalize {} {
  set block [ord::get_db_block]
  set band [expr {[info exists ::env(TOP_BAND_REPEATERS)] && $::env(TOP_BAND_REPEATERS)}]
  set halo [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set rows_x1 0
  foreach row [$block getRows] { set rows_x1 [expr {max($rows_x1, [[$row getBBox] xMax])}] }
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcp_slice"} { lappend slices [$inst getBBox] }
  }
  set bottom [[lindex $slices 0] yMin]
  set top [[lindex $slices 0] yMax]

  # cells over a slice and their sides
  set targets {}
  set clock_cells 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set slice_index -1
    foreach slice $slices {
      incr slice_index
      if {[$box xMax] <= [$slice xMin] - $halo || [$box xMin] >= [$slice xMax] + $halo} continue
      if {[$box yMax] <= [$slice yMin] - $halo} continue
      set west [expr {[$slice xMin] - $halo - $width}]
      set east [expr {[$slice xMax] + $halo}]
      set x [$box xMin]
      if {$east + $width > $rows_x1 || ($x - $west < $east - $x)} { set target $west } else { set target $east }
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { set clock 1 }
      }
      set centre [expr {double([$box xMin] + [$box xMax]) / 2 - [$slice xMin]}]
      set share [expr {$centre / [$slice getDX]}]
      set name [$inst getName]
      if {$clock} {
        # clock buffers keep their height, which the tree was balanced on
        $inst setLocation $target [expr {min([$box yMin], [$slice yMax] - [$box getDY])}]
        incr clock_cells
      } elseif {$band && $share >= 0.3 && $share <= 0.7 && [string match BUF* [[$inst getMaster] getName]] &&
                ![string match hold* $name] && ![$inst isDoNotTouch]} {
        # a repeater in the middle of the slice goes down into the south band
        set x [expr {max([$slice xMin], min([$box xMin], [$slice xMax] - $width))}]
        dict set targets $name [list $inst "band$slice_index" $slice_index $x]
      } else {
        dict set targets $name [list $inst $target $slice_index]
      }
      break
    }
  }

  # chains
  set parent {}
  dict for {name entry} $targets { dict set parent $name $name }
  proc chain_root {parent_var name} {
    upvar $parent_var parent
    while {[dict get $parent $name] ne $name} { set name [dict get $parent $name] }
    return $name
  }
  dict for {name entry} $targets {
    foreach iterm [[lindex $entry 0] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name || ![dict exists $targets $other_name]} continue
        set a [chain_root parent $name]
        set b [chain_root parent $other_name]
        if {$a ne $b} { dict set parent $a $b }
      }
    }
  }
  set chains {}
  dict for {name entry} $targets {
    dict lappend chains [chain_root parent $name] $name
  }

  # HEIGHTS
  # TOP_BAND_REPEATERS=1 selects the band repeaters below, a trial that is
  # not the flow's default: at placement it halved the transition
  # violations, but after the clock tree it read -175.9 ps of setup against
  # -9.9 ps (runs/top_strip_and_band.rst).
  if {!$band} {
    # one height a chain, spread in the order of the chains' mean heights
    set order {}
    dict for {root names} $chains {
      set sum 0.0
      foreach name $names { set sum [expr {$sum + [lindex [[lindex [dict get $targets $name] 0] getLocation] 1]}] }
      lappend order [list [expr {$sum / [llength $names]}] $root]
    }
    set order [lsort -real -index 0 $order]
    set count [llength $order]
    set index 0
    foreach item $order {
      set y [expr {$bottom + int(($top - $bottom - 1000) * ($index + 0.5) / $count)}]
      foreach name [dict get $chains [lindex $item 1]] {
        lassign [dict get $targets $name] inst target
        $inst setLocation $target $y
      }
      incr index
    }
    puts "legalize: [dict size $targets] cells in $count chains and $clock_cells clock cells moved off the slices"

  } else {
    # BAND REPEATERS AND HEIGHTS
    # A hop over a whole slice reached about 190 ps of transition after
    # extraction (run top-final-2), and the slice leaves no room for a
    # repeater. The south band runs under every slice, so a repeater that
    # repair put in the middle 40% of a slice goes down into the band at its
    # own x, and the chain's hop is cut in two. Its wire must come down to the
    # band and back up, so over each slice the chains with a band repeater take
    # the lowest heights, two M6 tracks apart, and the other chains are spread
    # over the height above them, in the order of their mean heights.
    set band_rows_y1 0
    set band_rows_y0 ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMax] > $bottom} continue
      set band_rows_y1 [expr {max($band_rows_y1, [$row_box yMax])}]
      if {$band_rows_y0 eq "" || [$row_box yMin] < $band_rows_y0} { set band_rows_y0 [$row_box yMin] }
    }
    if {$band_rows_y0 eq ""} { utl::error FLW 959 "legalize: no band row under the slices" }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set band_y [expr {$band_rows_y0 + (($band_rows_y1 - $band_rows_y0) / $row_height / 2) * $row_height}]
    set band_chains {}
    dict for {root names} $chains {
      foreach name $names {
        lassign [dict get $targets $name] inst target
        if {[string match band* $target]} { dict set band_chains $root 1 }
      }
    }
    set band_pitch [expr {2 * 64 * [$block getDbUnitsPerMicron] / 1000}]
    set band_cells 0
    for {set index 0} {$index < [llength $slices]} {incr index} {
      set low {}
      set high {}
      dict for {root names} $chains {
        set sum 0.0
        set count 0
        foreach name $names {
          lassign [dict get $targets $name] inst target slice_index
          if {$slice_index != $index} continue
          set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
          incr count
        }
        if {!$count} continue
        if {[dict exists $band_chains $root]} {
          lappend low [list [expr {$sum / $count}] $root]
        } else {
          lappend high [list [expr {$sum / $count}] $root]
        }
      }
      set low [lsort -real -index 0 $low]
      set high [lsort -real -index 0 $high]
      set heights {}
      set position 0
      foreach item $low {
        dict set heights [lindex $item 1] [expr {$bottom + $band_pitch * $position + $band_pitch / 2}]
        incr position
      }
      set floor [expr {$bottom + $band_pitch * [llength $low]}]
      set span [expr {max(0, $top - 1000 - $floor)}]
      set position 0
      foreach item $high {
        dict set heights [lindex $item 1] [expr {$floor + int($span * ($position + 0.5) / [llength $high])}]
        incr position
      }
      dict for {root names} $chains {
        if {![dict exists $heights $root]} continue
        set y [expr {min([dict get $heights $root], $top - 1000)}]
        foreach name $names {
          lassign [dict get $targets $name] inst target slice_index x
          if {$slice_index != $index} continue
          if {[string match band* $target]} {
            $inst setLocation $x $band_y
            incr band_cells
          } else {
            $inst setLocation $target $y
          }
        }
      }
    }
    set count [dict size $chains]
    puts "legalize: [dict size $targets] cells in $count chains and $clock_cells clock cells moved off the slices,\
      $band_cells into the south band on [dict size $band_chains] chains"

  }

  # A chain's buffers that land on one side do the work of one, so the
  # others go. Left in, they took a core-to-slice path through 22 buffers.
  # The one kept drives the wire across the next slice, so it is made strong.
  set removed {}
  dict for {root names} $chains {
    set kept {}
    foreach name $names {
      lassign [dict get $targets $name] inst target
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      if {[dict exists $kept $target]} { lappend removed $name } else { dict set kept $target $name }
    }
  }
  set removed_set {}
  foreach name $removed { dict set removed_set $name 1 }
  set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  dict for {root names} $chains {
    foreach name $names {
      set inst [$block findInst $name]
      if {[dict exists $removed_set $name] || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      $inst swapMaster $strong
    }
  }
  # The buffers go by database edits rather than the resizer, which looks up
  # the merged nets' parasitics as it works: with global-route parasitics it
  # stopped on pins that had just moved (GRT-0703, run top-global-route-5),
  # and with placement parasitics inside an incremental route on their
  # state (EST-0104, run top-global-route-6). Each stage estimates
  # parasitics again after this step.
  set gone 0
  foreach name $removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 957 "legalize: buffer $name to remove not found" }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} { utl::error FLW 958 "legalize: $name has no A and Y pins" }
    set source [$input getNet]
    set sink [$output getNet]
    if {$source eq "NULL" || $sink eq "NULL" || [llength [$sink getBTerms]] > 0} continue
    foreach iterm [$sink getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $source
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $sink
    incr gone
  }
  set removed [lrange $removed 0 [expr {$gone - 1}]]
  puts "legalize: [llength $removed] buffers removed from chains"
  if {$band} { rise_to_slice_pins $slices [expr {40 * [$block getDbUnitsPerMicron]}] }
  collapse_side_chains $slices
  if {[catch {detailed_placement}]} {
    puts "legalize: a second pass with a reach of 60 um along x and 120 um along y"
    detailed_placement -max_displacement {60 120}
  }
}

# The slice master comes into the top with the floorplan, from the views of
# the placed slice. The routed slice's abstract adds the slice's own M5
# shapes in the pin strip along its north edge: further shapes of the pins'
# own nets, and obstructions. They go into the master here, so that the
# top's routers keep clear of them.
proc load_slice_strip {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set db [ord::get_db]
  set master [$db findMaster dcp_slice]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set m5 [[$db getTech] findLayer M5]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq "M5"} { error "load_slice_strip: dcp_slice already has M5 obstructions" }
  }
  set pin ""
  set layer ""
  set in_obs 0
  set pin_shapes 0
  set obstructions 0
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} { set pin $name; continue }
    if {[regexp {^  OBS$} $line]} { set in_obs 1; set pin ""; continue }
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} continue
    set box [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]
    if {$pin ne ""} {
      # shapes that the master's pin already has are skipped
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} { error "load_slice_strip: no pin $pin in the master" }
      set mpins [$mterm getMPins]
      set known 0
      foreach mpin $mpins {
        foreach shape [$mpin getGeometry] {
          if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $box} { set known 1 }
        }
      }
      if {$known} continue
      if {$layer ne "M5"} { error "load_slice_strip: pin $pin has a further shape on $layer" }
      if {[llength $mpins] != 1} { error "load_slice_strip: pin $pin has [llength $mpins] ports" }
      odb::dbBox_create [lindex $mpins 0] $m5 {*}$box
      incr pin_shapes
    } elseif {$in_obs && $layer eq "M5"} {
      odb::dbBox_create $master $m5 {*}$box
      incr obstructions
    }
  }
  puts "load_slice_strip: $pin_shapes pin shapes and $obstructions M5 obstructions added to dcp_slice"
}
