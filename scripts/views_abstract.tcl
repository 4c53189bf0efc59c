source [file dirname [info script]]/../flow/dwe_top/setup.tcl
set corner $::env(CORNER)
set view [dict get {ss slow tt typical ff fast} $corner]
set out_dir $::env(OUT_DIR)

read_db $results/6_final.odb
read_platform_libs $corner
read_partition_libs $corner
source $platform_dir/setRC.tcl

# The clock ports' driving cells would be counted into every arc of the
# model, so the views are written from a copy of the SDC without drivers.
set channel [open $::env(SDC_DIR)/$design.func.sdc]
set text [read $channel]
close $channel
file mkdir $out_dir/logs
set copy $out_dir/logs/$design.$view.sdc
set channel [open $copy w]
puts $channel [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
close $channel
set ::clock_tree_built 1
read_checked_sdc $copy
set_propagated_clock [all_clocks]

read_spef $results/6_final.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib

# ABSTRACT
# The tool covers each occupied layer with the bounding box, and takes the
# floorplan's obstructions of the notch, which cover every layer from the
# implants to Pad, for occupation. Its OBS section is therefore replaced: the
# layers that carry a shape of the block are obstructed over the L alone, so
# that the notch stays free for the SoC.
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set tool_lef $out_dir/logs/$design.tool.lef
  write_abstract_lef -bloat_occupied_layers $tool_lef

  # L FROM THE DIE AREA
  set outline {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [$point getX] [$point getY]]
  }
  if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }
  set levels [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
  set rects {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set edges {}
    foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && min($y0, $y1) < $middle && $middle < max($y0, $y1)} {
        lappend edges $x0
      }
    }
    foreach {left right} [lsort -integer $edges] {
      lappend rects [list $left $bottom $right $top]
    }
  }

  # OCCUPIED LAYERS
  # Wires, supply straps, pins, and the pins and obstructions of every placed
  # master. Cut layers are left to the metal around them, as the tool does.
  proc box_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {$via eq "NULL"} {
      return [list [$box getTechLayer]]
    }
    return [list [$via getBottomLayer] [$via getTopLayer]]
  }

  set occupied {}
  set decoder [odb::dbWireDecoder]
  set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach layer [box_layers $box] {
          dict set occupied [$layer getName] 1
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $path_codes} {
        dict set occupied [[$decoder getLayer] getName] 1
      } elseif {$code == $odb::dbWireDecoder_TECH_VIA || $code == $odb::dbWireDecoder_VIA} {
        set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        dict set occupied [[$via getBottomLayer] getName] 1
        dict set occupied [[$via getTopLayer] getName] 1
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach layer [box_layers $box] {
          dict set occupied [$layer getName] 1
        }
      }
    }
  }
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      foreach layer [box_layers $box] {
        dict set occupied [$layer getName] 1
      }
    }
  }
  set layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {![dict exists $occupied [$layer getName]] || [$layer getType] eq "CUT"} {
      continue
    }
    $layer getName
  }]
  utl::info FLW 110 "abstract obstructs [join $layers {, }] over [llength $rects] rectangles"

  # OBS OVER THE L
  set lines {}
  foreach layer $layers {
    lappend lines "    LAYER $layer ;"
    foreach rect $rects {
      lappend lines "      RECT  [join [lmap value $rect {format %.11g [ord::dbu_to_microns $value]}]] ;"
    }
  }
  # The kit's technology LEF defines no OVERLAP layer. OpenROAD's reader then
  # drops the rest of the OBS section after this shape (ODB-0176), so it
  # must stay last.
  lappend lines "    LAYER OVERLAP ;"
  lappend lines "      POLYGON  [join [lmap value [concat {*}$outline] {format %.11g [ord::dbu_to_microns $value]}]] ;"

  set channel [open $tool_lef]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND $design\n" $text]
  if {$start < 0 || $end < $start} {
    utl::error FLW 111 "$tool_lef has no OBS section"
  }
  set channel [open $out_dir/$design.lef w]
  puts -nonewline $channel [string range $text 0 [expr {$start + 6}]]
  puts $channel [join $lines \n]
  puts -nonewline $channel [string range $text [expr {$end + 1}] end]
  close $channel
}
