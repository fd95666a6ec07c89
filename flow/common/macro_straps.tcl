# Straps across each macro's centre line, after the power grid
#
# The IR analysis draws each macro's whole current at its centre, on one M4
# power bar of each net (0.096 um wide, about 5 ohm/um), and each bar reaches
# M5 only through the small via arrays where straps cross it (11.8 ohm a
# cut). So every free track within 2.2 um of the centre line gets a strap,
# shared out so that both nets have straps on both sides of the centre, and
# each is joined to the bars below by the same vias as the grid's own straps.
# Each one is a supply pin too, so the top lands its via stacks on it as on
# the rest.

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
set window [expr {round(2.2 * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]

  # Free tracks near the centre line, nearest first
  set slots {}
  foreach track $tracks {
    set left [expr {$track - $width / 2}]
    set right [expr {$left + $width}]
    if {$left < [$box xMin] || $right > [$box xMax]} continue
    if {abs($track - $centre) > $window} continue
    lappend slots [list $track [expr {abs($track - $centre)}]]
  }

  foreach slot [lsort -integer -index 1 $slots] {
    set chosen [lindex $slot 0]
    set left [expr {$chosen - $width / 2}]
    set right [expr {$left + $width}]
    set all [concat [m5_straps [$block findNet VDD]] [m5_straps [$block findNet VSS]]]
    if {[overlapping $all $left $right [$box yMin] [$box yMax] $clearance]} continue

    # The slot goes to the net with fewer straps on its side of the centre,
    # so that both nets reach the centre from both sides.
    set counts {}
    foreach name {VSS VDD} {
      set count 0
      foreach strap [m5_straps [$block findNet $name]] {
        lassign $strap x0 x1 y0 y1
        if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
        set middle [expr {($x0 + $x1) / 2}]
        if {abs($middle - $centre) > $window} continue
        if {($middle < $centre) == ($chosen < $centre)} {
          incr count
        }
      }
      lappend counts $count
    }
    set net_name [expr {[lindex $counts 1] < [lindex $counts 0] ? "VDD" : "VSS"}]
    set net [$block findNet $net_name]
    set side [expr {$chosen < $centre ? "west" : "east"}]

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
    puts [format "Macro strap: %s %s of the centre of %s at x = %.3f um, %d vias" $net_name $side \
      [$inst getName] [expr {double($chosen) / $micron}] [llength $vias]]
    incr added
  }
}
puts "Macro straps: $added added."
