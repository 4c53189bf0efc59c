set design dwe_setup
set results $::env(BUILD_DIR)/$design
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
source $flow_dir/common/procs.tcl
set_thread_count 4

# FLOORPLAN
set utilization 0.52                ;# cells and taps over the core less the row buffers
set core_margin 2.16
set core_height 90.72               ;# the lane's, so that the top's upper row is even
set macro_halo 2.16
set buffer_channel 10.8             ;# between the first and second row buffer, pins on both sides
set buffer_orientations {MY R0 MY}  ;# west to east; the pins of R0 are on its west edge

# PINS
set spine_layer M5
set spine_pitch 0.192
set mesh_layer M4
set mesh_pitch 0.288

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

# PLACEMENT
set place_density 0.65
set random_seed 42
