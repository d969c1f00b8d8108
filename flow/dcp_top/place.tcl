set build $::env(TOP_BUILD)
source $::env(PROJECT_ROOT)/flow/dcp_top/checks.tcl
read_db $build/pdn.odb
source $::env(PROJECT_ROOT)/flow/dcp_top/libraries.tcl
read_sdc_strict $::env(TOP_SDC)
check_constrained

# The functional SDC holds scan_en and test_mode at 0, which leaves their nets
# to the four slices unrepaired. They are freed here so that repair buffers
# them for the shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(TOP_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# WIRE MODEL
# The platform's signal wire estimate fits flat blocks routed mostly on M2
# and M3. Here every long net crosses the slices on M6 and M7, where nothing
# else can run, and short nets hardly feel resistance, so the estimate is
# taken from M4 to M7.
set_wire_rc -signal -layers {M4 M5 M6 M7}

# GLOBAL PLACEMENT
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
remove_buffers
buffer_ports
global_placement -timing_driven -density 0.60
estimate_parasitics -placement

# REPAIR AND LEGALIZATION
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# The first repair puts repeaters over the slices, where no row exists, and
# legalization moves them out to the bands and channels. Slew and timing are
# repaired again on the legal placement, and slew once more after timing
# repair, which unbuffers some long nets.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/place.odb.tmp
file rename -force $build/place.odb.tmp $build/place.odb
