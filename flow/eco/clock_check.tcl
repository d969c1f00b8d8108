# SLICE B0: CLOCK PIN CHECK
# Sign-off holds clock pins to 60 ps at the typical corner. B0 keeps the A0
# clock tree (its cells, places and sinks are frozen), so the clock-leaf
# split of the A0 slice cannot run again here, but the B0 rounds route every
# wire again, and a leaf's wire can come out longer. This step reads the B0
# slice at TT with its extracted parasitics and fails if any clock pin is
# over 60 ps, listing each pin, its leaf and the leaf's driver. It writes
# only its report.
set platform_dir $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
set limit_ps 60.0
source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $platform_dir/liberty_suppressions.tcl

foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_TT_nldm_$release
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_db $::env(ECO_START)
set block [ord::get_db_block]
if {[$block getName] ne "dcp_slice"} {
  utl::error FLW 1042 "$::env(ECO_START) holds [$block getName], not dcp_slice"
}
set ::clock_tree_built 1
read_checked_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set pins [get_pins -hierarchical */CLK]
if {[llength $pins] == 0} { utl::error FLW 1043 "no clock pin found" }
set over {}
set worst 0.0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} { utl::error FLW 1044 "no transition at [get_full_name $pin]" }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit_ps} { lappend over [list $pin $slew] }
}
set channel [open $out/clock_check.txt w]
foreach entry [lsort -real -decreasing -index 1 $over] {
  lassign $entry pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver "none"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])" }
  }
  puts $channel [format "%s %.1f ps, leaf %s, driver %s" [get_full_name $pin] $slew [$net getName] $driver]
}
close $channel
puts [format "clock_check: %d clock pins, %d over %.0f ps at TT, worst %.1f ps" \
  [llength $pins] [llength $over] $limit_ps $worst]
if {[llength $over]} {
  utl::error FLW 1045 "[llength $over] clock pins over $limit_ps ps at TT (see $out/clock_check.txt)"
}
