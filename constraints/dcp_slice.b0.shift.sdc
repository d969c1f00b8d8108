# A0 CONSTRAINTS
# The A0 file is read unchanged, so B0 differs from it only in the limits below.
source [file join [file dirname [info script]] dcp_slice.shift.sdc]

# B0 LIMITS
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 95 [current_design]
