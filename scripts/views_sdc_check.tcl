set design $::env(VIEWS_LEVEL)
set sdc $::env(VIEWS_SDC)
set views $::env(VIEWS_FOLDER)
set label "$design [file tail [regsub {\.tmp$} $sdc {}]]"

proc fail {text} {
  global label
  puts "FAIL $text"
  puts "views_sdc_check $label verdict FAIL"
  exit 1
}

proc input {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing $path"
  }
  return $path
}

# LIBERTY
# The kit's cells come first, so that the session's units are the SDC's.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  read_liberty [input $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [input $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [input $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [input $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [input $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [input $lib_dir/fakeram_256x64.lib]

# The top links against the partitions' hand-off views beside it.
if {$design eq "dwe_top"} {
  foreach partition {dwe_lane dwe_setup} {
    read_liberty [input $views/${partition}_slow.lib]
  }
}

# NETLIST
read_verilog [input $views/$design.v]
if {![link_design $design]} {
  fail "$design does not link"
}

# CONSTRAINTS
# OpenSTA only warns when an object matches nothing, so the read is captured
# and every warning counts.
input $sdc
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
  fail "read_sdc stopped: $message"
}
set warnings [regexp -all -line {^Warning} $text]
if {$warnings > 0} {
  fail "read_sdc warned $warnings times"
}

set clocks [lmap clock [all_clocks] {get_property $clock name}]
if {[llength $clocks] == 0} {
  fail "$sdc defines no clock"
}
puts "PASS $label reads alone against [file tail $views]/$design.v, clocks [join $clocks {, }]"
puts "views_sdc_check $label verdict PASS"
