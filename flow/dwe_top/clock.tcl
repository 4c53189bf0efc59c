source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock_procs.tcl

read_db $results/3_place.odb
read_repair_libs
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK WIRES
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# Left on the tree, the partitions' clock pins were balanced with an insertion
# delay of the tree builder's own reckoning, and the top's registers came 260 ps
# after the lanes' registers (5,044 hold buffers and RSZ-0060). The pins are
# taken off here and hang on a trunk of their own below.
set partition_clocks [detach_macro_clocks clk]

# TREE
size_clock_gates ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R
# In T5 one leaf (net5996) held eight registers over 126 um of the spine,
# from u_dispatch.lane_valid[7] at x = 281 um to x = 344 um, behind a
# long-wire buffer, and its clock pins took 120 ps of slew at TT against
# 60 ps (31 pins). Clusters are now held to 20 um across, as in setup.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets -dont_use_dummy_load

# The tree builder puts buffers over the partitions, up to a lane's height
# from the nearest row.
detailed_placement -max_displacement $max_displacement

set ::clock_tree_built 1
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER LATENCY
proc register_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set register_latency [register_latency]
utl::info FLW 50 [format "mean clock latency of the top's registers %.1f ps" $register_latency]

# PARTITION LATENCY
# A partition's registers sit between the two clock tree paths of its slow
# view, so its pin is aimed at the top's mean latency less their middle.
proc partition_insertion {partition} {
  set channel [open $::env(BUILD_DIR)/$partition/${partition}_slow.lib]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern ${kind}_clock_tree_path
    append pattern {;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $text match value]} {
      utl::error FLW 51 "no $kind clock tree path in the slow view of $partition"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# TRUNK
# The trunk starts beside the clock port and runs east along the spine, with a
# stage at each partition clock pin. Pins less than 30 um apart share a stage.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x spine_y
set spine_y [ord::dbu_to_microns $spine_y]

set pins {}
foreach entry $partition_clocks {
  set iterm [lindex $entry 0]
  $iterm connect $port_net
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [ord::dbu_to_microns $x] [$iterm getInst]]
}
set pins [lsort -real -index 0 $pins]
estimate_parasitics -placement

set stages [list [list 5.0 {}]]
foreach entry $pins {
  lassign $entry x inst
  lassign [lindex $stages end] stage_x stage_insts
  if {[llength $stage_insts] > 0 && $x - $stage_x < 30.0} {
    lset stages end 1 [concat $stage_insts [list $inst]]
  } else {
    lappend stages [list $x [list $inst]]
  }
}

# Buffers and their nets get names of different stems: insert_buffer numbers
# a buffer and its new net alike, and where the two names were equal, the
# ECO stage's SPEF (which names nodes net:N) was read onto the instance, so
# that T10's trunk and branch nets lost their wires' delay there (u_lane3/clk
# 235 ps on the routes against 455 ps estimated at SS) and the stage read
# -65.8 ps of hold at the lanes' outputs that was not there.
set net_name [$port_net getName]
set index 0
foreach stage $stages {
  set loads {}
  foreach later [lrange $stages $index end] {
    foreach inst [lindex $later 1] {
      lappend loads [get_pins [$inst getName]/clk]
    }
  }
  insert_buffer -net $net_name -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [lindex $stage 0] $spine_y] -buffer_name clk_trunk_$index -net_name clk_trunk_net_$index
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  $net setSigType CLOCK
  set net_name [$net getName]
  incr index
}
estimate_parasitics -placement

# ROOT DELAY
# The trunk's last stage can arrive later than its target. The register tree
# then gets buffers at its root until the latest pin is on target.
set tree_inputs {}
foreach iterm [$port_net getITerms] {
  if {![string match clk_trunk_* [[$iterm getInst] getName]]} {
    lappend tree_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set added 0
while {$added < 12} {
  set excess -1e9
  foreach entry $pins {
    set inst [lindex $entry 1]
    set target [expr {$register_latency - [partition_insertion [[$inst getMaster] getName]]}]
    set excess [expr {max($excess, [get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $target)}]
  }
  if {$excess < 6.0} {
    break
  }
  set tree_net [[sta::sta_to_db_pin [lindex $tree_inputs 0]] getNet]
  insert_buffer -net [$tree_net getName] -load_pins $tree_inputs -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list 5.0 $spine_y] -buffer_name clk_root_delay_$added -net_name clk_root_delay_net_$added
  [[sta::sta_to_db_pin [lindex $tree_inputs 0]] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set register_latency [register_latency]
  incr added
}
utl::info FLW 53 [format "%d buffers at the register tree's root, mean latency %.1f ps" $added $register_latency]

# BRANCH DELAY
# Each branch gets buffers at its pin until the partition's registers reach
# the top's.
foreach entry $pins {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set target [expr {$register_latency - [partition_insertion [[$inst getMaster] getName]]}]
  set pin [get_pins $name/clk]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] $spine_y]
  set added 0
  while {[get_property $pin arrival_max_rise] < $target - 6.0 && $added < 24} {
    set net [[[$inst findITerm clk] getNet] getName]
    insert_buffer -net $net -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -location $location \
      -buffer_name clk_branch_${name}_$added -net_name clk_branch_net_${name}_$added
    [[$inst findITerm clk] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 52 [format "%s clock pin %.1f ps for %.1f ps, %d branch buffers" $name \
    [get_property $pin arrival_max_rise] $target $added]
}
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# PORT REGISTERS
# Sign-off holds each port register's clock within 47.15 ps of the mean of
# the registers. In T5 three of 351 were farther, the worst the skid register
# u_miss_arbiter.skid_full, 57.5 ps early at SS on an eight-sink leaf beside
# the tree's branch point. A port register (one that a path from an input
# ends on, or a path to an output starts from) that comes more than 20 ps
# early gets buffers in front of its clock pin, at most three, until it is
# within 20 ps; one that comes more than 20 ps late is reported.
proc port_registers {} {
  set names {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$pin ne "NULL"} {
      dict set names [[$pin getInst] getName] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![catch {sta::sta_to_db_pin [get_property $path_end startpoint]} pin] && $pin ne "NULL"} {
      dict set names [[$pin getInst] getName] 1
    }
  }
  return $names
}
# Clock pins of clk's registers by instance; clock gates and partitions are
# not registers here.
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set clock_pins [$inst getName] $pin
  }
}
set register_latency [register_latency]
set late 0
set added 0
# Early port registers take their buffers in rounds, one buffer for each
# register a round and one parasitic estimate of the top after each round
# (T9 estimated after every one of its 510 buffers, and the stage took
# 3,839 s against T8's 1,021 with 93).
set pending {}
foreach name [dict keys [port_registers]] {
  if {![dict exists $clock_pins $name]} {
    continue
  }
  set pin [dict get $clock_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $register_latency + 20.0} {
    utl::info FLW 55 [format "port register %s clocked %.1f ps after the mean" $name [expr {$arrival - $register_latency}]]
    incr late
    continue
  }
  if {$arrival < $register_latency - 20.0} {
    dict set pending $name [list $pin $arrival 0]
  }
}
set early [dict size $pending]
set done {}
for {set round 0} {$round < 3 && [dict size $pending] > 0} {incr round} {
  dict for {name entry} $pending {
    lassign $entry pin before count
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [[$iterm getNet] getName] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_port_delay_$added -net_name clk_port_delay_net_$added
    [$iterm getNet] setSigType CLOCK
    incr added
    dict set pending $name [list $pin $before [expr {$count + 1}]]
  }
  estimate_parasitics -placement
  set next {}
  dict for {name entry} $pending {
    lassign $entry pin before count
    if {[get_property $pin arrival_max_rise] < $register_latency - 20.0 && $round < 2} {
      dict set next $name $entry
    } else {
      dict set done $name $entry
    }
  }
  set pending $next
}
dict for {name entry} $done {
  lassign $entry pin before count
  set arrival [get_property $pin arrival_max_rise]
  utl::info FLW 56 [format "port register %s clocked %.1f ps before the mean, %.1f ps after %d buffers" \
    $name [expr {$register_latency - $before}] [expr {$register_latency - $arrival}] $count]
}
utl::info FLW 57 [format "mean register latency %.1f ps; %d port registers early, %d late; %d delay buffers" \
  $register_latency $early $late $added]
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
write_clock_reports $results/reports/4_clock_before_repair.rpt

# REPAIR
repair_timing -setup -setup_margin 30 -repair_tns 100

# Shift paths run from each flop straight into the next one's scan input, so
# hold is repaired with the scan enable free. The top's 3,900 scan flops took
# about 5,000 hold buffers, the resizer's default limit of a fifth of the
# instances, so the limit is raised.
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $max_displacement
check_placement -verbose
write_clock_reports $results/reports/4_clock.rpt

global_connect
check_placed_design
write_db $results/4_clock.odb
