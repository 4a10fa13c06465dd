# Floorplan and placement settings

# Floorplan
set utilization 0.53
set aspect 1.4
set core_margin 2.16
set macro_halo 2.0
set north_band 40.0
set register_file_column 18.0
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 16

# Placement
set place_density 0.62
