# Scan chains of the top, stitched by location after global placement

# Eight chains, each on one clock. The RTL gives every chain a head register
# on its scan_in port and a tail register on its scan_out port, and leads
# chains 0 to 4 through the partitions' own chains between them. Chains 5
# and 6 take the top's clk flops, split by location into a west and an east
# half of equal length (chain 5 west), and chain 7 its clk_lite flops. Each
# of these three is put between its head and tail register: the first flop's
# SI takes the head register's output, and what read that output (the tail
# register's input logic) reads the last flop instead. Within a chain the
# flops are visited column by column over their own bounding box, up one
# column and down the next, starting at the column nearest the head. SDFH
# has only QN, so the chains invert at every stage.

set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# The head register of a chain and the output net it drives
proc head_net {chain} {
  set block [ord::get_db_block]
  set head [$block findInst "scan_head_q\\\[$chain\\\]\$_DFF_P_"]
  if {$head eq "NULL"} {
    utl::error FLW 933 "no head register scan_head_q\[$chain\]"
  }
  set net [[$head findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 934 "the head register of chain $chain drives nothing"
  }
  return [list $head $net]
}

# Put flops between the head and the tail register of a chain
proc splice {chain flops} {
  lassign [head_net $chain] head net
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend readers $iterm }
  }
  if {![llength $readers]} {
    utl::error FLW 935 "nothing reads the head register of chain $chain"
  }
  set last [stitch $flops $net [centre [$head getBBox]]]
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $last
  }
  utl::info FLW 936 "scan chain $chain: [llength $flops] flops between [$head getName] and [llength $readers] readers of its output"
}

# The clk flops in two halves by location, west to chain 5
set keyed {}
foreach flop $core_flops {
  lassign [centre [$flop getBBox]] x y
  lappend keyed [list $x $y [$flop getName] $flop]
}
set keyed [lsort -real -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $keyed]]]
set half [expr {[llength $keyed] / 2}]
set west {}
set east {}
foreach entry [lrange $keyed 0 [expr {$half - 1}]] { lappend west [lindex $entry 3] }
foreach entry [lrange $keyed $half end] { lappend east [lindex $entry 3] }

splice 5 $west
splice 6 $east
splice 7 $lite_flops

utl::info FLW 932 "scan chains: [llength $west] clk flops on chain 5, [llength $east] on chain 6, [llength $lite_flops] clk_lite flops on chain 7"

# Buffer trees of scan_en and the reset
source $::env(RME_COMMON)/fanout_tree.tcl
