set script_dir [file dirname [file normalize [info script]]]
source $script_dir/gate_sim.tcl

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/gate_sim_cells.tcl MODELS STAMP"
  exit 2
}
lassign $argv path stamp

# The models are written again unless they hold what the generator made from
# the stamp's inputs. Their date decides nothing.
set inputs [read_file $stamp]
set current 0
if {[file exists $path.inputs] && [read_file $path.inputs] eq $inputs} {
  set current [expr {![catch {gate_sim_cells $path}]}]
}
if {$current} {
  puts "cell models $path are current"
  exit 0
}

file delete -force $path.inputs
gate_sim_write_cells $path
gate_sim_cells $path
write_file $path.inputs $inputs
puts "cell models written to $path"
