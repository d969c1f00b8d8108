# FLOP SWAP
# Every plain register becomes the SDFH of the same drive and Vt under its
# own name and in its own fence. The reset synchronizers keep their
# asynchronous flops, which have no scan twin, and stay off the chains.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 921 "scan_en port net not found"
  }

  set plain {}
  set unscannable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
    if {[$master findMTerm GCLK] ne "NULL" || [string match SDFH* [$master getName]]} continue
    if {[string match DFFHQN* [$master getName]]} {
      lappend plain $inst
    } elseif {![string match DFFASRHQN* [$master getName]] || ![string match u_reset_sync* [$inst getName]]} {
      lappend unscannable "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $unscannable]} {
    utl::error FLW 922 "[llength $unscannable] registers have no scan twin: [lrange $unscannable 0 9]"
  }

  foreach inst $plain {
    set name [$inst getName]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      utl::error FLW 923 "no master $scan_name for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $scan_inst }
  }
  puts "scan_swap: [llength $plain] registers swapped to SDFH"
}

# CLOCK DOMAIN
# A register's clock is traced back through clock gates and buffers to the
# port that drives it.
proc scan_clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set last [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
  utl::error FLW 924 "clock of [$flop getName] does not reach a clock port, stopped at $last"
}

# COLUMN ORDER
# Registers are walked in columns 2 um wide, up one column and down the
# next, from the far end of the share towards the scan ports at the top
# core, so every hop is short but the last one to the port.
proc scan_columns {flops direction} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {2 * $dbu}]
  set columns [dict create]
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend columns [expr {$x / $width}] [list $flop $y]
  }
  set order {}
  set turn 0
  foreach column [lsort -integer $direction [dict keys $columns]] {
    set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $sense -index 1 [dict get $columns $column]] {
      lappend order [lindex $entry 0]
    }
    incr turn
  }
  return $order
}

# A synchronizer's first stage can go metastable, so it never drives a scan
# output. It trades places with the last register before it that is not one.
proc scan_keep_first_stage_inside {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} { utl::error FLW 925 "a chain holds only synchronizer first stages" }
  if {$index != $last} {
    set safe [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $safe
  }
  return $order
}

# STITCHING
# Chain c (0 to 15) leaves slice c / 4 on the net that its scan_out pin
# drives towards the top's scan_out[c], and takes a share of the top's clk
# registers on the way. Chains 0 to 7 end at the west edge of the top core
# and share the registers west of its middle, chains 8 to 15 end at the east
# edge and share the rest, and the outer slices' chains take the outer
# shares. Chain 16 runs from scan_in[16] through every hclk register.
proc scan_tail_pin {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} { utl::error FLW 926 "scan_out\[$chain\] not found" }
  set net [$port getNet]
  if {$net eq "NULL"} { utl::error FLW 927 "scan_out\[$chain\] is not connected" }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] == 1} {
    return [[$driver getInst] findITerm A]
  }
  return $port
}

proc scan_port_x {chain} {
  set box [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set middle [expr {([scan_port_x 7] + [scan_port_x 8]) / 2}]
  set west {}
  set east {}
  set hclk_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port $inst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$port eq "hclk"} {
      lappend hclk_flops $inst
    } elseif {$port ne "clk"} {
      utl::error FLW 928 "[$inst getName] is clocked from port $port"
    } elseif {$x < $middle} {
      lappend west [list $inst $x]
    } else {
      lappend east [list $inst $x]
    }
  }

  set chains [dict create]
  foreach {side sort first step} [list $west -increasing 0 1 $east -decreasing 15 -1] {
    set flops [lmap entry [lsort -integer $sort -index 1 $side] {lindex $entry 0}]
    set count [llength $flops]
    for {set share 0} {$share < 8} {incr share} {
      set members [lrange $flops [expr {$share * $count / 8}] [expr {($share + 1) * $count / 8 - 1}]]
      dict set chains [expr {$first + $step * $share}] [scan_columns $members $sort]
    }
  }
  dict set chains 16 [scan_columns $hclk_flops -increasing]

  for {set chain 0} {$chain <= 16} {incr chain} {
    set tail_pin [scan_tail_pin $chain]
    set previous [$tail_pin getNet]
    $tail_pin disconnect
    set order [scan_keep_first_stage_inside [dict get $chains $chain]]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }
    $tail_pin connect $previous
    puts "scan_stitch: chain $chain takes [llength $order] top registers"
  }
}
