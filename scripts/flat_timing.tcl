foreach name {FLAT_CORNER FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SPEF FLAT_PARASITICS
              FLAT_SDC FLAT_CLOCKS FLAT_REPORTS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set reports $::env(FLAT_REPORTS)
set platform_dir $::env(PLATFORM_DIR)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]

proc fail {message} {
  puts "flat_timing $::corner: FAIL, $message"
  exit 1
}

if {$corner ni {SS FF}} { fail "FLAT_CORNER must be SS or FF, not '$corner'" }
if {$mode ni {extracted estimated}} { fail "FLAT_PARASITICS must be extracted or estimated, not '$mode'" }
if {$clocks ni {propagated ideal}} { fail "FLAT_CLOCKS must be propagated or ideal, not '$clocks'" }
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} { fail "$name: no file $::env($name)" }
}

# The SPEF is read whatever the mode, so a missing one always stops the run.
# In extracted mode a placement estimate, which flat_views.tcl and
# flat_spef.py name *.estimated.spef, is refused as well.
if {$mode eq "extracted" && [string match *.estimated.spef $::env(FLAT_SPEF)]} {
  fail "$::env(FLAT_SPEF) holds estimated parasitics, not an extraction"
}
file mkdir $reports
set label [expr {$mode eq "extracted" ? "extracted parasitics" : "ESTIMATED parasitics (placement), not for sign-off"}]
puts "flat_timing $corner: $label, $clocks clocks"

# LIBRARIES
# One corner a session, because with several loaded OpenSTA mixes their
# clock latencies. The lists are the platform's WC and BC ones in every Vt.
# The platform silences these warnings with an openroad command, which sta
# spells suppress_msg.
suppress_msg 1212 1111
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$release
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -no_black_boxes dcp_top} message]} { fail "link: $message" }

set slices {}
foreach cell [get_cells * -filter "ref_name == dcp_slice"] { lappend slices [get_full_name $cell] }
set slices [lsort $slices]
if {[llength $slices] != 4} { fail "dcp_top holds [llength $slices] dcp_slice instances, not 4: $slices" }
puts "flat_timing $corner: slices [join $slices {, }]"

# PARASITICS
# flat_spef.py has joined every net that crosses a slice pin into one net of
# the top, because OpenSTA does not join SPEF pieces across hierarchy.
proc read_flat_spef {} {
  if {[catch {read_spef $::env(FLAT_SPEF)} message]} { fail "SPEF: $message" }
}
read_flat_spef

# CONSTRAINTS
# The top's SDC is read as sign-off reads it, after the parasitics, so that
# port delays count from the mean clock arrival with real wires. The SPEF is
# read again because OpenSTA times a load set after a SPEF wrongly until it
# is read again.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
sta::redirect_string_begin
set failed [catch {read_sdc $::env(FLAT_SDC)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} { fail "reading $::env(FLAT_SDC): $message" }
set unmatched [regexp -all -inline -line {^.*not found.*$} $log]
if {[llength $unmatched]} { fail "[llength $unmatched] SDC names match nothing in the flat netlist" }
read_flat_spef

# The top SDC derates only its own register file. The slice SRAMs get the
# same 10% as in the slice SDC, because they too have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ANNOTATION
# A driver without parasitics counts only where it has a load, since CTS
# dummy loads and unread ports have no wire. A net that crosses a slice pin
# must be annotated in full, up to every load on both sides.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { return 1 }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr loads }
    }
    $edges finish
  }
  return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $reports/annotation_$corner.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
  $annotation -> count listed partial partial_listed]} {
  fail "report_parasitic_annotation gave no counts, see $reports/annotation_$corner.rpt"
}
set unannotated {}
foreach name [split [string trim $listed] \n] {
  if {[loaded [string trim $name]]} { lappend unannotated [string trim $name] }
}

# Boundary nets are the top nets on slice pins and the port nets inside.
set boundary_nets [dict create]
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    dict set boundary_nets [get_full_name $pin] 1
    foreach net [get_nets -quiet -of_objects $pin] { dict set boundary_nets [get_full_name $net] 1 }
  }
}
set partial_drivers [regexp -all -inline -line {^ \S+$} $partial_listed]
if {[llength $partial_drivers] != $partial} {
  fail "report_parasitic_annotation counts $partial partially annotated drivers but lists [llength $partial_drivers]"
}
set partial_boundary {}
foreach name $partial_drivers {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set nets [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {![llength $nets]} { fail "partially annotated driver $name has no net" }
  if {[dict exists $boundary_nets [get_full_name [lindex $nets 0]]]} { lappend partial_boundary $name }
}
puts "flat_timing $corner: $count drivers without parasitics, [llength $unannotated] of them loaded;\
  $partial partially annotated, [llength $partial_boundary] of them on slice boundary nets"
if {$mode eq "extracted" && [llength $unannotated]} {
  fail "drivers without parasitics: [lrange $unannotated 0 9]"
}
if {[llength $partial_boundary]} {
  fail "slice boundary nets partially annotated, driven by: [lrange $partial_boundary 0 9]"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_log [string trim [sta::redirect_string_end]]
set channel [open $reports/check_setup_$corner.rpt w]
puts $channel $setup_log
close $channel
if {$setup_log ne ""} {
  puts [join [lrange [split $setup_log \n] 0 9] \n]
  fail "check_setup is not clean, see $reports/check_setup_$corner.rpt"
}

# SLACK BY CLOCK
# One path group per clock, beside the groups for set_max_delay paths, clock
# gates and asynchronous pins. Slack is read at every endpoint, because
# asking for every failing path takes hours when hold fails widely.
sta::worst_slack_cmd max
set endpoints [sta::endpoints]
foreach group [lsort [sta::path_group_names]] {
  if {$group eq "unconstrained"} continue
  foreach side {max min} check {setup hold} {
    set worst Inf
    set total 0.0
    set failing 0
    foreach pin $endpoints {
      set slack [sta::endpoint_slack $pin $group $side]
      if {$slack >= 1e20} continue
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst >= 1e20} continue
    puts [format "flat_timing %s: %-14s %s WNS %8.1f ps, TNS %10.1f ps, %d endpoints failing" \
      $corner $group $check $worst $total $failing]
  }
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $reports/hold_$corner.rpt

# SLICE BOUNDARY
# Paths through any pin of a slice copy, so from the top into a slice, out
# of one, and from one slice through the top into another.
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] in {input output}} { lappend boundary $pin }
  }
}
set crossing_wns {}
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { fail "no $check path crosses a slice boundary" }
  dict set crossing_wns $check [sta::time_sta_ui [[lindex $ends 0] slack]]
  puts "flat_timing $corner: worst $check paths across a slice boundary"
  foreach end $ends {
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    puts [format "flat_timing %s:   %8.1f ps  %s -> %s" $corner [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]]]
  }
  report_checks -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $reports/crossing_${check}_$corner.rpt
}

# CLOCK BALANCE
# Late arrivals of the rising clock edge at register clock pins, top and
# slices apart, since the top's tree is balanced to the slices' insertion
# delay. Only clock paths count, because a gated pin also carries the
# enable's data arrival. With ideal clocks these arrivals still hold the
# wire delays of the unbuffered clock nets, so nothing is shown.
proc clock_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return $latest
}

foreach clock [expr {$clocks eq "propagated" ? [all_clocks] : {}}] {
  set clock [get_name $clock]
  set arrivals {top {} slices {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [clock_arrival $pin $clock]
    if {$arrival eq ""} continue
    set owner top
    foreach slice $slices {
      if {[string first $slice/ [get_full_name $pin]] == 0} { set owner slices }
    }
    dict lappend arrivals $owner $arrival
  }
  dict for {owner values} $arrivals {
    if {![llength $values]} continue
    puts [format "flat_timing %s: %s arrival at %d %s register pins, min %.1f, mean %.1f, max %.1f ps" \
      $corner $clock [llength $values] $owner [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}

# SUMMARY
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
puts [format "flat_timing %s setup_wns=%.4f hold_wns=%.4f setup_tns=%.4f hold_tns=%.4f crossing_setup_wns=%.4f crossing_hold_wns=%.4f unit=ns parasitics=%s clocks=%s %s" \
  $corner [expr {$setup_wns / 1000}] [expr {$hold_wns / 1000}] [expr {$setup_tns / 1000}] [expr {$hold_tns / 1000}] \
  [expr {[dict get $crossing_wns setup] / 1000}] [expr {[dict get $crossing_wns hold] / 1000}] $mode $clocks $verdict]
if {$verdict ne "PASS"} { exit 1 }
