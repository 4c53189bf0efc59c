source [file dirname [info script]]/setup.tcl

read_platform_lefs
read_platform_libs ss
read_verilog $results/1_synth.v
link_design $design
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc

# CORE SIZE
# The width gives the target utilization, but never less than the north row
# (row buffers, channel and halo) or the spine face, each half of which holds
# one group of pins.
set buffers [block_instances]
if {[llength $buffers] != 3} {
  utl::error FLW 11 "expected three row buffers, found [llength $buffers]"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master [[lindex $buffers 0] getMaster]
set buffer_width [expr {double([$master getWidth]) / $dbu}]
set buffer_height [expr {double([$master getHeight]) / $dbu}]

set west_group [concat [bterm_names fp_*] credit_return]
set east_group [concat rst_n [bterm_names scan_*] [bterm_names cfg_*]]

set area_width [core_width [standard_cell_area] [expr {3 * $buffer_width * $buffer_height}] \
  $core_height $utilization]
set buffer_row [expr {3 * $buffer_width + $buffer_channel + $macro_halo}]
set pin_row [expr {2 * max([llength $west_group], [llength $east_group]) * $spine_pitch}]
set core_width [expr {ceil(max($area_width, $buffer_row, $pin_row) / $site_width) * $site_width}]
if {$core_width > $area_width + $site_width} {
  utl::warn FLW 12 [format "core widened from %.1f to %.1f um for the row buffers and pins" \
    $area_width $core_width]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROW BUFFERS
# Along the north edge, flush with the west edge of the core. The first two
# face each other across a channel, and the third faces east into the open
# rows. No register may stand beside the buffers on two sides of them: a
# clock net that joins such registers must run round the buffers, since M4
# is blocked over them and M5 runs north-south. In S6 the mesh loader's
# column west of the buffers and the cells in the channel shared tree nets
# with registers east of the buffers, and global route gave those nets up to
# four times their estimated length (registers 125 to 141 ps late in S6e).
set core [[ord::get_db_block] getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu - $buffer_height}]
set first $west
set second [expr {$first + $buffer_width + $buffer_channel}]
set third [expr {$second + $buffer_width}]
foreach buffer $buffers x [list $first $second $third] orientation $buffer_orientations {
  place_macro -macro_name [$buffer getName] -orientation $orientation -location [list $x $north]
}

# CHANNEL BLOCKAGE
# The channel carries the pins of the first two buffers, and global
# placement puts no cell there. The blockage is soft, because the tie cells
# of the buffers' unused inputs are placed at their pins.
set block [ord::get_db_block]
set channel [odb::dbBlockage_create $block \
  [expr {round(($first + $buffer_width) * $dbu)}] [expr {round($north * $dbu)}] \
  [expr {round($second * $dbu)}] [$core yMax]]
$channel setSoft

# SPINE FACE PINS
# The dispatcher sits at the west end of the spine, so the footprints leave
# from the west half of the south edge.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $spine_layer -location [list $middle 0] -force_to_die_boundary
place_pin_row $west_group $spine_layer south \
  [expr {$middle - [llength $west_group] * $spine_pitch}] $spine_pitch
place_pin_row $east_group $spine_layer south [expr {$middle + $spine_pitch}] $spine_pitch

# MESH PINS
# On the west edge below the row buffers, where the mesh loader stands.
set mesh [bterm_names mesh_*]
set mesh_middle [expr {(double([$core yMin]) / $dbu + $north - $macro_halo) / 2}]
set mesh_start [expr {$mesh_middle - [llength $mesh] * $mesh_pitch / 2}]
place_pin_row $mesh $mesh_layer west $mesh_start $mesh_pitch

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/pdn.tcl

write_floorplan_report $results/reports/2_floorplan.rpt
write_db $results/2_floorplan.odb
