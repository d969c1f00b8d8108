set build $::env(TOP_BUILD)
source $::env(PROJECT_ROOT)/flow/dcp_top/checks.tcl
source $::env(PROJECT_ROOT)/flow/dcp_top/corners.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $build/finish
file mkdir $out
set block [ord::get_db_block]

# SLICE ABSTRACT
# The body of the slice's M5 obstruction, which the top's routers read as
# blockages, goes back into the slice master. It is taken from the M4
# obstruction, which covers the same outline, and ends 0.3 um below the
# north edge, as in the slice abstract; the slice's own shapes in that strip
# came in with the routers' view. The finished database then carries the
# hand-off abstract.
set m5 [[ord::get_db_tech] findLayer M5]
set master [[ord::get_db] findMaster dcp_slice]
set pin_strip [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set outline ""
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > $pin_strip} {
    utl::error FLW 971 "dcp_slice already has an M5 body obstruction"
  }
  if {[[$box getTechLayer] getName] eq "M4"} { set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
if {$outline eq ""} { utl::error FLW 972 "dcp_slice has no M4 obstruction to copy" }
lset outline 3 [expr {[lindex $outline 3] - $pin_strip}]
odb::dbBox_create $master $m5 {*}$outline
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "finish: M5 obstruction restored in dcp_slice, $removed blockages removed"

# HAND-OFF VIEWS
write_db $out/dcp_top.odb.tmp
write_def $out/dcp_top.def
write_verilog $out/dcp_top.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/dcp_top.spef
read_spef -corner slow $out/dcp_top.spef
read_spef -corner fast $out/dcp_top.spef

# REPORTS
report_corners "routed"
report_top_paths finish

file rename -force $out/dcp_top.odb.tmp $out/dcp_top.odb
