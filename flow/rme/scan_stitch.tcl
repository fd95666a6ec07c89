# Scan chains of the top, stitched by location after global placement

# Chain 0 goes on from the last partition (u_bank3) through the top's clk
# flops to scan_out[0]. Chain 1 holds the clk_lite flops, from scan_in[1] to
# scan_out[1], so neither chain changes clock and no lockup latch is needed.
# Within a chain the flops are visited column by column over their own
# bounding box, up one column and down the next, starting at the column
# nearest the head. SDFH has only QN, so the chains invert at every stage.

set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {name input output location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(RME_SCAN_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] _} $name]]
    $port connect $net
  }
  return $net
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Order flops by columns and connect SI to the previous stage, starting from
# head at location start. Returns the net of the last QN.
proc stitch {flops head start} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre [$flop getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set count [llength $flops]
  set columns [expr {max(1, int(ceil($width / sqrt(3.0 * $width * $height / $count))))}]
  set column_width [expr {$width / double($columns)}]
  lassign $start start_x start_y
  set from_east [expr {$start_x > $left + $width / 2}]
  set from_north [expr {$start_y > $bottom + $height / 2}]

  set keyed {}
  foreach flop $flops x $xs y $ys {
    set column [expr {min($columns - 1, int(($x - $left) / $column_width))}]
    if {$from_east} {
      set column [expr {$columns - 1 - $column}]
    }
    set upward [expr {($column % 2 == 0) != $from_north}]
    lappend keyed [list $column [expr {$upward ? $y : -$y}] $x $flop]
  }

  set previous $head
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] {
    set flop [lindex $entry 3]
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
      [$flop findITerm QN] connect $output
    }
    set previous $output
  }
  return $previous
}

# Hand the last stage to a scan_out port. The RTL ties the port low: the
# port's buffer, or a new one at the pin, takes the chain instead, and the
# tie cell goes once nothing else uses it.
proc finish {last port} {
  set block [ord::get_db_block]
  set net [port_net $port]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $last
  } elseif {$driver eq "" || [is_tie [$driver getInst]]} {
    set tie_net $net
    if {$driver ne ""} {
      $driver disconnect
      odb::dbInst_destroy [$driver getInst]
    }
    new_buffer "[string map {[ _ ] _} $port]_buffer" $last $net [centre [$pin getBBox]]
  } else {
    utl::error FLW 930 "$port is driven by [[$driver getInst] getName], not by a tie cell"
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie [$iterm getInst]] && [llength [$tie_net getITerms]] == 1} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  if {$tie_net ne $net && ![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
    odb::dbNet_destroy $tie_net
  }
}

# Flops by clock
set lite_net ""
set core_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set lite_net [[$inst findITerm GCLK] getNet]
  }
}
set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $core_net} {
    lappend core_flops $inst
  } elseif {$clock eq $lite_net} {
    lappend lite_flops $inst
  } else {
    utl::error FLW 931 "[$inst getName] is clocked by [$clock getName], neither clk nor clk_lite"
  }
}

# Chain 0, from the last partition
set bank_out [[$block findInst u_bank3] findITerm scan_out]
set head [$bank_out getNet]
if {$head eq "NULL"} {
  set head [odb::dbNet_create $block u_bank3_scan_out]
  $bank_out connect $head
}
finish [stitch $core_flops $head [centre [$bank_out getBBox]]] {scan_out[0]}

# Chain 1, from its own port
set in_net [port_net {scan_in[1]}]
set in_pin [lindex [[$block findBTerm {scan_in[1]}] getBPins] 0]
set head ""
foreach iterm [$in_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set head [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$head eq ""} {
  set head [odb::dbNet_create $block scan_in_1_buffered]
  new_buffer scan_in_1_buffer $in_net $head [centre [$in_pin getBBox]]
}
finish [stitch $lite_flops $head [centre [$in_pin getBBox]]] {scan_out[1]}

utl::info FLW 932 "scan chains: [llength $core_flops] clk flops after the partitions, [llength $lite_flops] clk_lite flops"

# Buffer trees of scan_en and the reset
source $::env(RME_COMMON)/fanout_tree.tcl
