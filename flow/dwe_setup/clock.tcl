source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock_procs.tcl

read_db $results/3_place.odb
read_repair_libs
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree's branches run
# on M4 and M5 at about 20, so the estimate is taken from M5.
set_wire_rc -clock -layer M5

# TREE
# S4's leaves reached sinks up to 43 um apart (the stock cluster diameter is
# 50 um), and 33 clock pins saw up to 123.6 ps of slew at TT against 60 ps,
# such as the 11 sinks of clknet_3_2_0_u_cells.split_clk over 25 x 35 um.
# Clusters are held to 20 um.
size_clock_gates ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R
set banks [detach_macro_clock_gates clk]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -balance_levels -repair_clock_nets \
  -dont_use_dummy_load
# In S4 the mesh-row SRAM u_loader.buffer[0] shared its leaf with nine
# mesh_data port registers; its 29 fF made that BUFx8 take 78.6 ps, and the
# port registers' skew was 73.6 ps against 47.2. Each SRAM clock pin is
# driven by its own clock gate.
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
