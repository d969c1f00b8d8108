foreach name {FLAT_ODB FLAT_OUT FLAT_PARASITICS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "flat_views: set $name" }
}
set odb $::env(FLAT_ODB)
set out $::env(FLAT_OUT)
set mode $::env(FLAT_PARASITICS)
set platform_dir $::env(PLATFORM_DIR)
if {$mode ni {extracted estimated}} {
  error "flat_views: FLAT_PARASITICS must be extracted or estimated, not '$mode'"
}
if {![file exists $odb]} {
  error "flat_views: no database $odb"
}
file mkdir [file dirname $out]
set spef [expr {$mode eq "extracted" ? "$out.spef" : "$out.estimated.spef"}]
file delete $out.v $spef

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] name release
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_SS_nldm_$release
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

read_db $odb
set block [ord::get_db_block]
puts "flat_views: [$block getName] from $odb"

# NETLIST
# Taps, fill and decap have no Liberty view and no signal pin, so they are
# left out. A logic cell without a view would drop out of the flat timing
# unseen, so it stops the run instead. The slice blocks in the top have no
# view here and stay in the netlist by name.
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
set unknown {}
dict for {name master} $used {
  if {[$master isBlock] || [llength [get_lib_cells -quiet */$name]]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {$signal} {
    lappend unknown $name
  } else {
    lappend physical $name
  }
}
if {[llength $unknown]} {
  error "flat_views: logic cells without a Liberty view: [lrange $unknown 0 9]"
}
write_verilog -remove_cells $physical $out.v.tmp

# PARASITICS
# Extraction needs detailed routing. Before it only the placement estimate
# exists, which is written as a SPEF of the same form under its own name.
source $platform_dir/setRC.tcl
if {$mode eq "extracted"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  if {$routed == 0} {
    error "flat_views: $odb has no detailed routing to extract, use FLAT_PARASITICS=estimated before routing"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.tmp
} else {
  if {[info exists ::env(FLAT_SIGNAL_LAYERS)] && $::env(FLAT_SIGNAL_LAYERS) ne ""} {
    set_wire_rc -signal -layers $::env(FLAT_SIGNAL_LAYERS)
  }
  # The clock wire model reaches only nets of propagated clocks, so the
  # level's SDC is read with its tree taken as built.
  if {[info exists ::env(FLAT_CLOCK_LAYER)] && $::env(FLAT_CLOCK_LAYER) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_LEVEL_SDC)
    set_wire_rc -clock -layer $::env(FLAT_CLOCK_LAYER)
  }
  estimate_parasitics -placement -spef_file $spef.tmp
}
if {![file exists $spef.tmp] || [file size $spef.tmp] == 0} {
  error "flat_views: no SPEF written for $odb"
}

file rename -force $out.v.tmp $out.v
file rename -force $spef.tmp $spef
puts "flat_views: $out.v and $spef"
