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
