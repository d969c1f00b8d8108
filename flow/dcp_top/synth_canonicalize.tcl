# Slice instances carry their default parameters from the black box. They
# are dropped, because OpenROAD's netlist reader takes no parameters on a
# macro instance.
set dump [tee -q -s result.string dump t:dcp_slice]
foreach entry [lsort -unique [regexp -all -inline {parameter \\\S+} $dump]] {
  setparam -unset [lindex $entry 1] t:dcp_slice
}

# REGISTER NAMES
# Unpacked arrays arrive as memories. Left to the synthesis script, the
# counter arrays are widened to two words of 128 bits, and the read pointers
# of the tracker's response and read-out queues are folded into synchronous
# read ports and rebuilt under other names. Mapping the memories here gives
# one register per array element under its RTL name.
yosys proc
memory_collect
memory_map
