source [file dirname [info script]]/../flow/common/platform.tcl
source [file dirname [info script]]/../flow/common/procs.tcl

set level $::env(ECO_LEVEL)
set database $::env(ECO_DB)
set spef $::env(ECO_SPEF)
set sdc $::env(ECO_SDC)

read_db $database
read_platform_libs ss
set ::clock_tree_built 1
read_checked_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO STAGES
# ECO A puts round-half-to-even between the lane's accumulator and its result
# register. It was first put at 190 ps, and its runs took 446 to 461 ps at SS. ECO B puts a search for the next lane with a
# credit after the credit counters and the round-robin pointer, about three
# gate levels. Each stage's registers and its needed slack:
if {$level eq "dwe_lane"} {
  set stage "normalize"
  set from_pattern {u_accum.accumulator*}
  set to_pattern {u_accum.res_pixel*}
  set needed_ps 500
  set needed_um2 40
} else {
  set stage "lane choice"
  set from_pattern {u_dispatch.credit* u_dispatch.u_dispatch_select.pointer*}
  set to_pattern ""
  set needed_ps 100
  set needed_um2 20
}

set from [get_cells $from_pattern]
if {[llength $from] == 0} {
  puts "FAIL no registers match $from_pattern"
  exit 1
}
if {$to_pattern eq ""} {
  set paths [find_timing_paths -from $from -path_delay max -group_path_count 1]
  set registers $from
} else {
  set to [get_cells $to_pattern]
  if {[llength $to] == 0} {
    puts "FAIL no registers match $to_pattern"
    exit 1
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  set registers [concat $from $to]
}
if {[llength $paths] == 0} {
  puts "FAIL no timed path from $from_pattern"
  exit 1
}
set path [lindex $paths 0]
set slack_ps [get_property $path slack]
report_checks -from $from {*}[expr {$to_pattern eq "" ? {} : [list -to $to]}] -path_delay max \
  -format full_clock_expanded -digits 1

# FREE SITES
# Free area is counted over the rows inside the stage registers' bounding box
# widened by 10 um, less every cell but fill and decap.
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach cell $registers {
  set inst [sta::sta_to_db_inst $cell]
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {10 * $dbu}]
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

proc clipped {box window} {
  lassign $window wx0 wy0 wx1 wy1
  set dx [expr {min([$box xMax], $wx1) - max([$box xMin], $wx0)}]
  set dy [expr {min([$box yMax], $wy1) - max([$box yMin], $wy0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [clipped [$row getBBox] $window]}]
}
set used_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set used_area [expr {$used_area + [clipped [$inst getBBox] $window]}]
}
set free_um2 [expr {($row_area - $used_area) / ($dbu * $dbu)}]
set window_um [lmap value $window {format %.1f [expr {double($value) / $dbu}]}]

# RESULT
set result pass
if {$slack_ps < $needed_ps || $free_um2 < $needed_um2} {
  set result FAIL
}
puts [format "%-10s %-12s slack %.1f ps (at least %d), free area %.1f um2 in %s (at least %d) %s" \
  $level $stage $slack_ps $needed_ps $free_um2 $window_um $needed_um2 $result]
exit [expr {$result eq "pass" ? 0 : 1}]
