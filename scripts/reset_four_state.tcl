set script_dir [file dirname [file normalize [info script]]]
source $script_dir/gate_sim.tcl

set usage "usage: tclsh scripts/reset_four_state.tcl LEVEL ?-netlist LEVEL=FILE? ?-data unknown|zero? ?-cells FILE? ?-work DIR?"
set level [lindex $argv 0]
if {$level ni {dwe_lane dwe_setup dwe_top}} {
  puts stderr $usage
  exit 2
}

# INPUTS
set parts [dict get {dwe_lane {dwe_lane} dwe_setup {dwe_setup} dwe_top {dwe_top dwe_lane dwe_setup}} $level]
set netlists [dict create]
foreach part $parts {
  dict set netlists $part build/$part/6_final.v
}
set work build/gate_sim/reset_four_state/$level
set cells_path build/gate_sim/cells/asap7_cells.v
set data unknown
foreach {option value} [lrange $argv 1 end] {
  switch -- $option {
    -netlist { dict set netlists {*}[split $value =] }
    -data    { set data $value }
    -cells   { set cells_path $value }
    -work    { set work $value }
    default  { puts stderr $usage; exit 2 }
  }
}
if {$data ni {zero unknown}} {
  puts stderr $usage
  exit 2
}
foreach part $parts {
  if {![file exists [dict get $netlists $part]]} {
    puts "FAIL reset_four_state $level: [dict get $netlists $part] does not exist"
    exit 1
  }
}
set started [clock milliseconds]

# CONTROL OUTPUTS
# The handshake and status outputs that a partner acts on in every cycle.
# Data buses, the lanes' request word, hrdata and scan_out are left out,
# because they have no meaning while their valid is low or outside a read.
set controls [dict get {
  dwe_lane  {clk {credit_return res_valid res_dropped req_valid fill_out_valid}}
  dwe_setup {clk {mesh_ready cfg_mesh_error fp_valid}}
  dwe_top   {clk {mesh_ready req_valid fill_ready pix_valid} hclk {ahb_hreadyout ahb_hresp}}
} $level]

# IDLE INPUTS
# Valids are low, the partners are ready, AHB-Lite is idle with hready high,
# and the configuration inputs hold legal sizes. Every other input, data
# included, is unknown, since no control output may depend on data whose
# valid is low. -data zero drives them 0 instead.
set constants [dict get {
  dwe_lane  {cfg_src_width 13'd64 cfg_src_height 13'd64}
  dwe_setup {cfg_out_width 9'd2 cfg_out_height 9'd2 cfg_max_level 3'd2}
  dwe_top   {req_ready 1'b1 pix_ready 1'b1 ahb_hready 1'b1}
} $level]
set idle {fp_valid fill_in_valid mesh_valid cfg_start credit_return fill_valid ahb_hsel ahb_htrans
  ahb_hwrite scan_en test_mode scan_in}

set ports [gate_sim_ports [dict get $netlists $level] $level]
set port_names [gate_sim_port_names $ports]
set values $constants
foreach port $ports {
  lassign $port direction name width
  if {$direction eq "input" && ![dict exists $values $name] && $name ni $idle && $data eq "unknown"} {
    dict set values $name "'x"
  }
}
set dut [gate_sim_dut $level $ports {clk hclk rst_n hresetn} $values]

# One check task a clock, one call an output.
set index 0
set checked {}
dict for {clock names} $controls {
  append dut "\n  task automatic check_$clock\(input int cycle);\n"
  foreach name $names {
    if {$name ni $port_names} {
      puts "FAIL reset_four_state $level: no output $name in the netlist"
      exit 1
    }
    append dut "    check($index, \"$name\", \"$clock\", \$isunknown($name), \$sformatf(\"%b\", $name), cycle);\n"
    lappend checked $name
    incr index
  }
  append dut "  endtask\n"
}
if {"hclk" in $port_names} {
  set dut "`define HAS_HCLK\n$dut"
}
write_file $work/reset_four_state_dut.svh $dut

# SIMULATION
set cells [gate_sim_cells $cells_path]
set sources [list $cells tb/models/fakeram_256x64.sv {*}[lmap part $parts {dict get $netlists $part}] \
  $script_dir/reset_four_state_tb.sv]
gate_sim_run $work/compile.log iverilog -g2012 -gno-assertions -I $work -s reset_four_state_tb \
  -o $work/reset_four_state.vvp {*}$sources
set output [gate_sim_run $work/simulation.log vvp -n $work/reset_four_state.vvp]

# RESULTS
set failures 0
set reported {}
puts "inputs: [expr {$data eq "zero" ? "data inputs 0" : "data inputs unknown"}]; [join [lmap {name value} $constants {list $name=$value}] {, }]"
puts [format "%-16s %-6s %-7s %-14s %s" output clock edges "value at end" result]
foreach line [split $output "\n"] {
  if {[regexp {^reset_four_state: control (\S+) (\S+) (\d+) (-?\d+) (\S+)$} $line -> name clock edges unknown value]} {
    lappend reported $name
    if {$unknown >= 0} {
      set result "FAIL unknown from edge $unknown after release"
      incr failures
    } elseif {$edges == 0} {
      set result "FAIL never sampled"
      incr failures
    } else {
      set result pass
    }
    puts [format "%-16s %-6s %-7s %-14s %s" $name $clock $edges $value $result]
  }
}
foreach name $checked {
  if {$name ni $reported} {
    puts "FAIL reset_four_state $level: $name was not reported by the simulation"
    incr failures
  }
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
if {$failures} {
  puts [format "FAIL reset_four_state %s: %d of %d control outputs (%.0f s)" $level $failures \
    [llength $checked] $seconds]
  exit 1
}
puts [format "PASS reset_four_state %s: %d control outputs known after reset (%.0f s)" $level \
  [llength $checked] $seconds]
