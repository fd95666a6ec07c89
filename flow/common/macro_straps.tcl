# Straps across each macro's centre line, after the power grid
#
# The IR analysis draws each macro's whole current at its centre, on its M4
# power bars, which are 0.096 um wide (about 5 ohm/um). Where no strap of a
# net covers that point, one is laid over the macro with its edge on the
# centre line, clear of the other net's straps, and joined to the bars below
# by the same vias as the grid's own straps. Each one is a supply pin too, so
# the top lands its via stacks on it as on the rest.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set layer [$tech findLayer M5]
set width [expr {round($::env(RME_STRAP_WIDTH) * $micron)}]
set clearance [expr {round(0.12 * $micron)}]
set tracks [[$block findTrackGrid $layer] getGridX]

# M5 straps of each net as {xMin xMax yMin yMax}
proc m5_straps {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend found [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  return $found
}

proc overlapping {straps left right bottom top gap} {
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    if {$x0 < $right + $gap && $left - $gap < $x1 && $y0 < $top && $bottom < $y1} {
      return 1
    }
  }
  return 0
}

set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]

  foreach net_name {VDD VSS} other_name {VSS VDD} {
    set net [$block findNet $net_name]
    set own [m5_straps $net]
    if {[overlapping $own $centre $centre [$box yMin] [$box yMax] 0]} continue
    set others [m5_straps [$block findNet $other_name]]

    # Nearest track whose strap reaches the centre line and keeps clear of
    # the other net
    set chosen ""
    foreach track $tracks {
      set left [expr {$track - $width / 2}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set miss [expr {$right < $centre ? $centre - $right : ($left > $centre ? $left - $centre : 0)}]
      if {$miss > $width} continue
      if {[overlapping $others $left $right [$box yMin] [$box yMax] $clearance]} continue
      if {$chosen eq "" || $miss < $best} {
        set chosen $track
        set best $miss
      }
    }
    if {$chosen eq ""} {
      error "no room for a $net_name strap over the centre of [$inst getName]"
    }

    # The grid's vias from this net's bars to a strap over the same macro
    set vias {}
    set via_x ""
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
        lassign [$wire getViaXY] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {[[[$wire getBlockVia] getTopLayer] getName] ne "M5"} continue
        if {$via_x eq ""} {
          set via_x $x
        }
        if {$x == $via_x} {
          lappend vias [list [$wire getBlockVia] $y]
        }
      }
    }
    if {![llength $vias]} {
      error "$net_name has no vias onto [$inst getName] to copy"
    }

    set left [expr {$chosen - $width / 2}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $left [$box yMin] [expr {$left + $width}] [$box yMax] STRIPE
    foreach entry $vias {
      lassign $entry via y
      odb::dbSBox_create $swire $via $chosen $y STRIPE
    }
    set pin [lindex [[$block findBTerm $net_name] getBPins] 0]
    odb::dbBox_create $pin $layer $left [$box yMin] [expr {$left + $width}] [$box yMax]
    puts [format "Macro strap: %s over %s at x = %.3f um, %d vias" $net_name [$inst getName] \
      [expr {double($chosen) / $micron}] [llength $vias]]
    incr added
  }
}
puts "Macro straps: $added added."
