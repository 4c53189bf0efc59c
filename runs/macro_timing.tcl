# Timing at a level's SRAM macros on its final database, for the run records:
# hold at every macro input at FF with the launching register's and the
# macro's clock arrival, and setup from every used read-data bit at SS.
# MACRO_DB, MACRO_SPEF, MACRO_SDC and MACRO_CORNER (ss or ff) from the caller.
source [file dirname [info script]]/../flow/common/platform.tcl
source [file dirname [info script]]/../flow/common/procs.tcl

set corner $::env(MACRO_CORNER)
read_db $::env(MACRO_DB)
read_platform_libs $corner
set ::clock_tree_built 1
read_checked_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(MACRO_SPEF)

set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {get_full_name $cell}]]
if {[llength $macros] == 0} {
  puts "FAIL no fakeram_256x64 instance"
  exit 1
}

# CLOCK ARRIVAL ON A REPORTED PATH
proc arrival_at {report pin} {
  set pattern "\\s(-?\[0-9.\]+)\\s+\\^\\s+[string map {[ \\[ ] \\] . \\. $ \\$} $pin]\\s"
  if {![regexp $pattern $report -> time]} {
    return "?"
  }
  return [format %.1f $time]
}

if {$corner eq "ff"} {
  puts "macro hold at FF: worst input, its slack, the launching register's and the macro's clock arrival (ps)"
  foreach macro $macros {
    set inputs [get_pins $macro/* -filter "direction == input && name != clk"]
    set path [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
    if {[llength $path] == 0} {
      puts "FAIL $macro: no timed input"
      exit 1
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set report [sta::redirect_string_begin; report_checks -to $endpoint -path_delay min \
      -format full_clock_expanded -digits 4; sta::redirect_string_end]
    set start_clock [arrival_at $report [regsub {/[A-Z]+$} $start {}]/CLK]
    set macro_clock [arrival_at $report $macro/clk]
    puts [format "%-36s %-12s %7.1f ps  launch %s  macro %s  (%s)" $macro [file tail $endpoint] $slack \
      $start_clock $macro_clock $start]
  }
} else {
  puts "read-data setup at SS: slack of the worst path from each used rd_out bit (ps)"
  set all {}
  foreach macro $macros {
    set slacks {}
    foreach pin [get_pins $macro/rd_out*] {
      set path [find_timing_paths -from $pin -path_delay max -group_path_count 1]
      if {[llength $path] == 0} {
        continue
      }
      lappend slacks [get_property $path slack]
    }
    set slacks [lsort -real $slacks]
    lappend all {*}$slacks
    puts [format "%-36s %3d bits  worst %7.1f  median %7.1f" $macro [llength $slacks] [lindex $slacks 0] \
      [lindex $slacks [expr {[llength $slacks] / 2}]]]
  }
  puts "clock gate enables at SS: setup slack at the ENA pin of each macro's gate (ps)"
  foreach macro $macros {
    set pin [get_pins $macro/clk]
    set chain {}
    while {1} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set gate [get_cells -quiet -of_objects $driver]
      if {[llength $gate] == 0 || ![string match BUF* [get_property $gate ref_name]]} {
        break
      }
      lappend chain [get_full_name $gate]
      set pin [get_pins [get_full_name $gate]/A]
    }
    if {[llength $gate] == 0 || ![string match ICG* [get_property $gate ref_name]]} {
      puts [format "%-36s no clock gate (clock through %d buffers)" $macro [llength $chain]]
      continue
    }
    set path [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max -group_path_count 1]
    puts [format "%-36s %-28s %7.1f ps  from %s%s" $macro [get_full_name $gate] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [expr {[llength $chain] ? ", through [join $chain {, }]" : ""}]]
  }
  set all [lsort -real $all]
  set below 0
  foreach slack $all {
    incr below [expr {$slack < 0}]
  }
  puts [format "%-36s %3d bits  worst %7.1f  median %7.1f  below 0: %d" all [llength $all] [lindex $all 0] \
    [lindex $all [expr {[llength $all] / 2}]] $below]
}
