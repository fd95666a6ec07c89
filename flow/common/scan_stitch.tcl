# Scan chain stitching by location, after global placement
# The flops are visited column by column, up one column and down the next,
# starting at the column nearest scan_in. With an even number of columns the
# chain ends on the side it started from, where scan_out is. All flops of a
# partition share one clock, so the chain needs no lockup latch.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no $name port"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

# New port buffers copy the one that the flow put on scan_en
proc port_buffer_master {block} {
  foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      return [[$iterm getInst] getMaster]
    }
  }
  error "scan_en has no port buffer to copy"
}

proc add_buffer {block name input output location} {
  set buffer [odb::dbInst_create $block [port_buffer_master $block] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {!$count} {
  error "no scan flops to stitch"
}

# Chain head: the scan_in port's buffer, or a new one at the pin
set in_net [scan_port_net $block scan_in]
set in_pin [lindex [[$block findBTerm scan_in] getBPins] 0]
set head ""
foreach iterm [$in_net getITerms] {
  if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
    set head [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$head eq ""} {
  set head [odb::dbNet_create $block scan_in_buffered]
  add_buffer $block scan_in_buffer $in_net $head [centre $in_pin]
}

# Column order
# The column width balances the run along each column against the hops
# between neighbours across it.
set core [$block getCoreArea]
set left [$core xMin]
set width [expr {[$core xMax] - $left}]
set height [expr {[$core yMax] - [$core yMin]}]
set column_width [expr {sqrt(3.0 * $width * $height / $count)}]
set columns [expr {int(ceil($width / $column_width))}]
set columns [expr {max(2, $columns + $columns % 2)}]
set column_width [expr {$width / double($columns)}]
lassign [centre $in_pin] in_x in_y
set from_east [expr {$in_x > $left + $width / 2}]
set from_north [expr {$in_y > [$core yMin] + $height / 2}]

set keyed {}
foreach flop $flops {
  lassign [centre $flop] x y
  set column [expr {min($columns - 1, int(($x - $left) / $column_width))}]
  if {$from_east} {
    set column [expr {$columns - 1 - $column}]
  }
  set upward [expr {($column % 2 == 0) != $from_north}]
  lappend keyed [list $column [expr {$upward ? $y : -$y}] $x $flop]
}
set ordered [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]]

# Stitch
set previous $head
set length 0
lassign [centre $in_pin] last_x last_y
foreach entry $ordered {
  set flop [lindex $entry 3]
  [$flop findITerm SI] connect $previous
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }
  lassign [centre $flop] x y
  set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
  set last_x $x
  set last_y $y
  set previous $output
}

# Chain tail
# The RTL ties scan_out low. The tie cell goes, and the port's buffer (or a
# new one at the pin) takes the last flop instead.
set out_net [scan_port_net $block scan_out]
set out_pin [lindex [[$block findBTerm scan_out] getBPins] 0]
set driver ""
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
if {$driver ne "" && [is_buffer [$driver getInst]]} {
  set buffer_input [[$driver getInst] findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
} elseif {$driver eq "" || [is_tie [$driver getInst]]} {
  set tie_net $out_net
} else {
  error "scan_out is driven by [[$driver getInst] getName], not by a tie cell"
}

set tie_loads 0
set tie_drivers {}
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr tie_loads
  } elseif {[is_tie [$iterm getInst]]} {
    lappend tie_drivers $iterm
  } else {
    error "scan_out is driven from [[$iterm getInst] getName], not from a tie cell"
  }
}
if {!$tie_loads} {
  foreach iterm $tie_drivers {
    set tie [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
}
if {$tie_net eq $out_net} {
  add_buffer $block scan_out_buffer $previous $out_net [centre $out_pin]
} elseif {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
  odb::dbNet_destroy $tie_net
}

puts "Scan chain: $count flops in $columns columns, [format %.0f [expr {$length / $micron}]] um between cells."

# Buffer trees of scan_en and the reset
source $::env(RME_COMMON)/fanout_tree.tcl
