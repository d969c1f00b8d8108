# FAR CLOCK LEAVES
# Registers far from the top core (the link registers in the west band, the
# slice reset registers beside the slices, counter registers in a channel)
# hang on long branches of the register tree, and the tree clocked them up
# to 260 ps after the mean arrival, while port registers must stay within
# 30 ps of it. Each such leaf, or each lone register on a long leaf wire,
# gets a leaf buffer among its sinks, fed from the clock net of the nearest
# slice pin through a chain of buffers along the way. The slice pin arrives
# about 300 ps early, because the slice adds its own insertion delay, and the
# chain's length is chosen to bring the sinks to the mean at both corners.

proc far_clock_arrival {pin corner side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> scene name]} continue
    if {$name ne "clk" || $scene ne $corner} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} { set found $arrival }
  }
  $paths finish
  return $found
}

# Slow-late and fast-early arrival of each pin. The path iterator reads
# arrivals as they stand, so the search is brought up to date first.
proc far_arrivals {pins} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals {}
  foreach pin $pins {
    set late [far_clock_arrival $pin slow max]
    set early [far_clock_arrival $pin fast min]
    if {$late eq "" || $early eq ""} {
      utl::error FLW 962 "no propagated clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $late $early]
  }
  return $arrivals
}

proc far_mean_arrival {pins} {
  set slow 0.0
  set fast 0.0
  foreach arrival [far_arrivals $pins] {
    set slow [expr {$slow + [lindex $arrival 0]}]
    set fast [expr {$fast + [lindex $arrival 1]}]
  }
  list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]
}

# STA prints register names without the escapes that the database keeps.
proc far_leaf_sinks {leaf register_pins} {
  set pins {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $register_pins $name]} { lappend pins [dict get $register_pins $name] }
  }
  return $pins
}

proc far_new_buffer {block master name} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc far_place {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc far_centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Buffers left driving nothing are removed up the branch.
proc far_prune {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc far_slices {block} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcp_slice"} { lappend slices $inst }
  }
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices
}

# Registers outside the top core leave the clk net before the tree is
# built, because the builder spreads its branch points over the bounding box
# of all sinks. With them on the net, branch buffers stood over the slices,
# 200 um from the core leaves that they fed (218 ps of slew at those
# leaves' inputs).
proc far_take_registers {block} {
  set slices [far_slices $block]
  set core_x0 [[[lindex $slices 1] getBBox] xMax]
  set core_x1 [[[lindex $slices 2] getBBox] xMin]
  set taken {}
  foreach iterm [[$block findNet clk] getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$x > $core_x0 && $x < $core_x1} continue
    $iterm disconnect
    lappend taken $iterm
  }
  puts "far leaves: [llength $taken] registers outside the top core taken off the clk net"
  return $taken
}

# Taken registers are clustered on a 40 um grid, at most 16 to a leaf, and
# hung on the clk net until they are balanced.
proc far_hang_registers {block iterms} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {40 * $dbu}]
  set cells {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend cells "[expr {$x / $step}] [expr {$y / $step}]" $iterm
  }
  set leaves {}
  set index 0
  dict for {cell members} $cells {
    set count [expr {int(ceil([llength $members] / 16.0))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set first 0} {$first < [llength $members]} {incr first $size} {
      set group [lrange $members $first [expr {$first + $size - 1}]]
      set leaf [far_new_buffer $block BUFx8_ASAP7_75t_L clkbuf_far_leaf_[incr index]]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm connect [[$leaf findITerm Y] getNet]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      far_place $leaf [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      [$leaf findITerm A] connect [$block findNet clk]
      lappend leaves $leaf
    }
  }
  puts "far leaves: [llength $iterms] registers on [llength $leaves] new leaves"
  return $leaves
}

proc balance_far_leaves {block tolerance max_leaf_wire new_leaves} {
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement

  # register clock leaves and the mean arrival of their sinks
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    dict set register_pins [get_full_name $pin] $pin
  }
  set leaves {}
  set all_pins {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm Y] getNet] eq "NULL"} continue
    set pins [far_leaf_sinks $inst $register_pins]
    if {![llength $pins]} continue
    dict set leaves $inst $pins
    if {$inst ni $new_leaves} { lappend all_pins {*}$pins }
  }
  lassign [far_mean_arrival $all_pins] mean_slow mean_fast
  puts [format "far leaves: %d clk leaves, mean arrival %.1f ps slow, %.1f ps fast" \
    [dict size $leaves] $mean_slow $mean_fast]

  # The top core between slices 1 and 2 keeps the tree as built. Elsewhere a
  # register far from its leaf buffer, or late on an otherwise timely leaf,
  # gets a leaf buffer of its own, and late leaves move as a whole.
  set slices [far_slices $block]
  set core_x0 [[[lindex $slices 1] getBBox] xMax]
  set core_x1 [[[lindex $slices 2] getBBox] xMin]
  set far $new_leaves
  set lone 0
  dict for {leaf pins} $leaves {
    if {$leaf in $new_leaves} continue
    lassign [far_centroid $pins] x
    if {$x > $core_x0 && $x < $core_x1} continue
    set arrivals [far_arrivals $pins]
    lassign [$leaf getLocation] leaf_x leaf_y
    set late {}
    set near {}
    foreach pin $pins arrival $arrivals {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $max_leaf_wire * $dbu} {
        lappend late $pin
      } elseif {[lindex $arrival 0] - $mean_slow > $tolerance} {
        lappend near $pin
      }
    }
    if {[llength $near] * 2 > [llength $pins] - [llength $late]} {
      lappend far $leaf
    } else {
      lappend late {*}$near
    }
    foreach pin $late {
      set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set buffer [far_new_buffer $block BUFx4_ASAP7_75t_L clkbuf_far_lone_[incr lone]]
      lassign [$register getLocation] x y
      far_place $buffer [expr {$x - 2 * $dbu}] $y
      set iterm [$register findITerm CLK]
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
      dict set leaves $buffer [list $pin]
      dict set leaves $leaf [lsearch -all -inline -exact -not [dict get $leaves $leaf] $pin]
      lappend far $buffer
    }
    if {![llength [dict get $leaves $leaf]]} {
      set input [[$leaf findITerm A] getNet]
      odb::dbNet_destroy [[$leaf findITerm Y] getNet]
      odb::dbInst_destroy $leaf
      dict unset leaves $leaf
      far_prune $input
    }
  }
  if {![llength $far]} {
    puts "far leaves: none beyond $tolerance ps"
    return
  }

  # the nearest slice clock pin of each far leaf
  set groups {}
  foreach leaf $far {
    lassign [far_centroid [dict get $leaves $leaf]] x y
    if {[string match clkbuf_far_lone_* [$leaf getName]]} {
      set x [expr {$x - 2 * $dbu}]
    }
    far_place $leaf $x $y
    set best 1e18
    foreach slice $slices {
      set box [[$slice findITerm clk] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs([$box yMax] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $slice
      }
    }
    dict lappend groups $nearest $leaf
  }

  dict for {slice group} $groups {
    set tap [[$slice findITerm clk] getNet]
    set box [[$slice findITerm clk] getBBox]
    set tap_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set tap_y [expr {[$box yMax] + 1.0 * $dbu}]
    set name [$slice getName]

    # Each leaf is cut from its branch.
    set pins {}
    set end_x 0.0
    set end_y 0.0
    foreach leaf $group {
      lappend pins {*}[dict get $leaves $leaf]
      set input [$leaf findITerm A]
      set old [$input getNet]
      if {$old ne "NULL"} {
        $input disconnect
        far_prune $old
      }
      lassign [$leaf getLocation] x y
      set end_x [expr {$end_x + $x / double([llength $group])}]
      set end_y [expr {$end_y + $y / double([llength $group])}]
    }

    # The end buffer stands among the leaves, the chain on the line from the
    # tap to it, so no wire of the branch is longer than its share.
    set end [far_new_buffer $block BUFx12f_ASAP7_75t_L clkbuf_far_${name}_end]
    foreach leaf $group { [$leaf findITerm A] connect [[$end findITerm Y] getNet] }
    far_place $end $end_x $end_y
    [$end findITerm A] connect $tap

    # Buffers are added at the head of the chain until the sinks reach the
    # mean, and the length that is nearest at both corners is kept.
    set chain {}
    set best_error 1e9
    set best_length 0
    set history {}
    for {set length 0} {$length <= 24} {incr length} {
      if {$length > 0} {
        set buffer [far_new_buffer $block BUFx4_ASAP7_75t_L clkbuf_far_${name}_$length]
        set head [expr {[llength $chain] ? [lindex $chain end] : $end}]
        [$head findITerm A] disconnect
        [$head findITerm A] connect [[$buffer findITerm Y] getNet]
        [$buffer findITerm A] connect $tap
        lappend chain $buffer
        # the head stays at the tap, the rest spread towards the end
        set count [llength $chain]
        foreach buffer $chain index [lreverse [lsearch -all $chain *]] {
          set fraction [expr {double($index) / $count}]
          far_place $buffer [expr {$tap_x + $fraction * ($end_x - $tap_x)}] [expr {$tap_y + $fraction * ($end_y - $tap_y)}]
        }
      }
      estimate_parasitics -placement
      lassign [far_mean_arrival $pins] slow fast
      set error [expr {max(abs($slow - $mean_slow), abs($fast - $mean_fast))}]
      lappend history [format "%d:%+.0f/%+.0f" $length [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
      if {$error < $best_error} {
        set best_error $error
        set best_length $length
      }
      if {$slow - $mean_slow > $tolerance} break
    }
    while {[llength $chain] > $best_length} {
      set buffer [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set net [[$buffer findITerm Y] getNet]
      set head [expr {[llength $chain] ? [lindex $chain end] : $end}]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      [$head findITerm A] connect $tap
    }
    set count [llength $chain]
    foreach buffer $chain index [lreverse [lsearch -all $chain *]] {
      set fraction [expr {double($index) / $count}]
      far_place $buffer [expr {$tap_x + $fraction * ($end_x - $tap_x)}] [expr {$tap_y + $fraction * ($end_y - $tap_y)}]
    }
    puts [format "far leaves: %d leaves, %d registers from %s/clk through %d buffers, within %.1f ps of the mean (%s)" \
      [llength $group] [llength $pins] $name $best_length $best_error [join $history " "]]
  }

  # SLICE CLOCK PINS
  # The outer slices' pins lie at the end of long macro-tree wires. Their
  # drivers are made the strongest clock buffer.
  foreach slice $slices {
    set driver [[[$slice findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} {
      puts "far leaves: [$inst getName] driving [$slice getName]/clk resized from [[$inst getMaster] getName]"
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
  }
  estimate_parasitics -placement
}
