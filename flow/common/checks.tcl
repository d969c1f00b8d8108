# CONSTRAINTS
# OpenSTA only warns when an SDC name matches nothing, so the warning is
# caught here and made fatal.
proc read_checked_sdc {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 901 "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*STA-0\d+.*not found.*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 902 "[llength $unmatched] constraint(s) in $sdc match nothing:\n[join $unmatched \n]"
  }
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    utl::error FLW 903 "check_setup is not clean:\n$log"
  }
  puts "check_constrained: clean"
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 904 "illegal macro placement:\n[join $faults \n]"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# SUPPLIES
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 905 "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      utl::error FLW 906 "supply net $net fails check_power_grid: $message"
    }
  }
  puts "check_supplies: every supply pin on VDD or VSS, both grids connected"
}
