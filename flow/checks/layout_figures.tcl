# SLVT share, partition utilization and plain channels of a final layout
#
# RME_DESIGN names the level and RME_ODB its final database. Prints one line
# a figure and exits with 1 if one misses its target. RME_BREAK=1 spoils the
# database in memory first (SLVT cells, a wider channel, a fuller core), so
# that every check is seen to fail.

set design $::env(RME_DESIGN)
read_db $::env(RME_ODB)

# Targets of the specification
set slvt_limit 25.0
set utilization_target [dict create rme_bank 54.0 rme_walk 55.0]
set utilization_tolerance 3.0
set channel_limit 12.0

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc is_filler {name} {
  return [regexp {^(FILLER|DECAP)} $name]
}

proc is_repeater {name} {
  return [regexp {^(BUF|HB|INVx|TAPCELL|TIE)} $name]
}

# Spoiled copy
if {[info exists ::env(RME_BREAK)] && $::env(RME_BREAK)} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [is_filler $name] || ![string match *_ASAP7_75t_L $name]} continue
    set slvt_master [$db findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]]
    if {$slvt_master ne "NULL" && $swapped % 2 == 0} {
      $inst swapMaster $slvt_master
    }
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] eq "u_walk"} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round(10 * $micron)}] $y
    }
  }
  odb::Rect spoiled_core [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dx] * 9 / 10}] [$core yMax]
  $block setCoreArea spoiled_core
  set core [$block getCoreArea]
}

# Cells
set cells 0
set slvt 0
set area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend blocks $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {[is_filler $name]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "$design: no cells in $::env(RME_ODB)"
}

set share [expr {100.0 * $slvt / $cells}]
result "$design slvt_share" [expr {$share <= $slvt_limit}] \
  [format "%.1f%% of %d cells are SLVT (%d), at most %.0f%%" $share $cells $slvt $slvt_limit]

# Utilization of a partition: cells, taps and macros over the core
if {[dict exists $utilization_target $design]} {
  set target [dict get $utilization_target $design]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  result "$design utilization" [expr {abs($utilization - $target) <= $utilization_tolerance}] \
    [format "%.1f%% against %.0f%% +- %.0f" $utilization $target $utilization_tolerance]
}

# Plain channels
# A gap between two hardened blocks that face each other, or between a block
# and the core's edge, is a plain channel when it holds no cell but repeaters,
# taps and fillers. Gaps that hold logic (the request band, the entry and
# exit columns) are reported but not held to the limit.
if {[llength $blocks]} {
  set sides {}
  foreach inst $blocks {
    set box [$inst getBBox]
    lappend sides [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend sides [list "core west" [$core xMin] [$core yMin] [$core xMin] [$core yMax]]
  lappend sides [list "core east" [$core xMax] [$core yMin] [$core xMax] [$core yMax]]
  lappend sides [list "core south" [$core xMin] [$core yMin] [$core xMax] [$core yMin]]
  lappend sides [list "core north" [$core xMin] [$core yMax] [$core xMax] [$core yMax]]

  # Gaps between facing outlines with nothing between them
  set gaps {}
  foreach first $sides {
    lassign $first name_a ax0 ay0 ax1 ay1
    foreach second $sides {
      lassign $second name_b bx0 by0 bx1 by1
      if {$name_a eq $name_b || [string match core* $name_a]} continue
      if {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
        set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      } elseif {$by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1} {
        set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      } elseif {$bx1 <= $ax0 && [string match core* $name_b] && $by0 < $ay1 && $ay0 < $by1} {
        set gap [list $bx1 [expr {max($ay0, $by0)}] $ax0 [expr {min($ay1, $by1)}]]
      } elseif {$by1 <= $ay0 && [string match core* $name_b] && $bx0 < $ax1 && $ax0 < $bx1} {
        set gap [list [expr {max($ax0, $bx0)}] $by1 [expr {min($ax1, $bx1)}] $ay0]
      } else {
        continue
      }
      lassign $gap gx0 gy0 gx1 gy1
      if {$gx1 < $gx0 || $gy1 < $gy0} continue
      set blocked 0
      foreach other $sides {
        lassign $other name_c cx0 cy0 cx1 cy1
        if {$name_c in [list $name_a $name_b] || [string match core* $name_c]} continue
        if {$cx0 < $gx1 && $gx0 < $cx1 && $cy0 < $gy1 && $gy0 < $cy1} {
          set blocked 1
        }
      }
      if {$blocked} continue
      if {$bx0 >= $ax1 || $bx1 <= $ax0} {
        set width [expr {abs($gx1 - $gx0)}]
      } else {
        set width [expr {abs($gy1 - $gy0)}]
      }
      set key [lsort [list $name_a $name_b]]
      if {![dict exists $gaps $key]} {
        dict set gaps $key [list $width $gx0 $gy0 $gx1 $gy1]
      }
    }
  }

  # Cells inside each gap
  set widest 0.0
  dict for {key gap} $gaps {
    lassign $gap width gx0 gy0 gx1 gy1
    set logic 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_filler [$master getName]] || [is_repeater [$master getName]]} continue
      lassign [$inst getLocation] x y
      if {$x >= $gx0 && $x < $gx1 && $y >= $gy0 && $y < $gy1} {
        incr logic
      }
    }
    set kind [expr {$logic ? "logic region ($logic cells)" : "plain channel"}]
    puts [format "INFO %s gap %s to %s: %.2f um, %s" $design [lindex $key 0] [lindex $key 1] \
      [expr {$width / $micron}] $kind]
    if {!$logic} {
      set widest [expr {max($widest, $width / $micron)}]
    }
  }
  result "$design channels" [expr {$widest <= $channel_limit}] \
    [format "widest plain channel %.2f um, at most %.0f um" $widest $channel_limit]
}

if {$failures} {
  puts "layout figures $design: $failures failed"
  exit 1
}
puts "layout figures $design: PASS"
