source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock_procs.tcl

read_db $results/3_place.odb
read_repair_libs
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
# at 19, so the estimate is taken from M5.
set_wire_rc -clock -layer M5

# TREE
# In L7 bank 3's clock pin hung on a register leaf 24 um away and came 44 ps
# after the fill registers that write it, and two write-data pins missed the
# SRAM's 50 ps hold by up to 6.7 ps at FF after the ECO stage. Each bank's
# clock gate stands where L8 gave the bank a clock buffer of its own.
size_clock_gates ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R
set banks [detach_macro_clock_gates clk]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
attach_macro_clock_gates $banks
detailed_placement

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_reports $results/reports/4_clock_before_repair.rpt

# REPAIR
# Global routing reads the worst paths slower than the placement estimate,
# so setup is first repaired with a margin.
repair_timing -setup -setup_margin 30 -repair_tns 100

# Hold inside a partition reads a few ps worse in flat timing than alone, so
# the margin covers that.
set hold_margin 12
repair_clock_timing $hold_margin
detailed_placement
check_placement -verbose
write_clock_reports $results/reports/4_clock.rpt

global_connect
check_placed_design
write_db $results/4_clock.odb
