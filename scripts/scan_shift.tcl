set script_dir [file dirname [file normalize [info script]]]
source $script_dir/gate_sim.tcl

set usage "usage: tclsh scripts/scan_shift.tcl LEVEL ?-netlist LEVEL=FILE? ?-chains LEVEL=FILE?\
  ?-simulator verilator|icarus? ?-cells FILE? ?-work DIR?"
set level [lindex $argv 0]
if {$level ni {dwe_lane dwe_setup dwe_top}} {
  puts stderr $usage
  exit 2
}

# INPUTS
# Each level's final netlist and the chain report that its stitch wrote. The
# top simulates its own netlist with the partitions' netlists below it.
set parts [dict get {dwe_lane {dwe_lane} dwe_setup {dwe_setup} dwe_top {dwe_top dwe_lane dwe_setup}} $level]
set netlists [dict create]
set reports [dict create]
foreach part $parts {
  dict set netlists $part build/$part/6_final.v
  dict set reports $part build/$part/scan_chains.txt
}
set work build/gate_sim/scan_shift/$level
set cells_path build/gate_sim/cells/asap7_cells.v
set simulator verilator
foreach {option value} [lrange $argv 1 end] {
  switch -- $option {
    -netlist   { dict set netlists {*}[split $value =] }
    -chains    { dict set reports {*}[split $value =] }
    -simulator { set simulator $value }
    -cells     { set cells_path $value }
    -work      { set work $value }
    default    { puts stderr $usage; exit 2 }
  }
}
if {$simulator ni {verilator icarus}} {
  puts stderr $usage
  exit 2
}
set started [clock milliseconds]

# EXPECTED CHAINS
# The top's chains 0 to 7 are lane chains, two a lane, and 8 and 9 are the
# setup chains, all joined port to port in the RTL.
proc read_chains {path} {
  set chains [dict create]
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> index clock length]} {
      dict set chains $index [list $clock $length]
    }
  }
  return $chains
}

set expected [dict create]
foreach part $parts {
  foreach path [list [dict get $netlists $part] [dict get $reports $part]] {
    if {![file exists $path]} {
      puts "FAIL scan_shift $level: $path does not exist"
      exit 1
    }
  }
  set chains [read_chains [dict get $reports $part]]
  switch $part/$level {
    dwe_lane/dwe_top {
      dict for {index chain} $chains {
        for {set lane 0} {$lane < 4} {incr lane} {
          dict set expected [expr {2 * $lane + $index}] $chain
        }
      }
    }
    dwe_setup/dwe_top {
      dict for {index chain} $chains {
        dict set expected [expr {8 + $index}] $chain
      }
    }
    default {
      dict for {index chain} $chains {
        dict set expected $index $chain
      }
    }
  }
}

# SCAN FLOPS
set masters [gate_sim_masters [dict get $netlists $level]]
set flops [gate_sim_count $masters {^SDF}]
set clock_gates [gate_sim_count $masters {^ICG}]
if {$level eq "dwe_top"} {
  foreach part {dwe_lane dwe_setup} {
    set part_masters [gate_sim_masters [dict get $netlists $part]]
    set copies [gate_sim_count $masters "^$part\$"]
    incr flops [expr {$copies * [gate_sim_count $part_masters {^SDF}]}]
    incr clock_gates [expr {$copies * [gate_sim_count $part_masters {^ICG}]}]
  }
}

# HARNESS
set ports [gate_sim_ports [dict get $netlists $level] $level]
set port_names [gate_sim_port_names $ports]
set chain_count [lindex [lsearch -inline -index 1 $ports scan_in] 2]
if {[dict size $expected] != $chain_count} {
  puts "FAIL scan_shift $level: the reports give [dict size $expected] chains, the netlist $chain_count"
  exit 1
}
set dut [gate_sim_dut $level $ports {clk hclk scan_en scan_in} {rst_n 1'b1 hresetn 1'b1 test_mode 1'b1}]
if {"hclk" in $port_names} {
  set dut "`define HAS_HCLK\n$dut"
}
write_file $work/scan_shift_dut.svh $dut

set longest 0
dict for {index chain} $expected {
  set longest [expr {max($longest, [lindex $chain 1])}]
}
set pattern_length [expr {$longest + 64}]
set cycles [expr {$pattern_length + 2 * $longest + 2}]

# SIMULATION
set cells [gate_sim_cells $cells_path]
set sources [list $cells tb/models/fakeram_256x64.sv {*}[lmap part $parts {dict get $netlists $part}] \
  $script_dir/scan_shift_tb.sv]
if {$simulator eq "icarus"} {
  gate_sim_run $work/compile.log iverilog -g2012 -DSCAN_SHIFT -I $work -s scan_shift_tb \
    -Pscan_shift_tb.PATTERN_LENGTH=$pattern_length -Pscan_shift_tb.CYCLES=$cycles \
    -o $work/scan_shift.vvp {*}$sources
  set output [gate_sim_run $work/simulation.log vvp -n $work/scan_shift.vvp]
} else {
  # The shift itself runs in about a second, so the C++ is compiled without
  # optimization. That took the lane's build from 66 to 20 s.
  gate_sim_run $work/compile.log verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DSCAN_SHIFT -I$work --top-module scan_shift_tb -GPATTERN_LENGTH=$pattern_length \
    -GCYCLES=$cycles --Mdir $work/verilator -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    {*}$sources
  set output [gate_sim_run $work/simulation.log $work/verilator/Vscan_shift_tb]
}

# CHAINS
# A chain passes when its own pattern leaves its scan_out after exactly its
# stitched length, and the lengths add up to every scan flop. Each SDFH
# stage inverts, and the stitch adds only buffers, so a chain of odd length
# must come out inverted.
set failures 0
set patterns [dict create]
set observations [dict create]
foreach line [split $output "\n"] {
  if {[regexp {^scan_shift: chain (\d+) (driven|observed) ([01xz]+)$} $line -> index kind bits]} {
    dict set [expr {$kind eq "driven" ? "patterns" : "observations"}] $index $bits
  } elseif {[string match "scan_shift: clock gate*" $line]} {
    puts "FAIL [string range $line 12 end]"
    incr failures
  }
}

proc find_pattern {pattern observed} {
  foreach {polarity key} [list true $pattern inverted [string map {0 1 1 0} $pattern]] {
    set position [string first $key $observed]
    if {$position >= 0} {
      return [list $position $polarity]
    }
  }
  return {}
}

puts [format "%-6s %-6s %-9s %-9s %-9s %s" chain clock stitched measured polarity result]
set measured_total 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [dict get $expected $index] clock length
  if {![dict exists $patterns $index] || ![dict exists $observations $index]} {
    puts "FAIL scan_shift $level: chain $index has no output from the simulation"
    incr failures
    continue
  }
  set found [find_pattern [dict get $patterns $index] [dict get $observations $index]]
  if {$found eq ""} {
    set elsewhere ""
    dict for {other bits} $observations {
      set stray [find_pattern [dict get $patterns $index] $bits]
      if {$other != $index && $stray ne ""} {
        set elsewhere ", it leaves scan_out\[$other\] after [lindex $stray 0] cycles"
      }
    }
    puts [format "%-6s %-6s %-9s %-9s %-9s %s" $index $clock $length - - \
      "FAIL pattern not seen within $cycles cycles$elsewhere"]
    incr failures
    continue
  }
  lassign $found position polarity
  incr measured_total $position
  set result pass
  if {$position != $length} {
    set result "FAIL length"
    incr failures
  } elseif {$polarity ne [expr {$length % 2 ? "inverted" : "true"}]} {
    set result "FAIL polarity, expected [expr {$length % 2 ? "inverted" : "true"}]"
    incr failures
  }
  puts [format "%-6s %-6s %-9s %-9s %-9s %s" $index $clock $length $position $polarity $result]
}

if {$measured_total != $flops} {
  puts "FAIL scan_shift $level: the chains hold $measured_total flops, the netlists $flops scan flops"
  incr failures
} else {
  puts "every one of the $flops scan flops is in a chain"
}
puts "$clock_gates clock gates, all with SE = 1 in shift unless listed above"

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {$failures} {
  puts [format "FAIL scan_shift %s: %d failures (%.0f s, %d cycles)" $level $failures $seconds $cycles]
  exit 1
}
puts [format "PASS scan_shift %s: %d chains (%.0f s, %d cycles)" $level $chain_count $seconds $cycles]
