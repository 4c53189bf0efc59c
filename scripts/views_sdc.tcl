source [file dirname [info script]]/../flow/$::env(DESIGN)/setup.tcl
set signoff_dir $::env(SIGNOFF_DIR)

read_db $results/6_final.odb

# LIBRARIES
# All three corners in one session, so that the register that the port
# budgets count from is the one nearest the mean clock arrival at every corner.
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  read_platform_libs $corner $corner
  if {[info procs read_partition_libs] ne ""} {
    read_partition_libs $corner $corner
  }
}

# PARASITICS
# Sign-off writes '|' as the divider when a layout's names hold slashes.
proc spef_divider {path} {
  set channel [open $path]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} {
      break
    }
  }
  close $channel
  return $divider
}

foreach corner $corners {
  set path $signoff_dir/parasitics/[string toupper $corner].spef
  sta::set_path_divider [spef_divider $path]
  read_spef -corner $corner $path
  sta::set_path_divider /
}

# CONSTRAINTS
# The SDC measures the clock arrival while it is read, so the parasitics go
# in first.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)

write_sdc -no_timestamp $::env(OUT)
