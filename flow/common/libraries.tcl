# SLOW CORNER VIEWS
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
