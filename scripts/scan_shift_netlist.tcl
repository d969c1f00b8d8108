read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fill and decaps carry no signal, so they are dropped from this
# session's copy of the block before the netlist is written.
set removed 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan_shift_netlist: [$block getName], $removed physical cells left out"

write_verilog $::env(SCAN_NETLIST)
