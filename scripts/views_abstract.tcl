source [file dirname [info script]]/../flow/dwe_top/setup.tcl
set corner $::env(CORNER)
set view [dict get {ss slow tt typical ff fast} $corner]
set out_dir $::env(OUT_DIR)

read_db $results/6_final.odb
read_platform_libs $corner
read_partition_libs $corner
source $platform_dir/setRC.tcl

# The clock ports' driving cells would be counted into every arc of the
# model, so the views are written from a copy of the SDC without drivers.
set channel [open $::env(SDC_DIR)/$design.func.sdc]
set text [read $channel]
close $channel
file mkdir $out_dir/logs
set copy $out_dir/logs/$design.$view.sdc
set channel [open $copy w]
puts $channel [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
close $channel
set ::clock_tree_built 1
read_checked_sdc $copy
set_propagated_clock [all_clocks]

read_spef $results/6_final.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
