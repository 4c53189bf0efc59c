source [file dirname [info script]]/../$::env(DESIGN)/setup.tcl
source $flow_dir/common/clock_procs.tcl
source $flow_dir/common/sliver_pins.tcl
# A level's options for this script alone stand in
# flow/LEVEL/functional_eco_options.tcl (threads, padding of the new cells,
# the route's retries). Without them the script runs as for ECO A.
if {[file exists $flow_dir/$design/functional_eco_options.tcl]} {
  source $flow_dir/$design/functional_eco_options.tcl
}
set frozen_dir $::env(FROZEN_DIR)/$design
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "layout"}]
file mkdir $results/reports

# LIBRARIES
# The step that only compares cones needs the masters' pins, not a layout.
# A partition's pins then come from the stub that the top was synthesized
# with, since its LEF may be older than the top's netlist.
if {$step eq "cones"} {
  read_platform_lefs
} else {
  read_db $frozen_dir/6_final.odb
  read_repair_libs
  set ::clock_tree_built 1
  read_checked_sdc $::env(SDC_DIR)/$design.func.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# CELL FUNCTIONS
# Each output of a combinational cell becomes a lambda over its inputs, from
# the function in the kit's Liberty. An output whose function names internal
# state (flops, clock gates) or that has none (macros) is a cone boundary.
set cell_functions {}
set cell_inputs {}
foreach flavor {RVT LVT SLVT} {
  foreach path [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib*] {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set cell ""
    set pin ""
    foreach {line key quoted plain} [regexp -all -inline -line {^\s*(cell|pin|direction|function)\s*[(:]\s*(?:"([^"]*)"|([^")\s;]*))} $text] {
      set value [expr {$quoted ne "" ? $quoted : $plain}]
      switch $key {
        cell { set cell [string trim $value] }
        pin { set pin [string trim $value] }
        direction {
          if {$value eq "input"} {
            dict lappend cell_inputs $cell $pin
          }
        }
        function { dict set cell_functions $cell $pin $value }
      }
    }
  }
}

proc function_lambda {function inputs} {
  set body [string map {! ~ * & + |} $function]
  foreach name [regexp -all -inline {[A-Za-z_]\w*} $body] {
    if {$name ni $inputs} {
      return ""
    }
  }
  regsub -all {([A-Za-z_]\w*)} $body {$\1} body
  regsub -all {\m1\M} $body {$::mask} body
  if {[regexp {[^$\w~&|^() :]} $body]} {
    error "unexpected Liberty function $function"
  }
  return [list $inputs "expr {($body) & \$::mask}"]
}

# The argument order is kept apart from the lambdas, which are compiled once
# and would be recompiled if read as lists.
set lambdas {}
set lambda_inputs {}
dict for {cell pins} $cell_functions {
  set inputs [expr {[dict exists $cell_inputs $cell] ? [lsort -unique [dict get $cell_inputs $cell]] : {}}]
  set outputs {}
  dict for {pin function} $pins {
    set lambda [function_lambda $function $inputs]
    if {$lambda eq ""} {
      set outputs {}
      break
    }
    dict set outputs $pin $lambda
  }
  if {[dict size $outputs] > 0} {
    dict set lambdas $cell $outputs
    dict set lambda_inputs $cell $inputs
  }
}

# NETLISTS
# Yosys writes one cell a statement and no assign. Names are kept as the
# database holds them: an escaped identifier gets its brackets escaped, a bit
# of a port bus stays name[index].
proc bus_bits {bus msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set index $msb} {1} {incr index $step} {
    lappend bits $bus\[$index\]
    if {$index == $lsb} {
      return $bits
    }
  }
}

proc net_names {expression ranges} {
  set names {}
  foreach token [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bh][0-9a-fA-FxXzZ]+} $expression] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> bus msb lsb]} {
      lappend names {*}[bus_bits $bus $msb $lsb]
    } elseif {[string index $token 0] eq "\\"} {
      lappend names [string map {[ \\[ ] \\]} [string range $token 1 end]]
    } elseif {[regexp {^(\d+)'b(\w+)$} $token -> width bits]} {
      foreach bit [split $bits ""] {
        lappend names [expr {$bit eq "1" ? "<1>" : "<0>"}]
      }
    } elseif {[dict exists $ranges $token]} {
      lappend names {*}[bus_bits $token {*}[dict get $ranges $token]]
    } else {
      lappend names $token
    }
  }
  return $names
}

proc master_pins {master} {
  global master_pins
  if {![info exists master_pins($master)]} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      error "no master $master in the libraries"
    }
    set pins {}
    foreach mterm [$db_master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { continue }
      dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
    }
    set master_pins($master) $pins
  }
  return $master_pins($master)
}

proc read_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  set ranges {}
  set inputs {}
  set outputs {}
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> kind msb lsb name]} {
      set bits [list $name]
      if {$msb ne ""} {
        dict set ranges $name [list $msb $lsb]
        set bits [net_names $name $ranges]
      }
      if {$kind eq "input"} { lappend inputs {*}$bits }
      if {$kind eq "output"} { lappend outputs {*}$bits }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body] ||
        $master in {module endmodule}} {
      continue
    }
    set name [lindex [net_names $name {}] 0]
    set known [master_pins $master]
    set pins {}
    foreach {match pin expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set nets [net_names $expression $ranges]
      if {[dict exists $known $pin]} {
        if {[llength $nets] > 1} {
          error "$path: $name/$pin takes [llength $nets] nets"
        }
        if {[llength $nets] == 1} {
          dict set pins $pin [lindex $nets 0]
        }
        continue
      }
      set index [llength $nets]
      foreach net $nets {
        incr index -1
        if {![dict exists $known $pin\[$index\]]} {
          error "$path: $master has no pin $pin\[$index\]"
        }
        dict set pins $pin\[$index\] $net
      }
    }
    dict set cells $name [list $master $pins]
  }
  return [dict create cells $cells inputs $inputs outputs $outputs]
}

# SIGNATURES
# Every cone boundary (port, flop or macro output, clock-gate output) gets a
# pseudo-random word from its name, and the gates are evaluated on all bits
# at once. Uniform bits alone miss a change at the end of a carry chain or a
# wide AND (the top bits of ECO A's increment), so the word holds five blocks
# of 512 bits, with ones at 1/2, 3/4, 15/16, 1/4 and 1/16. Two nets with equal
# words have the same function with a probability that only nearly constant
# nets lower, so those are never taken as equal. Equivalence is proved at
# sign-off all the same.
set block_bits 512
set mask [expr {(1 << (5 * $block_bits)) - 1}]

proc leaf_value {name} {
  global block_bits
  set state [expr {([zlib crc32 $name] << 32) | [zlib crc32 [string reverse $name]]}]
  set random {}
  for {set part 0} {$part < 4} {incr part} {
    set value 0
    for {set word 0} {$word < $block_bits / 64} {incr word} {
      set state [expr {($state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF}]
      set z [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF}]
      set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF}]
      set value [expr {($value << 64) | ($z ^ ($z >> 31))}]
    }
    lappend random $value
  }
  lassign $random a b c d
  return [expr {$a | (($a | $b) << $block_bits) | (($a | $b | $c | $d) << (2 * $block_bits)) |
                (($a & $b) << (3 * $block_bits)) | (($a & $b & $c & $d) << (4 * $block_bits))}]
}

# SUPPORTS
# A level may also compare the cones' supports (eco_compare_support): every
# cone boundary gets four bits of a 1024-bit word from its name, and a gate's
# output the OR of its inputs' words. An endpoint whose word differs between
# the two netlists changes its cone, and a frozen net is taken for a new one
# only with an equal word too. Signatures alone missed ECO B's change of
# u_dispatch.occupancy[5] (EB3: sign-off's equivalence and gate-level runs
# failed on it): it shows only when the five bits below are ones and the lane
# in turn has no credit, and it widens the bit's support to every lane's
# credit.
set compare_support [expr {[info exists eco_compare_support] && $eco_compare_support}]
proc support_bits {name} {
  set value 0
  foreach salt {a b c d} {
    set value [expr {$value | (1 << ([zlib crc32 $salt$name] % 1024))}]
  }
  return $value
}

proc simulate {netlist} {
  global lambdas lambda_inputs mask compare_support
  set cells [dict get $netlist cells]
  set drivers {}
  set values [dict create <0> 0 <1> $mask]
  set supports [dict create <0> 0 <1> 0]
  set endpoints {}
  foreach port [dict get $netlist inputs] {
    dict set drivers $port [list "" $port]
    dict set values $port [leaf_value port/$port]
    if {$compare_support} {
      dict set supports $port [support_bits port/$port]
    }
  }
  foreach port [dict get $netlist outputs] {
    dict set endpoints port/$port $port
  }
  set gates {}
  dict for {inst cell} $cells {
    lassign $cell master pins
    set known [master_pins $master]
    set gate [dict exists $lambdas $master]
    if {$gate} {
      lappend gates $inst
    }
    dict for {pin net} $pins {
      if {[lindex [dict get $known $pin] 0] eq "OUTPUT"} {
        dict set drivers $net [list $inst $pin]
        if {!$gate} {
          dict set values $net [leaf_value $inst/$pin]
          if {$compare_support} {
            dict set supports $net [support_bits $inst/$pin]
          }
        }
      } elseif {!$gate} {
        dict set endpoints $inst/$pin $net
      }
    }
  }

  # A net that nothing drives reads 0.
  set waiting {}
  set readers {}
  set ready {}
  foreach inst $gates {
    set count 0
    foreach {pin net} [lindex [dict get $cells $inst] 1] {
      if {[dict exists [dict get $lambdas [lindex [dict get $cells $inst] 0]] $pin]} { continue }
      if {![dict exists $drivers $net]} {
        dict set values $net 0
        dict set supports $net 0
      }
      if {![dict exists $values $net]} {
        dict lappend readers $net $inst
        incr count
      }
    }
    dict set waiting $inst $count
    if {$count == 0} {
      lappend ready $inst
    }
  }
  set evaluated 0
  while {[llength $ready] > 0} {
    set inst [lindex $ready end]
    set ready [lreplace $ready end end]
    lassign [dict get $cells $inst] master pins
    dict for {pin lambda} [dict get $lambdas $master] {
      if {![dict exists $pins $pin]} { continue }
      set arguments [lmap input [dict get $lambda_inputs $master] {
        expr {[dict exists $pins $input] ? [dict get $values [dict get $pins $input]] : 0}
      }]
      set net [dict get $pins $pin]
      dict set values $net [apply $lambda {*}$arguments]
      if {$compare_support} {
        set support 0
        foreach input [dict get $lambda_inputs $master] {
          if {[dict exists $pins $input]} {
            set support [expr {$support | [dict get $supports [dict get $pins $input]]}]
          }
        }
        dict set supports $net $support
      }
      if {[dict exists $readers $net]} {
        foreach reader [dict get $readers $net] {
          dict incr waiting $reader -1
          if {[dict get $waiting $reader] == 0} {
            lappend ready $reader
          }
        }
      }
    }
    incr evaluated
  }
  if {$evaluated != [llength $gates]} {
    error "[expr {[llength $gates] - $evaluated}] gates lie on a combinational loop"
  }
  return [dict create cells $cells drivers $drivers values $values supports $supports endpoints $endpoints]
}

if {$step eq "cones" && [info exists partitions]} {
  foreach partition $partitions {
    set stub [read_netlist $frozen_dir/$partition.stub.v]
    set master_pins($partition) {}
    foreach port [dict get $stub inputs] {
      dict set master_pins($partition) $port {INPUT SIGNAL}
    }
    foreach port [dict get $stub outputs] {
      dict set master_pins($partition) $port {OUTPUT SIGNAL}
    }
  }
}

set frozen [simulate [read_netlist $frozen_dir/1_synth.v]]
set eco [simulate [read_netlist $results/1_synth.v]]
utl::info FLW 80 "frozen netlist [dict size [dict get $frozen cells]] cells, ECO netlist [dict size [dict get $eco cells]] cells"

# CHANGED CONES
proc net_support {netlist net} {
  set supports [dict get $netlist supports]
  return [expr {[dict exists $supports $net] ? [dict get $supports $net] : 0}]
}
set changed {}
set support_changed 0
set added_registers {}
set removed_registers {}
set frozen_ends [dict get $frozen endpoints]
set eco_ends [dict get $eco endpoints]
foreach key [lsort -dictionary [dict keys [dict merge $frozen_ends $eco_ends]]] {
  if {![dict exists $frozen_ends $key]} {
    lappend added_registers [lindex [split $key /] 0]
    continue
  }
  if {![dict exists $eco_ends $key]} {
    lappend removed_registers [lindex [split $key /] 0]
    continue
  }
  set before [dict get [dict get $frozen values] [dict get $frozen_ends $key]]
  set after [dict get [dict get $eco values] [dict get $eco_ends $key]]
  if {$before != $after} {
    lappend changed $key
  } elseif {$compare_support && [net_support $frozen [dict get $frozen_ends $key]] != [net_support $eco [dict get $eco_ends $key]]} {
    lappend changed $key
    incr support_changed
  }
}
set added_registers [lsort -unique $added_registers]
set removed_registers [lsort -unique $removed_registers]
if {[llength $removed_registers] > 0} {
  utl::error FLW 81 "the ECO netlist lacks [llength $removed_registers] cells of the frozen one: [lrange $removed_registers 0 9]"
}
foreach key $changed {
  lassign [split $key /] inst pin
  if {$inst ne "port" && [lindex [dict get [master_pins [lindex [dict get [dict get $eco cells] $inst] 0]] $pin] 1] eq "CLOCK"} {
    utl::error FLW 82 "the clock of $inst changes, and the clock tree is frozen"
  }
}
utl::info FLW 83 "[llength $changed] endpoints change their cones ($support_changed by their support alone), [llength $added_registers] registers are new"

set channel [open $results/reports/eco_cones.txt w]
puts $channel "endpoint"
foreach key $changed {
  puts $channel $key
}
foreach inst $added_registers {
  puts $channel "$inst (new)"
}
close $channel

# Frozen nets by signature, for the parts of the new cones that the frozen
# design already holds.
proc popcount {value} {
  return [regexp -all 1 [format %llb $value]]
}

# The words are keyed in hexadecimal, which Tcl writes far faster than decimal.
set frozen_nets {}
dict for {net value} [dict get $frozen values] {
  if {[dict exists [dict get $frozen drivers] $net]} {
    dict lappend frozen_nets [format %llx/%llx $value [net_support $frozen $net]] $net
  }
}

proc cell_base {master} {
  regsub {x\d+(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

if {$step eq "cones"} {
  # Gates to copy, counted against the frozen netlist alone.
  set seen {}
  set pending [lmap key $changed {dict get $eco_ends $key}]
  set copied {}
  set reused 0
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen $net] || ![dict exists [dict get $eco drivers] $net]} { continue }
    dict set seen $net 1
    lassign [dict get [dict get $eco drivers] $net] inst pin
    if {$inst eq ""} { continue }
    lassign [dict get [dict get $eco cells] $inst] master pins
    if {![dict exists $lambdas $master]} { continue }
    set value [dict get [dict get $eco values] $net]
    set ones [popcount $value]
    if {[string trim [dict get $cell_functions $master $pin] "() "] ne "A"} {
      if {[dict exists $frozen_nets [format %llx/%llx $value [net_support $eco $net]]] && $ones >= 64 && $ones <= 5 * $block_bits - 64} {
        incr reused
        continue
      }
      dict set copied $inst 1
    }
    foreach {input next} $pins {
      if {![dict exists [dict get $lambdas $master] $input]} {
        lappend pending $next
      }
    }
  }
  utl::info FLW 84 "[dict size $copied] gates to copy, $reused nets taken from the frozen netlist"
  exit
}

# TIMING BEFORE
# Nets that the change makes are estimated from placement, so that source is
# set first. Each corner reads the SPEF by name.
proc endpoint_pins {keys} {
  set pins {}
  foreach key $keys {
    lassign [split $key /] inst pin
    if {$inst eq "port"} {
      lappend pins {*}[get_ports $pin]
    } else {
      lappend pins {*}[get_pins $inst/$pin]
    }
  }
  return $pins
}

proc endpoint_slack {pins delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $frozen_dir/6_final.spef
}
set changed_pins [endpoint_pins $changed]
set slack_before [list [endpoint_slack $changed_pins max] [endpoint_slack $changed_pins min]]
utl::info FLW 85 "changed endpoints before the ECO: setup slack [lindex $slack_before 0] ps, hold slack [lindex $slack_before 1] ps"
report_worst_slack -max
report_worst_slack -min

# The frozen design's setup slack at every output pin and input port, read
# here from its extracted routes. Once a pin joins a net, the net's SPEF
# parasitics no longer cover it (a probe on C6's top hung a buffer 80 um from
# the core reset register's output and its slack stayed the same), so the
# shared-net rule below reads this slack.
if {[info exists eco_shared_cap]} {
  set frozen_slack {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    dict set frozen_slack [get_full_name $pin] [get_property $pin slack_max]
  }
  foreach port [all_inputs] {
    dict set frozen_slack [get_full_name $port] [get_property $port slack_max]
  }
  utl::info FLW 130 "frozen setup slack read at [dict size $frozen_slack] drivers"
}

# Helpers of the shared-net rule (SHARED FROZEN NETS below).
proc half_perimeter {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_capacitance {master pin} {
  set pattern [string map {[ \\[ ] \\] \\ {}} */$master/$pin]
  set lib_pins [get_lib_pins -quiet $pattern]
  if {[llength $lib_pins] == 0} {
    utl::error FLW 131 "no Liberty pin $master/$pin for the shared-net rule"
  }
  return [tcl::mathfunc::max {*}[lmap lib_pin $lib_pins {get_property $lib_pin capacitance}]]
}


# The pins of a frozen net that new cells are about to load, kept before the
# first of them joins it and before the dead gates leave it: the shared-net
# rule below compares the net's load with them.
set frozen_before {}
proc net_pins {net skip} {
  set points {}
  set pins 0.0
  foreach iterm [$net getITerms] {
    if {[dict exists $skip [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y]
    if {[$iterm isInputSignal]} {
      set pins [expr {$pins + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [box_center [$bterm getBBox]]
  }
  return [list $points $pins]
}

proc remember_frozen {net} {
  global frozen_before eco_shared_cap
  if {![info exists eco_shared_cap] || $net eq "NULL" || [dict exists $frozen_before [$net getName]]} {
    return
  }
  dict set frozen_before [$net getName] [net_pins $net {}]
}

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# NEW REGISTERS
# A new flop is built as its scan twin and starts at the middle of the
# changed registers. It joins the nearest leaf of its clock root and enters a
# chain after the nearest flop of that root.
set new_cells {}
set touched {}
set chain_growth {}

# The flop that takes this one's output as its scan input, through the hold
# buffers on the way.
proc next_scan_flop {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      set other [$load getInst]
      if {[[$load getMTerm] getName] eq "SI"} {
        return $other
      }
      if {[string match BUF* [[$other getMaster] getName]] && [[$other findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$other findITerm Y] getNet]
      }
    }
  }
  return ""
}
foreach name $added_registers {
  lassign [dict get [dict get $eco cells] $name] master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
    utl::error FLW 86 "new register $name is a $master, which the ECO cannot put on a scan chain"
  }
  lassign [dict get [dict get $eco drivers] [dict get $pins CLK]] source source_pin
  set root [expr {$source eq "" ? [[$block findBTerm $source_pin] getNet] : [[[$block findInst $source] findITerm $source_pin] getNet]}]
  set leaves [clock_leaf_nets [$root getName]]
  if {[llength $leaves] == 0} {
    utl::error FLW 87 "new register $name: its clock [$root getName] has no leaf net"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  lappend new_cells $inst
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach key $changed {
    lassign [split $key /] other
    set other [$block findInst $other]
    if {$other ne "NULL"} {
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set x [expr {$count ? int($sum_x / $count) : [[$block getCoreArea] xCenter]}]
  set y [expr {$count ? int($sum_y / $count) : [[$block getCoreArea] yCenter]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set best ""
  set best_distance 1e18
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  [$inst findITerm CLK] connect $best

  set previous ""
  set previous_distance 1e18
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {![string match SDFH* [[$other getMaster] getName]] || $other eq $inst} { continue }
      set output [[$other findITerm QN] getNet]
      if {$output eq "NULL"} { continue }
      set next ""
      foreach load [$output getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          set next $load
        }
      }
      if {$next eq ""} { continue }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $previous_distance} {
        set previous [list $other $next]
        set previous_distance $distance
      }
    }
  }
  if {$previous eq ""} {
    utl::error FLW 88 "new register $name: no scan flop on [$root getName] to follow in a chain"
  }
  lassign $previous other next
  set output [odb::dbNet_create $block ${name}_q]
  [$inst findITerm QN] connect $output
  [$inst findITerm SI] connect [[$other findITerm QN] getNet]
  [$inst findITerm SE] connect [[$other findITerm SE] getNet]
  $next disconnect
  $next connect $output
  lappend touched [$best getName] [[[$other findITerm QN] getNet] getName] [$output getName] \
    [[[$other findITerm SE] getNet] getName]
  utl::info FLW 89 "new register $name joins [$best getName] and follows [$other getName] in its chain"
  lappend changed $name/D

  # The chain is followed to its last flop, whose chain grows by one.
  set last $inst
  while {[set following [next_scan_flop $last]] ne ""} {
    set last $following
  }
  dict incr chain_growth [$last getName]
}

# NEW CONES
# The ECO netlist's cone of each changed endpoint is copied gate by gate,
# back to the cone boundaries, which keep their names. A net whose function
# the frozen netlist already has is taken from the database instead, where
# its driver still stands under its synthesis name with the same function.
# Buffers of the ECO netlist are left out.
set eco_cells [dict get $eco cells]
set eco_drivers [dict get $eco drivers]
set eco_values [dict get $eco values]
set frozen_cells [dict get $frozen cells]
set frozen_drivers [dict get $frozen drivers]
set built {}
set reused 0

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] eco_net_[incr ::net_count]]
    $iterm connect $net
  }
  return $net
}

proc frozen_database_net {net} {
  global frozen_drivers frozen_cells lambdas block
  lassign [dict get $frozen_drivers $net] inst pin
  if {$inst eq ""} {
    return [[$block findBTerm $pin] getNet]
  }
  set db_inst [$block findInst $inst]
  if {$db_inst eq "NULL"} {
    return ""
  }
  set master [lindex [dict get $frozen_cells $inst] 0]
  if {[dict exists $lambdas $master] && [cell_base $master] ne [cell_base [[$db_inst getMaster] getName]]} {
    return ""
  }
  return [pin_net $db_inst $pin]
}

proc build_net {net} {
  global cell_functions built eco_cells eco_drivers eco_values frozen_nets lambdas block new_cells block_bits reused
  if {[dict exists $built $net]} {
    return [dict get $built $net]
  }
  if {$net in {<0> <1>}} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$net eq "<1>" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] eco_cell_[incr ::cell_count]]
    lappend new_cells $tie
    set result [odb::dbNet_create $block eco_net_[incr ::net_count]]
    [$tie findITerm [expr {$net eq "<1>" ? "H" : "L"}]] connect $result
    dict set built $net $result
    return $result
  }
  if {![dict exists $eco_drivers $net]} {
    error "ECO net $net has no driver"
  }
  lassign [dict get $eco_drivers $net] inst pin
  if {$inst eq ""} {
    set result [[$block findBTerm $pin] getNet]
    remember_frozen $result
    dict set built $net $result
    return $result
  }
  lassign [dict get $eco_cells $inst] master pins
  if {![dict exists $lambdas $master]} {
    set db_inst [$block findInst $inst]
    if {$db_inst eq "NULL"} {
      error "cone boundary $inst is not in the database"
    }
    set result [pin_net $db_inst $pin]
    remember_frozen $result
    dict set built $net $result
    return $result
  }
  if {[string trim [dict get $cell_functions $master $pin] "() "] eq "A"} {
    set result [build_net [dict get $pins A]]
    dict set built $net $result
    return $result
  }
  set value [dict get $eco_values $net]
  set key [format %llx/%llx $value [net_support $::eco $net]]
  set ones [popcount $value]
  if {[dict exists $frozen_nets $key] && $ones >= 64 && $ones <= 5 * $block_bits - 64} {
    foreach candidate [dict get $frozen_nets $key] {
      set result [frozen_database_net $candidate]
      if {$result ne ""} {
        remember_frozen $result
        incr reused
        dict set built $net $result
        return $result
      }
    }
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_cell_[incr ::cell_count]]
  lappend new_cells $copy
  dict for {output lambda} [dict get $lambdas $master] {
    if {[dict exists $pins $output]} {
      set result [odb::dbNet_create $block eco_net_[incr ::net_count]]
      [$copy findITerm $output] connect $result
      dict set built [dict get $pins $output] $result
    }
  }
  dict for {input next} $pins {
    if {![dict exists [dict get $lambdas $master] $input]} {
      [$copy findITerm $input] connect [build_net $next]
    }
  }
  return [dict get $built $net]
}

# The endpoint's pin is taken behind the buffers that drive it alone (hold
# buffers at a D pin, the port buffer of an output), so that they stay.
proc endpoint_iterm {key} {
  global block
  lassign [split $key /] inst pin
  if {$inst eq "port"} {
    set net [[$block findBTerm $pin] getNet]
    set iterm ""
  } else {
    set iterm [[$block findInst $inst] findITerm $pin]
    set net [$iterm getNet]
  }
  while {$net ne "NULL"} {
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set drivers [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? $load : [continue]}}]
    if {[llength $drivers] != 1 || [llength $loads] + [llength [$net getBTerms]] != 1} {
      break
    }
    set driver [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm A]
    set net [$iterm getNet]
  }
  if {$iterm eq ""} {
    utl::error FLW 90 "output $pin has no buffer of its own"
  }
  return $iterm
}

set ::cell_count 0
set ::net_count 0
set old_nets {}
foreach key $changed {
  set iterm [endpoint_iterm $key]
  set net [build_net [dict get $eco_ends $key]]
  set old [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  if {$old ne "NULL"} {
    lappend old_nets $old
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
}
utl::info FLW 91 "[llength $new_cells] cells added, $reused nets taken from the frozen design"

# DEAD GATES
# What drove only the old cones goes, net by net back to the boundaries.
# Nets are held by name, because a destroyed object's handle can come back.
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lreplace $pending end end]
  if {$net eq "NULL"} { continue }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] > 1} {
    continue
  }
  if {[llength $drivers] == 1} {
    set inst [[lindex $drivers 0] getInst]
    if {![dict exists $lambdas [[$inst getMaster] getName]]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} { continue }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
        lappend pending [$input getName]
        lappend touched [$input getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
utl::info FLW 92 "[llength $removed] cells removed"

# PLACEMENT
# Each new cell starts at the mean of what drives its inputs and what its
# output drives, taken over a few rounds because new cells drive each other,
# and is legalized with every other cell locked.
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set sum_x 0.0
set sum_y 0.0
foreach key $changed {
  lassign [[endpoint_iterm $key] getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set start [list [expr {int($sum_x / max(1, [llength $changed]))}] [expr {int($sum_y / max(1, [llength $changed]))}]]
set places {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    dict set places [$inst getName] $start
  } else {
    dict set places [$inst getName] [$inst getLocation]
  }
}

proc place_of {iterm} {
  global places
  set inst [$iterm getInst]
  if {[dict exists $places [$inst getName]]} {
    return [dict get $places [$inst getName]]
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isInputSignal] == [$iterm isInputSignal]} { continue }
        lassign [place_of $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}
# SHARED FROZEN NETS
# A frozen net that takes new loads gives them a buffer of their own, placed
# at the net's driver, so that the frozen paths on it see one more pin and a
# stub of wire. It does so, whatever the number of loads, when the ECO would
# add eco_shared_cap fF or more to the net against the frozen design (the
# pins that it adds less those that the dead gates took, and eco_wire_cap fF
# for each um that the half-perimeter grows, with the new cells at their
# starting places), or more than the buffer's pin where the frozen setup
# slack at the driver is under eco_shared_slack ps. These are a level's
# options; without them the step is left out.
if {[info exists eco_shared_cap]} {
  set shared {}
  set shared_driver {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![dict exists $is_new [[$other getInst] getName]]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
          }
        }
      }
      if {$driver ne ""} {
        dict lappend shared [$net getName] $iterm
        dict set shared_driver [$net getName] $driver
      }
    }
  }
  set buffer_master [[ord::get_db] findMaster $eco_shared_buffer]
  set buffer_cap [pin_capacitance $eco_shared_buffer A]
  set kept 0
  dict for {name loads} $shared {
    set net [$block findNet $name]
    set driver [dict get $shared_driver $name]
    if {[string match *dbBTerm* $driver]} {
      set driver_name [$driver getName]
      set driver_place [box_center [$driver getBBox]]
    } else {
      set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      lassign [$driver getAvgXY] found x y
      set driver_place [list $x $y]
    }
    # The database escapes the brackets in a name, and the timer does not.
    set driver_name [string map {\\ {}} $driver_name]
    if {![dict exists $frozen_slack $driver_name]} {
      utl::error FLW 132 "no frozen setup slack for $driver_name, driver of $name"
    }
    set slack [dict get $frozen_slack $driver_name]
    set before [expr {[dict exists $frozen_before $name] ? [dict get $frozen_before $name] : [net_pins $net $is_new]}]
    lassign $before before_points before_pins
    lassign [net_pins $net $is_new] kept_points kept_pins
    set new_points [lmap iterm $loads {dict get $places [[$iterm getInst] getName]}]
    set new_pins 0.0
    foreach iterm $loads {
      set new_pins [expr {$new_pins + [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    }
    set growth [expr {[half_perimeter [concat $kept_points $new_points]] - [half_perimeter $before_points]}]
    set added [expr {$kept_pins + $new_pins - $before_pins + $eco_wire_cap * [ord::dbu_to_microns $growth]}]
    set critical [expr {[string is double -strict $slack] && $slack < $eco_shared_slack}]
    set text [format "%d new loads of %s add %.2f fF, frozen setup slack at %s %s ps" \
      [llength $loads] $name $added $driver_name [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}]]
    if {$added < $eco_shared_cap && !($critical && $added > $buffer_cap)} {
      incr kept
      utl::info FLW 133 "$text: kept on the net"
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_cell_[incr ::cell_count]]
    set output [odb::dbNet_create $block eco_net_[incr ::net_count]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    lappend new_cells $buffer
    dict set is_new [$buffer getName] 1
    dict set places [$buffer getName] $driver_place
    lappend touched $name [$output getName]
    utl::info FLW 113 "$text: moved behind [$buffer getName] at the driver"
  }
  utl::info FLW 134 "[expr {[dict size $shared] - $kept}] of [dict size $shared] frozen nets with new loads given a buffer at their driver"
}

foreach inst $new_cells {
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

set legalize [expr {[info exists max_displacement] ? [list -max_displacement $max_displacement] : {}}]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A level may keep each new cell a few sites off its neighbors
# (eco_cell_padding): the router groups abutting cells into one access
# pattern, so a new cell that abuts a frozen one can change the access points
# of the frozen cell's kept wires.
set padding [expr {[info exists eco_cell_padding] ? $eco_cell_padding : 0}]
foreach inst $new_cells {
  if {$padding > 0} {
    dpl::set_padding_inst $inst $padding $padding
  }
}
detailed_placement {*}$legalize
if {$padding > 0} {
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set worst 0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set worst [expr {max($worst, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::info FLW 93 [format "new cells placed at most %.2f um from their start" [ord::dbu_to_microns $worst]]
global_connect

# TIMING AFTER PLACEMENT
set slack_placed [list [endpoint_slack $changed_pins max] [endpoint_slack $changed_pins min]]
utl::info FLW 94 "changed endpoints after placement: setup slack [lindex $slack_placed 0] ps, hold slack [lindex $slack_placed 1] ps"

# ROUTE AGAIN
# Every net that gained or lost a pin loses its wires. No clock net does,
# but for a leaf that took a new flop.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 95 "[llength $rerouted] nets routed again"
# Frozen nets whose kept wires join their pin beyond a global-routing cell
# line, where the pin has no access point, lose their wires too
# (flow/common/sliver_pins.tcl). In EB2 to EB4 the route stopped in its third
# pass on one such pin, u_dispatch.g_entry[7].stored[50] SI, cut 2 nm from its
# end by the line at x = 45.030 um.
set rerouted [lsort -unique [concat $rerouted [sliver_pin_reroute]]]
global_route -end_incremental

# The router can stop on a pin that it finds no access point for, on a net
# that the ECO did not touch (DRT-1231). That net loses its wires too, and
# the route runs again from the start, at most three times (a level may allow
# more, eco_route_attempts). A level may also take the wires of every signal
# net with a pin on a standard cell within eco_reroute_window um of the
# failing cell, so that the router routes that spot from its guides.
proc eco_detailed_route {report} {
  global eco_route_attempts eco_reroute_window rerouted
  set block [ord::get_db_block]
  set attempts [expr {[info exists eco_route_attempts] ? $eco_route_attempts : 4}]
  set window [expr {[info exists eco_reroute_window] ? [ord::microns_to_dbu $eco_reroute_window] : 0}]
  for {set attempt 1} {1} {incr attempt} {
    set output {}
    set command [list detailed_route -output_drc $report -droute_end_iter 32 -verbose 1]
    if {![catch {tee -variable output $command} message]} {
      return
    }
    if {$attempt >= $attempts || $message ne "DRT-1231" || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
                               $output -> inst_name pin_name]} {
      utl::error FLW 96 "detailed_route, attempt $attempt: $message"
    }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 97 "no net at $inst_name/$pin_name after: $message"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    set cleared 0
    if {$window > 0} {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $window}]
      set y0 [expr {[$box yMin] - $window}]
      set x1 [expr {[$box xMax] + $window}]
      set y1 [expr {[$box yMax] + $window}]
      foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        foreach other_iterm [$other getITerms] {
          set other_net [$other_iterm getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || [$other_net getWire] eq "NULL"} {
            continue
          }
          odb::dbWire_destroy [$other_net getWire]
          lappend rerouted [$other_net getName]
          incr cleared
        }
      }
      set rerouted [lsort -unique $rerouted]
    }
    utl::warn FLW 98 "no access point at $inst_name/$pin_name: [$net getName] and $cleared nets within [ord::dbu_to_microns $window] um routed again, attempt [expr {$attempt + 1}]"
  }
}
eco_detailed_route $results/reports/5_3_eco_drc.rpt
set markers 0
if {[file exists $results/reports/5_3_eco_drc.rpt]} {
  set channel [open $results/reports/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
utl::info FLW 99 "$markers router markers"
write_db $results/5_3_eco.odb

# CHANGES
set channel [open $results/reports/eco_changes.txt w]
puts $channel "endpoints changed [llength $changed]"
puts $channel "cells added [llength $new_cells]"
puts $channel "cells removed [llength $removed]"
puts $channel "nets routed again [llength $rerouted]"
puts $channel "router markers $markers"
puts $channel "endpoint setup slack, ps: before [lindex $slack_before 0], placed [lindex $slack_placed 0]"
puts $channel "endpoint hold slack, ps: before [lindex $slack_before 1], placed [lindex $slack_placed 1]"
foreach inst $new_cells {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $channel "removed $name"
}
foreach name $rerouted {
  puts $channel "rerouted $name"
}
close $channel
# SCAN CHAINS
# The frozen chain report, with the length of each chain that took a new flop.
if {[file exists $frozen_dir/scan_chains.txt]} {
  set channel [open $frozen_dir/scan_chains.txt]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set channel [open $results/scan_chains.txt w]
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [dict exists $chain_growth [lindex $fields 4]]} {
      lassign $fields chain clock length first last
      set line [format "%-6s %-6s %-7s %-50s %s" $chain $clock [expr {$length + [dict get $chain_growth $last]}] $first $last]
    }
    puts $channel $line
  }
  close $channel
}

# REPORT
# Extraction drops the router's patches, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_3_eco_output.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/5_3_eco_output.spef
}
set slack_routed [list [endpoint_slack $changed_pins max] [endpoint_slack $changed_pins min]]
utl::info FLW 100 "changed endpoints after routing: setup slack [lindex $slack_routed 0] ps, hold slack [lindex $slack_routed 1] ps"
set channel [open $results/reports/eco_changes.txt a]
puts $channel "endpoint setup slack after routing, ps: [lindex $slack_routed 0]"
puts $channel "endpoint hold slack after routing, ps: [lindex $slack_routed 1]"
close $channel
report_worst_slack -max
report_worst_slack -min
write_clock_reports $results/reports/5_3_eco.rpt
