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
