# LIBRARY
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# FLOORPLAN
set core_utilization 0.52
set core_aspect 1.5
set repair_growth 1.15            ;# cell area added by repair through routing
set die_margin 1.08
set macro_halo 2.0
set sram_gap 1.08                 ;# between the two ways of a column
set short_row_limit 14.0

# TAPS
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set vertical_track_offset 0.012
set vertical_track_pitch 0.048
set channel_ports {rd_* dw_* dir_*}

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

# SCAN
set scan_chains 4

# PLACEMENT
set place_density 0.62
