# An ECO's new cells that stand over a slice go to the nearer side of it,
# into the channel, the top core or the west band, at their own height
# (within the slice's), where the legalizer can place them. Unlike
# legalize, no chain is rebuilt, so cells of the routed database stay
# where they are.
proc move_off_slices {insts} {
  set block [ord::get_db_block]
  set rows_x1 0
  foreach row [$block getRows] { set rows_x1 [expr {max($rows_x1, [[$row getBBox] xMax])}] }
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcp_slice"} { lappend slices [$inst getBBox] }
  }
  set moved 0
  foreach inst $insts {
    if {[$inst isFixed] || ![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    set width [$box getDX]
    foreach slice $slices {
      if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax]} continue
      if {[$box yMax] <= [$slice yMin] || [$box yMin] >= [$slice yMax]} continue
      set west [expr {[$slice xMin] - $width}]
      set east [$slice xMax]
      set x [$box xMin]
      if {$east + $width > $rows_x1 || ($x - $west < $east - $x)} { set target $west } else { set target $east }
      $inst setLocation $target [expr {min([$box yMin], [$slice yMax] - [$box getDY])}]
      incr moved
      break
    }
  }
  puts "eco: $moved new cells moved off the slices"
  return $moved
}

# A signal net whose pins span 40% or more of a slice's width crosses it,
# and a repeater for it could only land beside the slice, where its driver
# and loads already stand: the flow's legalization removes such repeaters
# again (checks.tcl), and the ECO does not rebuild chains. With WITH_PINS,
# the nets on a slice pin are marked too: their pins lie on the slice's
# edges, mostly in the middle of the north edge, and a buffer that repair
# put beside such a pin went 80 um or more to the side of the slice, where
# it added a stage to the hop (a top ECO run read -243.9 ps against
# -55.6 ps before it). Marked nets are kept from repair, don't-touch while
# it runs, and are returned so that the mark can be taken off again.
proc mark_slice_hops {with_pins} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcp_slice"} { lappend slices [$inst getBBox] }
  }
  set marked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} continue
    set x0 ""
    set x1 ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x0 eq "" || $x < $x0} { set x0 $x }
      if {$x1 eq "" || $x > $x1} { set x1 $x }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x0 eq "" || $x < $x0} { set x0 $x }
      if {$x1 eq "" || $x > $x1} { set x1 $x }
    }
    if {$x0 eq ""} continue
    if {$with_pins} {
      set on_slice 0
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "dcp_slice"} { set on_slice 1 }
      }
      if {$on_slice} {
        $net setDoNotTouch 1
        lappend marked $net
        continue
      }
    }
    foreach slice $slices {
      set overlap [expr {min($x1, [$slice xMax]) - max($x0, [$slice xMin])}]
      if {$overlap >= 0.4 * [$slice getDX]} {
        $net setDoNotTouch 1
        lappend marked $net
        break
      }
    }
  }
  puts "eco: [llength $marked] nets that cross a slice[expr {$with_pins ? " or reach a slice pin" : ""}] kept from repair"
  return $marked
}

# FAR CLOCK CHAINS
# Registers on port paths must see clk within 5% of the period of their
# mean arrival. The link registers in the west band and the slice reset
# registers hang on a chain of buffers from a slice's clock pin (see
# far_leaves.tcl), whose length the tree stage chose on placement
# estimates, with its buffers standing where the line from the pin crossed
# the slice. Legalization put them beside the slice instead, so one stage
# of the chain spans the slice, and after routing the 61 registers on it
# read 154 ps late at SS and 107 ps at FF against the mean (run top-eco-3),
# against 55.6 ps allowed. Here, on the extracted parasitics, buffers are
# taken out of the chain where both their input and output wires are short
# (so no long wire is routed again), and the head on the slice's clock net
# stays. Each such buffer saves the delay from its input to the next stage's
# input at each corner, and buffers go one at a time while the worst port
# register's distance from the mean, at either corner, shrinks. Returns the
# names of the buffers removed, which were clock cells of the A0 database;
# the removed buffers and nets are listed in ::far_destroyed.
proc far_chain_registers {} {
  set registers {}
  set inputs [all_inputs -no_clocks]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend registers [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend registers [get_cells -of_objects [get_property $path startpoint]]
  }
  set pins {}
  foreach cell [lsort -unique $registers] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] != 1} continue
    if {[far_clock_arrival $pin slow max] eq ""} continue
    lappend pins $pin
  }
  return $pins
}

# the chain's end buffer above a register clock pin, or ""
proc far_chain_end {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match clkbuf_far_*_end [$inst getName]]} { return $inst }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  }
  return ""
}

proc far_pin_of {iterm} {
  get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc far_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# worst distance from the mean over all port registers, each pin's
# arrivals given with the shift that applies to it
proc far_worst {arrivals} {
  set count [llength $arrivals]
  set slow 0.0
  set fast 0.0
  foreach arrival $arrivals {
    set slow [expr {$slow + [lindex $arrival 0]}]
    set fast [expr {$fast + [lindex $arrival 1]}]
  }
  set slow [expr {$slow / $count}]
  set fast [expr {$fast / $count}]
  set worst 0.0
  foreach arrival $arrivals {
    set worst [expr {max($worst, abs([lindex $arrival 0] - $slow), abs([lindex $arrival 1] - $fast))}]
  }
  return $worst
}

proc balance_far_chains {max_wire_um report} {
  set ::far_destroyed {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [far_chain_registers]
  if {![llength $pins]} { utl::error FLW 991 "no clk register on a port path found" }
  set arrivals [far_arrivals $pins]
  set ends {}
  foreach pin $pins {
    set end [far_chain_end $pin]
    lappend ends [expr {$end eq "" ? "" : [$end getName]}]
  }
  set channel [open $report w]
  puts $channel [format "%d clk registers on port paths, worst %.1f ps from the mean before" [llength $pins] [far_worst $arrivals]]
  set removed {}
  foreach end_name [lsort -unique $ends] {
    if {$end_name eq ""} continue
    set end [$block findInst $end_name]
    # the chain, from the buffer that feeds the end up to the head
    set chain {}
    set inst $end
    while {1} {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set up [$driver getInst]
      if {![regexp {^clkbuf_far_.*_[0-9]+$} [$up getName]]} break
      lappend chain [list $up $inst]
      set inst $up
    }
    set candidates {}
    foreach link [lrange $chain 0 end-1] {
      lassign $link buffer next
      set upstream [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
      if {[far_distance $buffer $next] > $max_wire_um * $dbu || [far_distance $buffer $upstream] > $max_wire_um * $dbu} continue
      lassign [far_arrivals [list [far_pin_of [$buffer findITerm A]] [far_pin_of [$next findITerm A]]]] at_buffer at_next
      lassign $at_buffer b_slow b_fast
      lassign $at_next n_slow n_fast
      lappend candidates [list $buffer [expr {$n_slow - $b_slow}] [expr {$n_fast - $b_fast}]]
    }
    # buffers go one at a time while the worst distance shrinks
    set shift_slow 0.0
    set shift_fast 0.0
    set best [far_worst $arrivals]
    set start $best
    set chosen {}
    while {[llength $candidates]} {
      set pick -1
      set pick_worst $best
      foreach candidate $candidates index [lsearch -all $candidates *] {
        set trial {}
        foreach arrival $arrivals end $ends {
          if {$end eq $end_name} {
            lappend trial [list [expr {[lindex $arrival 0] - $shift_slow - [lindex $candidate 1]}] \
                                [expr {[lindex $arrival 1] - $shift_fast - [lindex $candidate 2]}]]
          } else {
            lappend trial $arrival
          }
        }
        set worst [far_worst $trial]
        if {$worst < $pick_worst - 0.5} {
          set pick $index
          set pick_worst $worst
        }
      }
      if {$pick < 0} break
      set candidate [lindex $candidates $pick]
      set candidates [lreplace $candidates $pick $pick]
      lappend chosen [lindex $candidate 0]
      set shift_slow [expr {$shift_slow + [lindex $candidate 1]}]
      set shift_fast [expr {$shift_fast + [lindex $candidate 2]}]
      set best $pick_worst
    }
    set shifted {}
    foreach arrival $arrivals end $ends {
      if {$end eq $end_name} {
        lappend shifted [list [expr {[lindex $arrival 0] - $shift_slow}] [expr {[lindex $arrival 1] - $shift_fast}]]
      } else {
        lappend shifted $arrival
      }
    }
    set arrivals $shifted
    # each chosen buffer's loads go onto its input net
    # (the tree's cells and nets are don't-touch in the ECO, so the mark
    # comes off those edited here and goes back on those that stay)
    set merged {}
    foreach buffer $chosen {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach object [list $input $output $buffer] { $object setDoNotTouch 0 }
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $buffer} continue
        set load_mark [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $load_mark
      }
      lappend removed [$buffer getName]
      lappend ::far_destroyed $buffer $output
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lappend merged [$input getName]
    }
    # The merged nets lose their extracted values to the estimator when
    # the resizer next updates parasitics (est::estimate_parasitic_net
    # crashed here, in computeAverageCutResistance).
    foreach name [lsort -unique $merged] {
      set net [$block findNet $name]
      if {$net ne "NULL"} { $net setDoNotTouch 1 }
    }
    set count [llength [lsearch -all $ends $end_name]]
    puts $channel [format "%s: %d port registers, %d of %d chain buffers removed, shift %.1f ps at SS and %.1f ps at FF, worst %.1f ps from the mean (from %.1f)" \
      $end_name $count [llength $chosen] [llength $chain] $shift_slow $shift_fast $best $start]
  }
  close $channel
  set channel [open $report]
  foreach line [split [string trim [read $channel]] \n] { puts "eco: far clock chains: $line" }
  close $channel
  return $removed
}
