# CLOCK GATES
# The wrapper's ICGx1 drives the root buffer of its own subtree, which the
# tree builder places at the middle of the gate's registers. Over that wire
# its output slew reached 150 ps at global route, so every gate is sized up
# before the tree is built.
proc size_clock_gates {from to} {
  set master [[ord::get_db] findMaster $to]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      incr count
    }
  }
  utl::info FLW 16 "$count clock gates sized from $from to $to"
}

# MACRO CLOCKS
# The tree builder puts macros on a tree of their own, clocked well apart from
# the registers, so their clock pins are taken off before the tree is built.
proc detach_macro_clocks {pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm $pin] eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  return $detached
}

proc clock_leaf_nets {root} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The leaf net whose driver is nearest to a point.
proc nearest_leaf_net {root x y} {
  set best ""
  set best_distance 1e18
  foreach net [clock_leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 14 "no leaf of $root near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  return $best
}

# REPAIR
# Shift paths run from each flop straight into the next one's scan input, so
# hold is repaired with the scan enable free.
proc repair_clock_timing {hold_margin} {
  repair_timing -setup -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100
}

# REPORTS
proc write_clock_reports {path} {
  file mkdir [file dirname $path]
  sta::redirect_file_begin $path
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {ss ff} {
    puts "\nCORNER $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_checks -path_delay max -scenes $corner -group_path_count 2 -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 2 -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}

# GATED MACRO CLOCKS
# Each SRAM's clock comes from a clock gate of its own (dwe_sram_256x64). The
# gates are taken off the tree before it is built, as the macros were, and
# each is then driven from the input of the leaf buffer nearest its macro and
# placed at the macro's clock pin. The macro's edge so arrives with the
# leaves that launch and take its data, and the gate loads none of them.
proc detach_macro_clock_gates {pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm $pin] eq "NULL"} {
      continue
    }
    set macro_pin [$inst findITerm $pin]
    set gate ""
    foreach iterm [[$macro_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 18 "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend detached [list $gate_clock [[$gate_clock getNet] getName] $macro_pin]
    $gate_clock disconnect
  }
  return $detached
}

proc attach_macro_clock_gates {detached} {
  foreach entry $detached {
    lassign $entry gate_clock root macro_pin
    lassign [$macro_pin getAvgXY] found x y
    set leaf [nearest_leaf_net $root $x $y]
    set parent ""
    foreach pin [$leaf getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      foreach input [[$pin getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
    }
    if {$parent eq ""} {
      utl::error FLW 16 "no input net on the driver of [$leaf getName]"
    }
    $gate_clock connect $parent
    set gate [$gate_clock getInst]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 17 "[$gate getName] clocks [[$macro_pin getInst] getName] from [$parent getName]"
  }
}
