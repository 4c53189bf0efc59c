source [file dirname [info script]]/../$::env(DESIGN)/setup.tcl
source $flow_dir/common/clock_procs.tcl
# A level's options for the route stages alone stand in
# flow/LEVEL/route_options.tcl, so that setting one redoes routing and not the
# stages before it.
if {[file exists $flow_dir/$design/route_options.tcl]} {
  source $flow_dir/$design/route_options.tcl
}
set_thread_count $::env(ROUTE_THREADS)
set step $::env(ROUTE_STEP)

read_db $results/[dict get {global 4_clock.odb detail 5_1_global.odb} $step]
read_repair_libs
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# A level may let legalization move cells farther than the default.
set legalize [expr {[info exists max_displacement] ? [list -max_displacement $max_displacement] : {}}]

# DETAILED ROUTE
if {$step eq "detail"} {
  # A level may end the router earlier and leave its last markers to the ECO
  # stage, which routes the marked nets again.
  set end_iter [expr {[info exists route_end_iter] ? $route_end_iter : 64}]
  detailed_route -output_drc $results/reports/5_route_drc.rpt -droute_end_iter $end_iter -verbose 1
  write_db $results/5_2_route.odb
  exit
}

# GLOBAL ROUTE
# M2 carries the pin access of the dense rows, so it keeps more room than the
# layers above. A level may set its own adjustments.
set route_top_layer [lindex [split $signal_layers -] end]
if {![info exists route_adjustments]} {
  set route_adjustments [list M2 0.5 M3-$route_top_layer 0.3]
}
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $results/reports/5_global_congestion.rpt
estimate_parasitics -global_routing
write_clock_reports $results/reports/5_global_before_repair.rpt

# REPAIR
# The resizer legalizes its own long-wire buffers with the default distance,
# which at the top cannot take a buffer off a partition (DPL-0036). That
# error is caught, the buffers are legalized with the level's distance, and a
# level may ask for a second pass to mend what the moved buffers broke.
# A level may also repair slew and capacitance, and setup, with a margin
# for the detours and layers of the detailed route (at the top, run T5 went
# from 74 slew pins over the limit at global route to 214 at sign-off, and
# from +2.0 ps of setup to -55.8 ps).
set design_passes [expr {[info exists repair_design_passes] ? $repair_design_passes : 1}]
set design_margins [expr {[info exists route_design_margins] ? $route_design_margins : {}}]
set setup_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : 0}]
for {set pass 0} {$pass < $design_passes} {incr pass} {
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_design {*}$design_margins} message]} {
    utl::warn FLW 60 "repair_design: $message"
  }
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement {*}$legalize
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Each move is routed again before it is timed, so setup repair here takes
# only the worst tenth of the failing endpoints.
repair_timing -setup -repair_tns 10 -setup_margin $setup_margin
set hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : 10}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement {*}$legalize
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
write_clock_reports $results/reports/5_global.rpt

global_connect
check_placed_design
write_db $results/5_1_global.odb
