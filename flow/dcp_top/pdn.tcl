set build $::env(TOP_BUILD)
source $::env(PROJECT_ROOT)/flow/dcp_top/checks.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails with M5 straps in every region of rows. M6 and M7 carry no
# straps, because the top needs both for the buses over the slices. The M5
# straps reach the M8 mesh through stacked vias.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M8 AND M9 MESH
# One M8 pair lies over each band, because the bands' short M5 straps have
# no other way up, and the pairs between them cross the slices' M5 straps.
# M8 stays at 0.6 um, because the stacked via from M5 leaves an M6 pad as
# tall as the strap is wide, and M6 may be at most 0.64 um wide (0.96 um
# straps gave 781 M6.W.2 markers in run top-final-1). Twice as many pairs
# make up the width. The offset is to the centre of the first strap of a pair.
set core [$block getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set slice_bottom [$core yMax]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcp_slice"} {
    lappend slice_boxes [$inst getBBox]
    set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_top [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach slice_box $slice_boxes {
    if {[$box xMax] > [$slice_box xMin] && [$box xMin] < [$slice_box xMax] && [$box yMax] <= $slice_bottom} {
      set band_top [expr {max($band_top, [$box yMax])}]
    }
  }
}
set band_middle [ord::dbu_to_microns [expr {($band_top - [$core yMin]) / 2}]]
set m8_width 0.6
set m8_spacing 0.5
set m8_pitch [expr {($core_height - 2 * $band_middle) / 16}]
set m8_offset [expr {$band_middle - ($m8_width + $m8_spacing) / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# CONNECTIONS
# Cut pitches keep the stacked V6 cuts 45 nm apart and the V8 arrays legal,
# which the default via arrays are not.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# A slice brings its supply pins up on its M5 straps, which the M8 pairs
# cross at every strap.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dcp_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078}

# REGISTER FILES
# Their M4 rails run east-west under M5 straps of their own, three times as
# dense as the top's: on the top's straps alone, a register file read 1.93%
# of static drop (run top-signoff-1).
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# TOP STRAPS OFF THE SLICES
# The slices come in without their M5 obstruction, so pdngen laid the top
# grid's M5 straps across them too (238 straps from the south band to the
# north edge), over the slices' own M5 wires: 8 supply shorts to the slice
# obstruction, an lvs short inside slice 0 and 36 M5 bends over slice 2 in
# run top-signoff-3. Each strap is cut back to the slice's south and north
# edges, and the vias inside a slice go, except the stacks that land on the
# slice's own supply pins of the same net.
proc slice_supply_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcp_slice"} continue
    # the slices stand unmirrored, so a pin shape moves by the origin only
    if {[$inst getOrient] ne "R0"} { utl::error FLW 965 "[$inst getName] is placed [$inst getOrient], not R0" }
    lassign [$inst getOrigin] ox oy
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} continue
          lappend pins [list [$net getName] [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
            [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
        }
      }
    }
  }
  return $pins
}
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcp_slice"} { lappend slice_boxes [$inst getBBox] }
}
set slice_pins [slice_supply_pins $block]
set cut 0
set removed_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set inside ""
      foreach slice $slice_boxes {
        if {[$sbox xMin] >= [$slice xMin] && [$sbox xMax] <= [$slice xMax] &&
            [$sbox yMax] > [$slice yMin] && [$sbox yMin] < [$slice yMax]} {
          set inside $slice
        }
      }
      if {$inside eq ""} continue
      # a stack onto the slice's own supply pin of this net stays
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set on_pin 0
      foreach pin $slice_pins {
        lassign $pin pin_net x0 y0 x1 y1
        if {$pin_net eq $net_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on_pin 1; break }
      }
      if {$on_pin} continue
      # The M8 and M9 mesh over the slices stays whole, with its M8 to M9
      # vias: the first trim took those too (M9 straps and V8 over the
      # slices), and the slices, fed along M8 from their edges alone, read
      # 17.1% of drop on VDD at slice 3 in sign-off (run top-signoff-4).
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set bottom [[$via getBottomLayer] getName]
      } else {
        set bottom [[$sbox getTechLayer] getName]
      }
      if {$bottom in {M8 M9}} continue
      if {$bottom ne "M5" || [$sbox isVia]} {
        # vias and the M6 and M7 pads of the top straps' stacks
        odb::dbSBox_destroy $sbox
        incr removed_vias
        continue
      }
      set layer [$sbox getTechLayer]
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]] x0 y0 x1 y1 shape
      odb::dbSBox_destroy $sbox
      if {$y0 < [$inside yMin]} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 [$inside yMin] $shape
      }
      if {$y1 > [$inside yMax]} {
        odb::dbSBox_create $swire $layer $x0 [$inside yMax] $x1 $y1 $shape
      }
      incr cut
    }
  }
}
puts "pdn: $cut M5 straps cut back to the slices' edges, $removed_vias vias and pads of their stacks over the slices removed"
if {$cut == 0} {
  utl::error FLW 964 "no M5 strap crossed a slice, so the grid is not the one this step was written for"
}

# CHECKS
check_supplies $block

# SLICE M5 BLOCKAGES
# The slices are read without their M5 obstruction (see the slice abstract),
# so M5 is blocked over each slice here, once the grid has landed on the
# slices' supply pins. The blockage stops 0.3 um short of the north edge,
# where the slice pins lie.
set m5 [$tech findLayer M5]
set pin_strip [expr {round(0.3 * [$tech getDbUnitsPerMicron])}]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcp_slice"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $pin_strip}]
  incr blocked
}
if {$blocked != 4} {
  utl::error FLW 956 "M5 blocked over $blocked slices, expected 4"
}
puts "pdn: M5 blocked over $blocked slices"

# NORTH BAND OVER THE SLICES
# The band has no rows over the slices. Left open, its M2 to M4 drew the
# repeater hops that cross a slice (192 um of M2 on one, about 240 ps), so
# those layers are blocked there and the hops go up to M6. The south band
# keeps them, because the channel ports' buffers stand in it. The blockage
# runs to the die's edge: stopped at the core's, it left a 0.6 um strip
# where the router still laid 160 um of M2 along the die edge (run
# top-global-route-6).
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcp_slice"} continue
  set box [$inst getBBox]
  foreach name {M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] [$box yMax] [$box xMax] [$die yMax]
  }
}
puts "pdn: M2 to M4 blocked in the north band over the slices"

# SOUTH MARGIN UNDER THE SLICES
# Between the die's south edge and the core there are no rows, only the
# channel ports on M5, which reach their buffers in the band north-south.
# The router laid slice-crossing hops on M2 in that strip (run
# top-global-route-6), so M2 to M4 are blocked there under each slice; the
# band itself keeps its layers, with its east-west capacity cut (routing.tcl).
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcp_slice"} continue
  set box [$inst getBBox]
  foreach name {M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] [$die yMin] [$box xMax] [$core yMin]
  }
}
puts "pdn: M2 to M4 blocked in the south margin under the slices"

write_db $build/pdn.odb.tmp
file rename -force $build/pdn.odb.tmp $build/pdn.odb
