# Before repair after global placement: every port's buffer at its pin
#
# Global placement treats the wire from a pin to its first cell like any
# other, so port buffers ended up to 225 um inside the die, and those port
# nets broke the slew limit after routing (0.411 ns against 0.32 ns at SS),
# since repair cannot size the driver outside. Each input's first buffer and
# each output's last one are set down just inside the core beside the pin,
# or beside the partition under the pin, and repair then treats the long
# wire behind them as an ordinary net. A port net without a buffer of its
# own gets one.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The partition under a cell of this master at x y, or NULL
proc partition_under {x y master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x + [$master getWidth] > [$box xMin] && $x < [$box xMax] \
        && $y + [$master getHeight] > [$box yMin] && $y < [$box yMax]} {
      return $inst
    }
  }
  return NULL
}

# Lower-left corner for a cell of this master beside the pin, inside the core
proc beside_pin {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}

# Clock ports keep their nets for the tree
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set core [$block getCoreArea]
set moved 0
set added 0
set beside 0
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getName] in $clock_ports} continue

  if {[$bterm getIoType] eq "INPUT"} {
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  } else {
    set driver [$net getFirstOutput]
    set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
  }
  if {![llength $cells] || 1 in [lmap cell $cells {[$cell getMaster] isBlock}]} continue

  set buffer ""
  if {[llength $cells] == 1 && [is_buffer [lindex $cells 0]]} {
    set buffer [lindex $cells 0]
    set master [$buffer getMaster]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set master $buffer_master
  } else {
    lappend kept [$bterm getName]
    continue
  }
  # Pins above a partition get the nearest place beside it
  lassign [beside_pin $bterm $master] x y
  set partition [partition_under $x $y $master]
  if {$partition ne "NULL"} {
    set box [$partition getBBox]
    set gap [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    set best ""
    foreach candidate [list [list [expr {[$box xMin] - $gap - [$master getWidth]}] $y] \
                            [list [expr {[$box xMax] + $gap}] $y] \
                            [list $x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
                            [list $x [expr {[$box yMax] + $gap}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx + [$master getWidth] > [$core xMax]} continue
      if {$cy < [$core yMin] || $cy + [$master getHeight] > [$core yMax]} continue
      if {[partition_under $cx $cy $master] ne "NULL"} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $candidate
        set nearest $distance
      }
    }
    if {$best eq ""} {
      lappend kept [$bterm getName]
      continue
    }
    lassign $best x y
    incr beside
  }

  if {$buffer eq ""} {
    # a buffer of its own, ahead of every load
    set buffer [odb::dbInst_create $block $master port_buffer_$added]
    set inner [odb::dbNet_create $block port_buffer_${added}_out]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    incr added
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Port buffers: $moved set near their pins, $beside of them beside the partition under the pin, $added new, [llength $kept] left in place."
if {[llength $kept]} {
  puts "Port buffers left in place: [join [lrange $kept 0 19] {, }]"
}
global_connect
