set design dwe_lane
set results $::env(BUILD_DIR)/$design
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
source $flow_dir/common/procs.tcl
set_thread_count 4

# FLOORPLAN
set utilization 0.44                ;# cells and taps over the core less the banks
set core_margin 2.16                ;# a common multiple of the row and the M4 track
set north_band 6.48                 ;# rows above the bank columns for the spine-face registers
set macro_halo 2.16
# Stacked banks stand this far apart. Abutted, the upper bank's lowest pin
# (rd_out[0], 48 nm above its edge) faced the lower bank's M4 blockage, and
# the router left an M4 spacing marker there in every run (L4, L6). A common
# multiple of the row and the M4 track, taken from the north band, so that
# the outline and the pins stay where they are.
set bank_gap 2.16
set bank_master fakeram_256x64

# PINS
set spine_layer M5
set spine_pitch 0.24
set fill_layer M4
set fill_pitch 0.288

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.60
set random_seed 42
