# PINS CUT BY A GLOBAL-ROUTING CELL LINE
# The detailed router works in windows whose edges lie on the lines of the
# global-routing cell grid. A window takes in a pin when a kept wire of the
# pin's net has an end inside the window on the pin's shape, and then keeps
# only those of the pin's access points that lie inside the window. When a
# line cuts the pin, the pin's access points all lie on one side of it, and
# the net's kept wire joins the pin on the other side, the window beyond the
# line holds the wire's end but no access point, and the router stops with
# DRT-1231 ("Pin ... does not have access point"). The three pins met so far
# were such: scan inputs of dispatcher entries (SDFHx1, whose SI and SE pins
# are M2 bars of 0.12 and 1.0 um) with the net's wire joined at the bar's far
# end, 2 to 11 nm past the line at x = 45.030 or 57.000 um, the edge of the
# router's windows in its third pass (runs/top_routing.rst, runs/power.rst).
#
# sliver_pin_nets lists, from the database, every net whose wire has a
# shape on its own pin's layer that overlaps the pin beyond a line, and
# crosses that line, where no preferred access point of the pin lies beyond
# it. Lines are taken across the layer's preferred direction, since a wire
# is cut into pieces only along it. Only preferred access points are read
# (the database gives the rest to the router alone), so the list can hold
# pins that the router would find an access point for; those nets are only
# routed again. Cells of other orientations than R0, MX, MY and R180 are
# counted and named. Each entry: net, instance, pin, layer, line in DBU.
proc sliver_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 120 "the database has no global-routing cell grid"
  }
  set lines_of(0) [lsort -integer -unique [$grid getGridX]]
  set lines_of(1) [lsort -integer -unique [$grid getGridY]]
  set found {}
  set skipped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [dict create]
    set path_itr [odb::dbWirePathItr]
    $path_itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        dict lappend shapes [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set width [$master getWidth]
      set height [$master getHeight]
      set orient [$inst getOrient]
      if {$orient ni {R0 MX MY R180}} {
        incr skipped
        utl::warn FLW 121 "[$inst getName] stands in $orient; its pins are not read for cut lines"
        continue
      }
      # Access points stand relative to the instance's origin, with its
      # orientation applied.
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] ap_x ap_y
        lappend points [list [expr {$inst_x + $ap_x}] [expr {$inst_y + $ap_y}]]
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$box isVia] || $layer eq "NULL" || ![dict exists $shapes [$layer getName]]} {
            continue
          }
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          switch $orient {
            R0   { set pin [list $x0 $y0 $x1 $y1] }
            MX   { set pin [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
            MY   { set pin [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
            R180 { set pin [list [expr {$width - $x1}] [expr {$height - $y1}] \
                                 [expr {$width - $x0}] [expr {$height - $y0}]] }
          }
          lassign $pin x0 y0 x1 y1
          set pin [list [expr {$inst_x + $x0}] [expr {$inst_y + $y0}] [expr {$inst_x + $x1}] [expr {$inst_y + $y1}]]
          set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? 0 : 1}]
          set low [lindex $pin $axis]
          set high [lindex $pin [expr {$axis + 2}]]
          set lines $lines_of($axis)
          set index [lsearch -bisect -integer $lines $low]
          for {set i [expr {$index + 1}]} {$i < [llength $lines] && [lindex $lines $i] < $high} {incr i} {
            set line [lindex $lines $i]
            if {$line <= $low} {
              continue
            }
            foreach side {low high} {
              set part $pin
              lset part [expr {$side eq "low" ? $axis + 2 : $axis}] $line
              lassign $part p0 q0 p1 q1
              set held 0
              foreach point $points {
                lassign $point px py
                if {$p0 <= $px && $px <= $p1 && $q0 <= $py && $py <= $q1} {
                  set held 1
                }
              }
              if {$held} {
                continue
              }
              foreach rect [dict get $shapes [$layer getName]] {
                lassign $rect r0 s0 r1 s1
                if {$r0 < $p1 && $r1 > $p0 && $s0 < $q1 && $s1 > $q0 \
                      && [lindex $rect $axis] < $line && $line < [lindex $rect [expr {$axis + 2}]]} {
                  lappend found [list [$net getName] [$inst getName] [[$iterm getMTerm] getName] \
                                   [$layer getName] $line]
                  break
                }
              }
            }
          }
        }
      }
    }
  }
  if {$skipped > 0} {
    utl::warn FLW 122 "$skipped pins of cells in other orientations were not read for cut lines"
  }
  return [lsort -unique $found]
}

# sliver_pin_reroute takes the wires of the signal nets that sliver_pin_nets
# lists, so that the router routes them from their guides to an access point
# in its first pass. A clock net is named and kept, since the clock tree's
# wires stay as they are. Returns the names of the nets that lost their wires.
proc sliver_pin_reroute {} {
  set block [ord::get_db_block]
  set cleared {}
  foreach entry [sliver_pin_nets] {
    lassign $entry net_name inst_name pin_name layer line
    set net [$block findNet $net_name]
    utl::info FLW 123 [format "%s/%s (%s) is cut by the cell line at %.3f um beyond its access point, net %s" \
      $inst_name $pin_name $layer [ord::dbu_to_microns $line] $net_name]
    if {[$net getSigType] ne "SIGNAL"} {
      utl::warn FLW 124 "clock net $net_name keeps its wires"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared $net_name
    }
  }
  utl::info FLW 125 "[llength $cleared] nets joined to a pin beyond a cell line lost their wires"
  return $cleared
}
