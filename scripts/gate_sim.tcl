# CELL MODELS
# Yosys writes a model of every ASAP7 cell that has a function in the Liberty.
# Its flops update by nonblocking assignment, so a zero-delay clock tree of
# any depth cannot race them. Clock gates and physical cells have no function
# there and are written below.
set gate_sim_flavors {R L SL}
set gate_sim_physical {DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10 FILLER FILLERxp5
  TAPCELL TAPCELL_WITH_FILLER}
set gate_sim_clock_gates {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC
  ICGx6p67DC ICGx8DC}

# The checks run side by side under make -j, so make writes the models once
# (gate_sim_write_cells, by scripts/gate_sim_cells.tcl) under a temporary name
# and renames them, and each check only reads them.
proc gate_sim_write_cells {path} {
  global gate_sim_flavors gate_sim_physical gate_sim_clock_gates
  file mkdir [file dirname $path]
  set partial $path.partial

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set commands {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
        OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
      lappend commands "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_[format $group $vt]"
    }
  }
  lappend commands "write_verilog -noattr $partial.liberty"
  exec yosys -q -l $partial.log -p [join $commands "; "]

  set file [open $partial w]
  puts -nonewline $file [read_file $partial.liberty]
  foreach flavor $gate_sim_flavors {
    foreach cell $gate_sim_physical {
      puts $file "module ${cell}_ASAP7_75t_$flavor ();\nendmodule"
    }

    # The enable is latched while CLK is low, by blocking assignment, so the
    # gated edge leaves in the same delta as the clock that it follows.
    foreach cell $gate_sim_clock_gates {
      puts $file [string map [list @NAME@ ${cell}_ASAP7_75t_$flavor] {
module @NAME@ (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
`ifdef SCAN_SHIFT
  reg reported = 1'b0;
  always @(posedge CLK)
    if (SE !== 1'b1 && !reported) begin
      $display("scan_shift: clock gate %m has SE = %b in shift", SE);
      reported = 1'b1;
    end
`endif
endmodule}]
    }
  }
  close $file
  file delete $partial.liberty
  file rename -force $partial.log $path.log
  file rename -force $partial $path
  return $path
}

proc gate_sim_cells {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing or empty; make builds it (gate-sim-cells)"
  }
  if {![regexp -line {^module INVx1_ASAP7_75t_R\M} [read_file $path]]} {
    error "$path holds no INVx1_ASAP7_75t_R model; make builds it again"
  }
  return $path
}

proc read_file {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# PORTS
# Port declarations one a line, as OpenROAD and Yosys write them.
proc gate_sim_ports {netlist module} {
  set text [read_file $netlist]
  if {![regexp -indices "(^|\n)module $module\\s*\\(" $text start]} {
    error "$netlist holds no module $module"
  }
  set ports {}
  foreach line [split [string range $text [lindex $start 0] end] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} \
        $line -> direction range msb lsb name]} {
      set width [expr {$range eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend ports [list $direction $name $width]
    } elseif {[regexp {^\s*endmodule\M} $line]} {
      break
    }
  }
  return $ports
}

proc gate_sim_port_names {ports} {
  return [lmap port $ports {lindex $port 1}]
}

# Port declarations, the DUT and a task that sets every input that the
# harness does not drive itself. Values is a dict of port and Verilog value.
proc gate_sim_dut {module ports driven values} {
  set text ""
  foreach port $ports {
    lassign $port direction name width
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    append text "  logic $range$name;\n"
  }
  append text "\n  $module dut (\n"
  set connections [lmap port $ports {
    set name [lindex $port 1]
    format "    .%s(%s)" $name $name
  }]
  append text [join $connections ",\n"] "\n  );\n\n"
  append text "  task automatic idle_inputs;\n"
  foreach port $ports {
    lassign $port direction name width
    if {$direction ne "input" || $name in $driven} {
      continue
    }
    set value [expr {[dict exists $values $name] ? [dict get $values $name] : "'0"}]
    append text "    $name = $value;\n"
  }
  append text "  endtask\n"
  return $text
}

# NETLISTS
# Masters by instance count, from the instance lines of the netlist.
proc gate_sim_masters {netlist} {
  set counts [dict create]
  foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} \
      [read_file $netlist]] {
    if {$master ni {module input output inout wire assign}} {
      dict incr counts $master
    }
  }
  return $counts
}

proc gate_sim_count {masters pattern} {
  set total 0
  dict for {master count} $masters {
    if {[regexp $pattern $master]} {
      incr total $count
    }
  }
  return $total
}

# Runs a tool with its output in a log, and returns the output.
proc gate_sim_run {log args} {
  set status [catch {exec {*}$args >& $log} message]
  set output [read_file $log]
  if {$status} {
    error "[lindex $args 0] failed, see $log\n[string range $output end-3000 end]"
  }
  return $output
}
