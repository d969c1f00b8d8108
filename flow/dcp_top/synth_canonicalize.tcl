# Slice instances carry their default parameters from the black box. They
# are dropped, because OpenROAD's netlist reader takes no parameters on a
# macro instance.
set dump [tee -q -s result.string dump t:dcp_slice]
foreach entry [lsort -unique [regexp -all -inline {parameter \\\S+} $dump]] {
  setparam -unset [lindex $entry 1] t:dcp_slice
}
