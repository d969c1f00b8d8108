# SLOW AND FAST CORNERS
# The releases are those that the platform lists. Its fast SIMPLE RVT view
# is a newer release whose XOR and half-adder arcs differ from the slow
# one's, so the warnings about arcs missing between corners are silenced.
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] name release
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_${tag}_nldm_$release
    }
  }

  # The SRAM has a typical view only, so both corners read it and the SDC derates it.
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
}
