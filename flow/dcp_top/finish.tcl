set build $::env(TOP_BUILD)
source $::env(PROJECT_ROOT)/flow/dcp_top/checks.tcl
read_db $build/route.odb
source $::env(PROJECT_ROOT)/flow/dcp_top/corners.tcl
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set final $build/final
file mkdir $final

# HAND-OFF VIEWS
write_db $final/dcp_top.odb.tmp
write_def $final/dcp_top.def
write_verilog $final/dcp_top.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/dcp_top.spef
read_spef -corner slow $final/dcp_top.spef
read_spef -corner fast $final/dcp_top.spef

# REPORTS
report_corners "routed"
report_top_paths final

file rename -force $final/dcp_top.odb.tmp $final/dcp_top.odb
