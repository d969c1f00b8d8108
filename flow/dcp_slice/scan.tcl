# FLOP SWAP
# Synthesis maps every register to DFFHQN, which has no scan input. Each one
# is rebuilt as the SDFH of the same drive and Vt under its own name, so
# register names survive for equivalence. SDFH has only QN, like DFFHQN, so
# the function is unchanged and the chains invert at every stage.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 911 "scan_en port net not found"
  }

  set plain {}
  set unscannable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
    if {[$master findMTerm GCLK] ne "NULL" || [string match SDFH* [$master getName]]} continue
    if {[string match DFFHQN* [$master getName]]} {
      lappend plain $inst
    } else {
      lappend unscannable "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $unscannable]} {
    utl::error FLW 912 "[llength $unscannable] registers have no scan twin: [lrange $unscannable 0 9]"
  }

  foreach inst $plain {
    set name [$inst getName]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      utl::error FLW 913 "no master $scan_name for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
  }
  puts "scan_swap: [llength $plain] registers swapped to SDFH"
}

# CHAIN BANDS
# Registers are split by x into equal bands, one chain each, west to east.
proc scan_bands {chains} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set bands {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    lappend bands [lrange $flops $first $last]
  }
  return $bands
}

# STITCHING
# Each band is walked down its west half and back up its east half, in
# serpentine rows 2 um high, so a chain starts and ends at the north edge
# where its scan_in and scan_out pins are.
proc scan_order {band} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set xs [lsort -integer [lmap flop $band {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $band {
    if {[lindex $flop 1] < $middle} { lappend west $flop } else { lappend east $flop }
  }
  set order {}
  foreach {half direction} [list $west -decreasing $east -increasing] {
    set rows [dict create]
    foreach flop $half {
      dict lappend rows [expr {[lindex $flop 2] / $bin}] $flop
    }
    set turn 0
    foreach row [lsort -integer $direction [dict keys $rows]] {
      set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $sense -index 1 [dict get $rows $row]] {
        lappend order [lindex $flop 0]
      }
      incr turn
    }
  }
  return $order
}

proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set chain 0
  foreach band [scan_bands $chains] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 914 "scan ports of chain $chain not found"
    }

    set previous [$scan_in getNet]
    set order [scan_order $band]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }

    # scan_out is tied low in the RTL, so its tie cell goes
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set loads 0
      foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {!$loads} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous

    puts "scan_stitch: chain $chain has [llength $order] registers"
    incr chain
  }
}

# RESTITCHING AFTER THE TREE
# Registers on one clock leaf are clocked within a few ps of each other,
# while neighbours on different leaves can be 50 ps apart at the fast
# corner. Each chain keeps its registers and ports, but is walked leaf by
# leaf, so that only the hops between leaves need hold buffers.
proc scan_chain_members {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set pending [list $net]
    set next {}
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend pending $output }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $iterm
        }
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      utl::error FLW 915 "chain $chain branches after [llength $members] registers"
    }
    set flop [[lindex $next 0] getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $members
}

proc scan_restitch {chains} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [scan_chain_members $chain]
    set head [[[lindex $members 0] findITerm SI] getNet]

    # tail: the pin that the last register drives towards scan_out
    set tail [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$tail getFirstOutput]
    set tail_pin [$block findBTerm "scan_out\[$chain\]"]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set tail_pin [[$driver getInst] findITerm A]
    }

    # leaves, ordered like registers in scan_order
    set leaves [dict create]
    foreach flop $members {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centres {}
    dict for {leaf flops} $leaves {
      set x 0
      set y 0
      foreach flop $flops {
        set box [$flop getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend centres [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    }

    # within a leaf, nearest neighbour from where the last leaf ended
    set box [[lindex $members 0] getBBox]
    set at [list [$box xMin] [$box yMin]]
    set order {}
    foreach leaf [scan_order $centres] {
      set left [dict get $leaves $leaf]
      while {[llength $left]} {
        set best 0
        set nearest 1e18
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [[lindex $left $i] getLocation] x y
          set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
          if {$distance < $nearest} {
            set nearest $distance
            set best $i
          }
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $flop
        set at [$flop getLocation]
      }
    }

    foreach flop $members { [$flop findITerm SI] disconnect }
    $tail_pin disconnect
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail_pin connect $previous
    puts "scan_restitch: chain $chain of [llength $order] registers over [dict size $leaves] clock leaves"
  }

  # Buffers that fed only the old links are left without loads.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      if {[llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  puts "scan_restitch: $removed buffers without loads removed"
}
