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
# register's distance from the mean, at either corner, shrinks. Hold buffers
# on the inputs of those registers then go where the earlier clock leaves
# setup short (below). Returns the names of the buffers removed, of which
# the chain buffers were clock cells of the A0 database; the removed
# buffers and nets are listed in ::far_destroyed.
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

# The hold buffers on the worst setup path into a register's data pin, each
# with its own delay at SS (on the setup path) and at FF (on the hold
# path), where the buffer drives one load and both its wires are short.
proc far_hold_buffers {data_pin max_wire_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delays {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -to $data_pin -path_delay $side] 0]
    if {$path eq ""} { return {} }
    set arrivals {}
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    dict set delays $side $arrivals
  }
  set buffers {}
  dict for {name arrival} [dict get $delays max] {
    if {![regexp {^(hold[0-9]+)/Y$} $name -> inst_name]} continue
    if {![dict exists $delays max $inst_name/A] || ![dict exists $delays min $inst_name/Y] || ![dict exists $delays min $inst_name/A]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]] != 0} continue
    set short 1
    foreach net [list $input $output] {
      foreach iterm [$net getITerms] {
        if {[far_distance [$iterm getInst] $inst] > $max_wire_um * $dbu} { set short 0 }
      }
      foreach bterm [$net getBTerms] { set short 0 }
    }
    if {!$short} continue
    lappend buffers [list $inst [expr {$arrival - [dict get $delays max $inst_name/A]}] \
                              [expr {[dict get $delays min $inst_name/Y] - [dict get $delays min $inst_name/A]}]]
  }
  return $buffers
}

# A buffer's loads join its input net, and the buffer and its output net go.
proc far_remove_buffer {buffer} {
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
  lappend ::far_destroyed $buffer $output
  set name [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return [list $name [$input getName]]
}

proc balance_far_chains {max_wire_um report} {
  set ::far_destroyed {}
  # B0 starts from the balanced A0 top, and its sign-off freezes the tree.
  if {[info exists ::env(ECO_KEEP_CLOCK_TREE)]} {
    puts "eco: far clock chains kept, the clock tree is frozen"
    return {}
  }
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
  set chain_edits {}
  set hold_edits {}
  set refeed_edits {}
  set far_leaf_um 100
  set setup_target 30.0
  set hold_floor 30.0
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
    # Each candidate holds, for every port register, what it saves at SS
    # and at FF: a chain buffer saves its stage on every register under the
    # end. (The branch's cells are LVT already, and the top reads no SLVT
    # library, so no faster flavour is on offer.)
    set under {}
    foreach pin_end $ends { lappend under [expr {$pin_end eq $end_name}] }
    set candidates {}
    foreach link [lrange $chain 0 end-1] {
      lassign $link buffer next
      set upstream [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
      if {[far_distance $buffer $next] > $max_wire_um * $dbu || [far_distance $buffer $upstream] > $max_wire_um * $dbu} continue
      lassign [far_arrivals [list [far_pin_of [$buffer findITerm A]] [far_pin_of [$next findITerm A]]]] at_buffer at_next
      set stage_slow [expr {[lindex $at_next 0] - [lindex $at_buffer 0]}]
      set stage_fast [expr {[lindex $at_next 1] - [lindex $at_buffer 1]}]
      set savings {}
      foreach flag $under { lappend savings [expr {$flag ? [list $stage_slow $stage_fast] : {0.0 0.0}}] }
      lappend candidates [list $buffer $savings]
    }
    set stages $candidates
    # candidates are taken one at a time while the worst distance shrinks
    set saved {}
    foreach pin $pins { lappend saved {0.0 0.0} }
    set best [far_worst $arrivals]
    set start $best
    set removals 0
    while {[llength $candidates]} {
      set pick -1
      set pick_worst $best
      foreach candidate $candidates index [lsearch -all $candidates *] {
        set trial {}
        foreach arrival $arrivals done $saved step [lindex $candidate 1] {
          lappend trial [list [expr {[lindex $arrival 0] - [lindex $done 0] - [lindex $step 0]}] \
                              [expr {[lindex $arrival 1] - [lindex $done 1] - [lindex $step 1]}]]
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
      set next_saved {}
      foreach done $saved step [lindex $candidate 1] {
        lappend next_saved [list [expr {[lindex $done 0] + [lindex $step 0]}] [expr {[lindex $done 1] + [lindex $step 1]}]]
      }
      set saved $next_saved
      lappend chain_edits [lindex $candidate 0]
      incr removals
      set best $pick_worst
    }

    # A leaf that stands far from the end (the slice 0 reset register in the
    # channel beside slice 0, whose leaf the end in the west band fed across
    # the slice, read 66.1 ps late at FF in sign-off, run top-signoff-4) is
    # fed again from the chain buffer that stays nearest to it, through new
    # buffers of the chain's own kind between the two. Each new stage is
    # taken to cost what the chain's short stages cost on average, and the
    # count that leaves the smallest worst distance from the mean is kept.
    set refeeds 0
    set stage_slow 0.0
    set stage_fast 0.0
    foreach stage $stages {
      set stage_slow [expr {$stage_slow + [lindex $stage 1 [lsearch $under 1] 0] / [llength $stages]}]
      set stage_fast [expr {$stage_fast + [lindex $stage 1 [lsearch $under 1] 1] / [llength $stages]}]
    }
    set kept {}
    foreach link $chain index [lsearch -all $chain *] {
      if {[lindex $link 0] ni $chain_edits} { lappend kept [list [lindex $link 0] $index] }
    }
    set end_net [[$end findITerm Y] getNet]
    set leaves {}
    foreach iterm [$end_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set leaf [$iterm getInst]
      if {[far_distance $leaf $end] > $far_leaf_um * $dbu} { lappend leaves $leaf }
    }
    foreach leaf $leaves {
      if {![llength $stages]} break
      set source ""
      foreach entry $kept {
        lassign $entry buffer index
        if {$source eq "" || [far_distance $buffer $leaf] < [far_distance $source $leaf]} {
          set source $buffer
          set source_index $index
        }
      }
      if {$source eq "" || [far_distance $source $leaf] > $max_wire_um * $dbu * 2} continue
      # what the removed buffers upstream of the source save at its output
      set up_slow 0.0
      set up_fast 0.0
      foreach stage $stages {
        set buffer [lindex $stage 0]
        if {$buffer ni $chain_edits} continue
        set index [lsearch -index 0 $chain $buffer]
        if {$index > $source_index} {
          set up_slow [expr {$up_slow + [lindex $stage 1 [lsearch $under 1] 0]}]
          set up_fast [expr {$up_fast + [lindex $stage 1 [lsearch $under 1] 1]}]
        }
      }
      lassign [far_arrivals [list [far_pin_of [$source findITerm Y]] [far_pin_of [$leaf findITerm A]]]] at_source at_leaf
      set members {}
      foreach pin $pins index [lsearch -all $pins *] {
        if {[[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] eq $leaf} { lappend members $index }
      }
      set leaf_saved [lindex $saved [lindex $members 0]]
      set best_count -1
      set best_worst [far_worst [lmap arrival $arrivals done $saved {
        list [expr {[lindex $arrival 0] - [lindex $done 0]}] [expr {[lindex $arrival 1] - [lindex $done 1]}]
      }]]
      set leaf_start $best_worst
      for {set count 0} {$count <= 16} {incr count} {
        set shift_slow [expr {([lindex $at_source 0] - $up_slow + $count * $stage_slow) - ([lindex $at_leaf 0] - [lindex $leaf_saved 0])}]
        set shift_fast [expr {([lindex $at_source 1] - $up_fast + $count * $stage_fast) - ([lindex $at_leaf 1] - [lindex $leaf_saved 1])}]
        set trial {}
        foreach arrival $arrivals done $saved index [lsearch -all $pins *] {
          set extra [expr {$index in $members ? [list $shift_slow $shift_fast] : {0.0 0.0}}]
          lappend trial [list [expr {[lindex $arrival 0] - [lindex $done 0] + [lindex $extra 0]}] \
                              [expr {[lindex $arrival 1] - [lindex $done 1] + [lindex $extra 1]}]]
        }
        set worst [far_worst $trial]
        if {$worst < $best_worst - 0.5} {
          set best_worst $worst
          set best_count $count
          set best_shift [list $shift_slow $shift_fast]
        }
      }
      if {$best_count < 0} continue
      foreach index $members {
        set done [lindex $saved $index]
        lset saved $index [list [expr {[lindex $done 0] - [lindex $best_shift 0]}] [expr {[lindex $done 1] - [lindex $best_shift 1]}]]
      }
      lappend refeed_edits [list $leaf $source $best_count]
      incr refeeds
      set best $best_worst
      puts $channel [format "%s: %s fed from %s through %d new buffers, %+.1f ps at SS and %+.1f ps at FF, worst %.1f ps from the mean (from %.1f)" \
        $end_name [$leaf getName] [$source getName] $best_count {*}$best_shift $best_worst $leaf_start]
    }

    set shifted {}
    foreach arrival $arrivals done $saved {
      lappend shifted [list [expr {[lindex $arrival 0] - [lindex $done 0]}] [expr {[lindex $arrival 1] - [lindex $done 1]}]]
    }
    set arrivals $shifted

    # Registers under the chain now capture earlier, and the hold buffers
    # that A0 put on their inputs, for a clock that came late, cost setup:
    # on the routed top the link response inputs kept 17 each and missed
    # setup by 7.0 ps at sign-off with 93 ps of hold slack at FF (run
    # top-signoff-4). Where the setup slack, less the register's shift at
    # SS, falls under the target, hold buffers on the path go one at a time
    # while the hold slack, plus its shift at FF, stays over the floor.
    set trims 0
    set worst_setup ""
    foreach pin $pins flag $under done $saved {
      if {!$flag} continue
      set cell [get_cells -of_objects $pin]
      set data [get_pins -quiet [get_full_name $cell]/D]
      if {[llength $data] != 1} continue
      set setup [expr {[get_property $data slack_max] - [lindex $done 0]}]
      set hold [expr {[get_property $data slack_min] + [lindex $done 1]}]
      if {$setup < $setup_target} {
        foreach entry [far_hold_buffers $data $max_wire_um] {
          lassign $entry buffer slow fast
          if {$setup >= $setup_target || $hold - $fast < $hold_floor} break
          lappend hold_edits $buffer
          set setup [expr {$setup + $slow}]
          set hold [expr {$hold - $fast}]
          incr trims
        }
      }
      if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    }
    set count [llength [lsearch -all $ends $end_name]]
    puts $channel [format "%s: %d port registers; %d of %d chain buffers to go, worst %.1f ps from the mean (from %.1f); %d hold buffers to go on their inputs, worst setup then %.1f ps before repair" \
      $end_name $count $removals [llength $chain] $best $start $trims $worst_setup]
  }

  # Every figure above was read on the extracted parasitics, so the edits
  # come last. The tree's cells and nets are don't-touch in the ECO: the
  # mark comes off those edited and goes back on the clock nets that stay.
  # The merged nets lose their extracted values to the estimator when the
  # resizer next updates parasitics (est::estimate_parasitic_net crashed
  # here, in computeAverageCutResistance).
  set changed {}
  foreach edit $refeed_edits {
    lassign $edit leaf source count
    set end_net [[$leaf findITerm A] getNet]
    set feed [[$source findITerm Y] getNet]
    lassign [$source getLocation] x0 y0
    lassign [$leaf getLocation] x1 y1
    foreach object [list $leaf $end_net $feed] { $object setDoNotTouch 0 }
    [$leaf findITerm A] disconnect
    set net $feed
    for {set index 1} {$index <= $count} {incr index} {
      set buffer [far_new_buffer $block [[$source getMaster] getName] clkbuf_far_refeed_[$leaf getName]_$index]
      set fraction [expr {double($index) / ($count + 1)}]
      far_place $buffer [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]
      [$buffer findITerm A] connect $net
      set net [[$buffer findITerm Y] getNet]
    }
    [$leaf findITerm A] connect $net
    foreach object [list $leaf $end_net $feed] { $object setDoNotTouch 1 }
  }
  foreach buffer $chain_edits {
    lassign [far_remove_buffer $buffer] name input
    lappend changed $name
    [$block findNet $input] setDoNotTouch 1
  }
  foreach buffer $hold_edits {
    lappend changed [lindex [far_remove_buffer $buffer] 0]
  }
  close $channel
  set channel [open $report]
  foreach line [split [string trim [read $channel]] \n] { puts "eco: far clock chains: $line" }
  close $channel
  return $changed
}

# The slices' Liberty views carry scalar setup and hold checks, which do not
# follow the transition at a slice's clock pin. Slices 0 and 3, whose clock
# pins lie furthest from the core's clock tree, read -0.0 ps of setup at SS
# (the tracker's rsp_data[83] into slice 0) and -1.8 ps of hold at FF (the
# channel inputs ch0_dir_data and ch3_dir_data) in flat timing on run
# top-eco-5 (run flat-timing-1), where the top's own view read +10.4 ps and
# +7.8 ps at worst. The ECO therefore repairs the checks at those two clock
# pins with EXTRA ps more uncertainty than the SDC gives each clock. This is
# a repair margin of the ECO's own session: sign-off reads the project's SDC.
# The SDC's uncertainties are read back from write_sdc; a clock without
# both values stops the ECO.
proc far_slice_uncertainty {extra reports} {
  set sdc $reports/eco_constraints.sdc
  write_sdc -no_timestamp $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  set pins [get_pins {u_slice0/clk u_slice3/clk}]
  if {[llength $pins] != 2} { utl::error FLW 975 "far_slice_uncertainty: the clock pins of u_slice0 and u_slice3 are not both found" }
  foreach check {setup hold} {
    set value ""
    foreach line [split $text "\n"] {
      if {[regexp "^set_clock_uncertainty -$check (\[0-9.\]+) (.*)\$" $line -> number clocks]
          && [regexp {\mclk\M} $clocks]} { set value $number }
    }
    if {$value eq ""} { utl::error FLW 977 "far_slice_uncertainty: no $check uncertainty on clk in $sdc" }
    set total [expr {$value + $extra}]
    set_clock_uncertainty -$check $total $pins
    puts "eco: $check uncertainty at the clock pins of slices 0 and 3 is $total ps ($value ps in the SDC, $extra ps of repair margin)"
  }
}
