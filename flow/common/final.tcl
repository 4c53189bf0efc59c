source [file dirname [info script]]/../$::env(DESIGN)/setup.tcl

read_db $results/5_3_eco.odb
read_platform_libs ss
if {[info procs read_partition_libs] ne ""} {
  read_partition_libs ss
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# FILL
# Fillers have no pins and only touch the rails, so they go in after routing.
# The placer matches each gap's threshold implant, so every flavor is given.
set fillers [concat {*}[lmap flavor $threshold_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

# NAMES
# insert_buffer numbers a buffer and its new net alike, so a clock branch's
# buffer and net can share a name, which a Verilog netlist does not allow
# (the top's clk_branch_* in T5). Such a net is renamed; its wires stay.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
utl::info FLW 70 "$renamed nets renamed apart from instances"

# VIEWS
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $tap_master $fillers] $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# PARASITICS
# The kit has one extraction rule set, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
