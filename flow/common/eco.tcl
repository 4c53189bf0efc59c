source [file dirname [info script]]/../$::env(DESIGN)/setup.tcl
source $flow_dir/common/clock_procs.tcl
source $flow_dir/common/sliver_pins.tcl
# A level's options for this stage alone stand in flow/LEVEL/eco_options.tcl,
# so that setting one redoes this stage and not the stages before it.
if {[file exists $flow_dir/$design/eco_options.tcl]} {
  source $flow_dir/$design/eco_options.tcl
}
set_thread_count $::env(ROUTE_THREADS)

# ROUNDS
# A level may run this stage twice (flow.mk). The second round reads the
# first's routed database and the extraction of its routes, repairs what the
# first round's route took back (T12: hold +6.0 ps before the top's full
# reroute and -11.4 ps after it, a driver that the new routes put over its
# slew limit, clock pins still over it), and routes again only the nets that
# it changes. Round 1 reads the detailed route stage's database.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set eco_input_spef [expr {[info exists ::env(ECO_INPUT_SPEF)] ? $::env(ECO_INPUT_SPEF) : "5_3_eco_input"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco"}]
set eco_drc_input [expr {$eco_round == 1 ? "5_route_drc" : "${eco_input}_drc"}]
utl::info FLW 107 "ECO round $eco_round: $eco_input.odb with $eco_input_spef.spef to $eco_output.odb"

read_db $results/$eco_input.odb
read_repair_libs
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# A level may let legalization move cells farther than the default.
set legalize [expr {[info exists max_displacement] ? [list -max_displacement $max_displacement] : {}}]

global_route -start_incremental

proc net_pin_names {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# PORT BUFFERS
# Every input that switches must meet a buffer first. Placement buffers only
# the ports whose nets it repairs, so the rest get one here, at the pin.
set block [ord::get_db_block]
set touched {}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered || [llength [$net getITerms]] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_port_$count \
    -net_name eco_port_net_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  lappend touched [$net getName] eco_port_net_$count
  incr count
}
utl::info FLW 40 "$count input ports buffered"

# SLEW AND CAPACITANCE
# Buffers that legalization moved away from their nets, and the route's
# detours, leave slews over the limit after global route (74 pins at the
# top in T5, up to 523 ps), so repair_design runs again on the extracted
# routes. Its new buffers move in legalization, and a resized cell has new
# pin shapes, so the nets of both lose their wires below.
set movable {}
# The routes' parasitics come from eco_extract.tcl, in a session of its own
# (extraction in this one would rewrite the wires). Nets that the repairs
# change are estimated from placement, so that source is set first.
# Each corner reads the SPEF by name: read once for two corners, the fast
# corner's hold read about 6 ps away from sign-off's.
estimate_parasitics -placement
# The SDC counts port budgets from a register whose clock arrival is nearest
# the mean (at_mean_arrival), chosen on the parasitics loaded when it is read.
# Read before the SPEF, as above, it chose a register by placement estimates,
# and the top's flow then read setup 18 to 28 ps away from sign-off's, which
# reads the SPEF first (T12's round 1 output: flow +16.0 and -12.4 ps,
# sign-off +6.1 ps; with the SDC read again after the SPEF, +5.4 ps, and hold
# -11.38 ps as sign-off's). A level that sets eco_sdc_after_spef reads the SDC
# again once the SPEF is in, and the SPEF once more for the SDC's loads.
proc eco_read_parasitics {spef} {
  global eco_sdc_after_spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  if {[info exists eco_sdc_after_spef] && $eco_sdc_after_spef} {
    read_checked_sdc $::env(SDC_DIR)/$::design.func.sdc
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
  }
}
eco_read_parasitics $results/$eco_input_spef.spef
report_worst_slack -max
report_worst_slack -min
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
unset_case_analysis [get_ports scan_en]
if {[catch {repair_design} message]} {
  utl::warn FLW 44 "repair_design: $message"
}
set_case_analysis 0 [get_ports scan_en]

# CLOCK LEAVES
# A leaf of a gated branch can span the spine (T11: the leaf of
# u_config_receive.data_clk, 100 um from its BUFx12 to its farthest flop, with
# clock-pin slews of 96 to 103 ps at SS and 99.4 ps at TT against sign-off's
# 60 ps). Register clock pins over eco_clock_slew_ps at SS on the extracted
# routes get a leaf buffer of their own, half-way between the leaf's driver and
# their centroid, so that neither wire is as long as the leaf's was.
# A round on a functional ECO keeps the frozen clock tree (its [frozen]
# table), so it adds no leaf buffer (ECO_KEEP_CLOCK_TREE).
set eco_clock_slew_ps [expr {[info exists eco_clock_slew_ps] ? $eco_clock_slew_ps : 60.0}]
set keep_clock_tree [expr {[info exists ::env(ECO_KEEP_CLOCK_TREE)] && $::env(ECO_KEEP_CLOCK_TREE)}]
set over_by_net {}
foreach pin [all_registers -clock_pins] {
  if {!$keep_clock_tree && [get_property $pin slew_max_rise] > $eco_clock_slew_ps} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend over_by_net [[$iterm getNet] getName] $pin
    }
  }
}
set leaf_buffers 0
dict for {net_name loads} $over_by_net {
  set net [$block findNet $net_name]
  set driver_x ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  if {$driver_x eq ""} {
    utl::warn FLW 101 "clock net $net_name has no driving cell; its [llength $loads] slow pins are left"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set x [expr {round(($driver_x + $sum_x / $count) / 2.0)}]
  set y [expr {round(($driver_y + $sum_y / $count) / 2.0)}]
  insert_buffer -net $net_name -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_clock_leaf_$leaf_buffers -net_name eco_clock_leaf_net_$leaf_buffers
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  utl::info FLW 102 [format "clock net %s: %d pins over %.0f ps get a leaf buffer at (%.1f, %.1f) um" \
    $net_name $count $eco_clock_slew_ps [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr leaf_buffers
}
utl::info FLW 103 "$leaf_buffers leaf buffers for clock pins over $eco_clock_slew_ps ps at SS"

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path to 5% of the period of the mean
# clock arrival of all registers, at every corner. In C5's top the tree
# clocked u_reorder.frame_end 47.7 ps before the mean at SS, against 47.15 ps.
# A level that sets eco_port_skew_ps gives each port register clocked earlier
# than that before the mean a clock buffer of its own (eco_port_clock_buffer),
# which setup and hold repair below then allow for. A register clocked that
# much after the mean is only reported, since no buffer can advance it.
set port_clock_buffers 0
if {[info exists eco_port_skew_ps] && !$keep_clock_tree} {
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  set clock_pin_of {}
  dict for {pin corners} $arrivals {
    dict set clock_pin_of [get_full_name [$pin instance]] $pin
  }
  set port_registers {}
  # The reset and the static test inputs have no port budget.
  set budgeted [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] in {rst_n scan_en test_mode} ? [continue] : $port}
  }]
  foreach pin [concat [get_fanin -to [all_outputs] -startpoints_only] \
                      [get_fanout -from $budgeted -endpoints_only]] {
    if {[catch {get_full_name [$pin instance]} name] || ![dict exists $clock_pin_of $name]} {
      continue
    }
    dict set port_registers $name [dict get $clock_pin_of $name]
  }
  dict for {name pin} $port_registers {
    set early 0.0
    dict for {corner time} [dict get $arrivals $pin] {
      set offset [expr {[sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]}]
      if {$offset > $eco_port_skew_ps} {
        utl::warn FLW 127 [format "%s is clocked %.1f ps after the mean at %s" $name $offset $corner]
      }
      set early [expr {max($early, -$offset)}]
    }
    if {$early <= $eco_port_skew_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $eco_port_clock_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_port_clock_$port_clock_buffers -net_name eco_port_clock_net_$port_clock_buffers
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    utl::info FLW 126 [format "%s clocked %.1f ps before the mean: clock buffer %s" $name $early $eco_port_clock_buffer]
    incr port_clock_buffers
  }
  utl::info FLW 128 "[dict size $port_registers] port registers, $port_clock_buffers given a clock buffer"
}

# HOLD ON THE EXTRACTED ROUTES
# repair_timing -hold judges a net on which it tried a buffer and took it back
# by the placement estimate, not by the extraction, so it can report an
# endpoint as met that the routes still miss. In C5's top, round 3 read
# -5.00 ps at g_spine[0].u_footprint_east.out_data[52] SI, the repair added no
# buffer there and reported +6.07 ps, and the route's extraction read -4.78 ps
# on the same path. A level that sets eco_hold_buffer gives each endpoint
# below the hold margin on the extracted routes a buffer of that cell at its
# pin first, where its setup slack allows, and the repair below takes the rest.
set eco_hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 6}]
set eco_hold_setup_room [expr {[info exists eco_hold_setup_room] ? $eco_hold_setup_room : 50}]
set hold_buffers 0
if {[info exists eco_hold_buffer]} {
  unset_case_analysis [get_ports scan_en]
  # Setup slack is asked only once the paths are read: a new search would
  # free them while they are still in use.
  set hold_pins [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                              -slack_max $eco_hold_margin] {get_property $path endpoint}]
  foreach pin $hold_pins {
    if {[catch {get_full_name [$pin instance]}] || [get_property $pin slack_max] < $eco_hold_setup_room} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $eco_hold_buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    incr hold_buffers
  }
  set_case_analysis 0 [get_ports scan_en]
  utl::info FLW 129 "$hold_buffers endpoints below the hold margin on the extracted routes given a $eco_hold_buffer"
}

# SETUP AND HOLD
# Hold was repaired on estimated wires with a small margin, which the
# extracted routes took back at the top (T5: -13.6 ps at FF, 168 endpoints),
# and setup paths with long routed wires missed by up to 55.8 ps at SS. Both
# are repaired again here on the extracted routes. Pin swaps and gate clones
# would move loads between routed nets without changing a master, so they
# are left out; every net whose pins differ afterwards loses its wires below.
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set pins_before [$net getName] [net_pin_names $net]
  }
}
set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -repair_tns 100} message]} {
  utl::warn FLW 46 "repair_timing -setup: $message"
}
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin} message]} {
  utl::warn FLW 47 "repair_timing -hold: $message"
}
set_case_analysis 0 [get_ports scan_en]
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pin_names $net]} {
    lappend touched $name
    incr changed
  }
}
utl::info FLW 48 "$changed nets changed their pins in timing repair"
report_worst_slack -max
report_worst_slack -min

# DRIVER SLEW
# repair_design falls back to wire load models once the routes' SPEF is read
# (EST-0027), so it leaves slews that only the routed wires give (T11: 9
# drivers at 323 to 357 ps at SS against 320 ps, in sign-off). Each driver
# over its limit on the extracted routes is sized up, one step of drive of the
# same function and threshold flavor a round, for at most three rounds.
proc eco_slew_violators {} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
# A load pin over its limit is mended at its net's driver, not by sizing the
# load's own cell (T12: a flop's D pin at 321.5 ps behind place3613).
proc eco_slew_driver {pin} {
  set block [ord::get_db_block]
  set inst_name [file dirname $pin]
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} { return NULL }
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} { return $inst }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}
proc eco_stronger_master {name} {
  global dont_use_cells
  if {![regexp {^(.*?)x(p?[0-9]+[a-z]*)_ASAP7_75t_(\w+)$} $name -> base strength flavor]} {
    return ""
  }
  set db [ord::get_db]
  set current [$db findMaster $name]
  set pins [lsort [lmap mterm [$current getMTerms] {$mterm getName}]]
  set best ""
  set best_width 1e12
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {![string match ${base}x*_ASAP7_75t_$flavor $candidate]} {
        continue
      }
      set banned 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $candidate]} { set banned 1 }
      }
      if {$banned || [lsort [lmap mterm [$master getMTerms] {$mterm getName}]] ne $pins} { continue }
      if {[$master getWidth] > [$current getWidth] && [$master getWidth] < $best_width} {
        set best $candidate
        set best_width [$master getWidth]
      }
    }
  }
  return $best
}
# A round may size the drivers of the nets over the Liberty's limit on to a
# lower slew (ECO_MAX_SLEW_PS), so that its own route, which moves slews by
# some picoseconds, leaves them under the limit (T13's round 2: a BUFx3
# driving 176 um of the east spine came out of the route at 326.9 ps against
# 320 ps). Only those drivers are sized: with the lower limit for all, T13's
# third round sized 672 drivers whose nets stood between 300 and 320 ps, and
# was stopped. The design-wide limit is lifted again afterwards, so that the
# Liberty's limit holds for the reports.
set slew_restrict 0
set slew_targets {}
if {[info exists ::env(ECO_MAX_SLEW_PS)]} {
  set slew_restrict 1
  foreach pin [eco_slew_violators] {
    set inst [eco_slew_driver $pin]
    if {$inst ne "NULL"} {
      dict set slew_targets [$inst getName] 1
    }
  }
  utl::info FLW 108 "[dict size $slew_targets] drivers over their slew limit are sized to $::env(ECO_MAX_SLEW_PS) ps"
  set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set violators [eco_slew_violators]
  if {[llength $violators] == 0} { break }
  set sized 0
  set done {}
  foreach pin $violators {
    set inst [eco_slew_driver $pin]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $done [$inst getName]]} { continue }
    if {$slew_restrict && ![dict exists $slew_targets [$inst getName]]} { continue }
    dict set done [$inst getName] 1
    set stronger [eco_stronger_master [[$inst getMaster] getName]]
    set master [expr {$stronger eq "" ? "NULL" : [[ord::get_db] findMaster $stronger]}]
    if {$master eq "NULL"} {
      utl::warn FLW 104 "$pin is over its slew limit and [[$inst getMaster] getName] has no stronger cell"
      continue
    }
    utl::info FLW 105 "$pin over its slew limit: [[$inst getMaster] getName] sized to $stronger"
    $inst swapMaster $master
    incr sized
    incr upsized
  }
  if {$sized == 0} { break }
}
utl::info FLW 106 "$upsized drivers sized up for slew; [llength [eco_slew_violators]] pins over their slew limit remain"
if {[info exists ::env(ECO_MAX_SLEW_PS)]} {
  set_max_transition 1e6 [current_design]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend movable $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$net getName]
    }
  }
}
utl::info FLW 45 "[llength $movable] cells added or resized for slew, capacitance and timing"
set is_movable {}
foreach inst $movable {
  dict set is_movable [$inst getName] 1
}

# LEGALIZE
# Only the new cells move: every other cell is locked while the placer runs,
# because moving a routed cell would break its wires.
set locked {}
foreach inst [$block getInsts] {
  if {![string match eco_port_* [$inst getName]] && ![dict exists $is_movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTE AGAIN
# The nets whose pins changed lose their wires; the rest keep them.
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# The router left spacing markers at single SRAM pins; those nets are routed
# again. The report writes names as the database holds them, escapes and all.
if {[file exists $results/reports/$eco_drc_input.rpt]} {
  set channel [open $results/reports/$eco_drc_input.rpt]
  foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {[string match net:* $name]} { continue }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      utl::info FLW 42 "[$net getName] routed again"
    }
  }
  close $channel
}

# PINS CUT BY A CELL LINE
# When the route runs, the nets whose kept wires join their pin beyond a
# global-routing cell line, where the pin has no access point, lose their
# wires too (flow/common/sliver_pins.tcl): each such wire end is a DRT-1231 in
# the pass whose windows have their edge on that line (G1's round 2: 86 such
# pins, the two that stopped it among them).
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
if {$unwired > 0} {
  incr rerouted [llength [sliver_pin_reroute]]
}

# A pass of the router visits every tile, however few nets changed, so it
# runs only when a net lost its wires.
global_route -end_incremental

# The router can stop on a pin that it finds no access point for, on a net
# that the ECO did not touch (L5: DRT-1231 on u_tags.g_slot[2].stored_tag[0]
# SE, in its third pass). That net loses its wires too, and the route runs
# again from the start, at most three times.
proc eco_detailed_route {results drc_name} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # An error's Tcl message is only its code, so the router's output is
    # kept to find the pin.
    set output {}
    # tee takes the command as a list and substitutes nothing in it.
    set command [list detailed_route -output_drc $results/reports/${drc_name}_drc.rpt \
                   -droute_end_iter 32 -verbose 1]
    if {![catch {tee -variable output $command} message]} {
      return
    }
    if {$attempt > 3 || $message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
                               $output -> inst_name pin_name]} {
      utl::error FLW 49 "detailed_route, attempt $attempt: $message"
    }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 50 "no net at $inst_name/$pin_name after: $message"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 51 "no access point at $inst_name/$pin_name: [$net getName] routed again, attempt [expr {$attempt + 1}]"
  }
}
# The resizer drops the wires of the nets that it changes itself (L7: four
# hold buffers, none of their eight nets left with a wire), so every signal
# net without a wire is counted, not only those destroyed above.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 43 "$rerouted nets lost their wires here, $unrouted signal nets have none"
# A level may route every net again from its guides once the new cells stand
# (eco_route_all), when any net has lost its wires. The router stops with
# DRT-1231 when a kept wire in its window ends on a pin none of whose access
# points lie in that window; S7's route on the kept wires stopped so three
# times, at a new pin each time (runs/partition_routing.rst). With no wire
# kept, the stage routes as the detailed route stage does, from the guides
# that global route left in the database and the incremental pass above
# renewed for the changed nets.
# A second round keeps every wire that it does not change: the full reroute
# moves the clock wires and takes back the hold that the round repaired.
if {[info exists eco_route_all] && $eco_route_all && $eco_round == 1 && $unrouted > 0} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 52 "every net routed again from its guides: $cleared more nets lost their wires"
}
if {$unrouted > 0} {
  eco_detailed_route $results $eco_output
}
write_db $results/$eco_output.odb

# REPORT
# Extraction drops the router's patches, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/${eco_output}_output.spef
eco_read_parasitics $results/${eco_output}_output.spef
report_worst_slack -max
report_worst_slack -min
write_clock_reports $results/reports/$eco_output.rpt
