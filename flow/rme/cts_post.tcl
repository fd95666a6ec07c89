# After the clock tree: the tree's stragglers, the partitions and the clk_lite
# gate put at the registers' mean arrival, then the SDC against the built
# tree, and repair

source $::env(RME_FLOW)/clock_balance.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of clk from the port through the tree's buffers, the gate's output
# excluded, or of clk_lite from the gate's output
proc rme_core_clock_nets {{clock clk}} {
  if {$clock eq "clk"} {
    set pending [list [[[ord::get_db_block] findBTerm clk] getNet]]
  } else {
    set pending [list [[[rme_lite_gate] findITerm GCLK] getNet]]
  }
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    foreach inst [rme_buffer_loads $net] {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

proc rme_lite_gate {} {
  set gate {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate $inst
    }
  }
  if {[llength $gate] != 1} {
    utl::error FLW 944 "expected one clock gate, found [llength $gate]"
  }
  return $gate
}

proc rme_buffer_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# {corner arrival} at a pin, or where a net starts, at its driver's output
proc rme_arrivals {pin {clock clk}} {
  set found {}
  foreach corner $::env(CORNERS) {
    dict set found $corner [rme_pin_arrival $pin $corner $clock]
  }
  return $found
}

proc rme_net_arrivals {net {clock clk}} {
  set driver [$net getFirstOutput]
  return [rme_arrivals [[$driver getInst] getName]/[[$driver getMTerm] getName] $clock]
}

# Stranded registers
# The tree builder left three registers on a leaf whose buffer stood 83 um
# away, and the farthest saw 80 ps of clock slew at TT against 60 ps. Each
# register more than 50 um from its leaf buffer moves to the nearest leaf
# buffer of the same tree. The clk_lite tree needs it too: one of its
# registers, placed in the channel beside the walk engine, stood 65 um from
# its leaf and saw 64 ps.
proc rme_rehome_stranded {tree} {
  set block [ord::get_db_block]
  set reach [expr {50 * [$block getDbUnitsPerMicron]}]
  set leaves {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_*_$tree [$net getName]] && [$net getFirstOutput] ne "NULL"} {
      lappend leaves [list $net {*}[[[$net getFirstOutput] getInst] getLocation]]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach} continue
      set best ""
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best eq "" || $distance < $nearest} {
          set best $other_net
          set nearest $distance
        }
      }
      if {$best eq $net} continue
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}
utl::info FLW 948 "clock tree: [rme_rehome_stranded clk_regs] stranded registers moved to a nearer leaf"
utl::info FLW 948 "clock tree: [rme_rehome_stranded clk_lite] stranded clk_lite registers moved to a nearer leaf"

# Branch nets of many leaf buffers
source $::env(RME_COMMON)/clock_split.tcl
# The clk_lite tree's few leaves lie far apart, and one branch net reached
# six leaf buffers across 175 um, the farthest at 78 ps of slew at TT, so
# its nets are split by length as well.
set copies [rme_split_branch_nets [rme_core_clock_nets clk]]
incr copies [rme_split_branch_nets [rme_core_clock_nets clk_lite] 8 80]
utl::info FLW 956 "clock tree: $copies branch buffers added for long branch nets or nets of more than eight leaf buffers"
estimate_parasitics -placement
estimate_parasitics -placement

# Trunk nets of the tree. Leaf nets and hang chains are left out, since a
# later hang may move them, and one hang should never move another.
# The clk_lite gate's own output is no feed either: its ICGx1 drives the
# tree's root buffer, and with three chains on it as well the root buffer's
# input saw 188.9 ps of slew at SS.
proc rme_candidates {{clock clk}} {
  set found {}
  foreach net [rme_core_clock_nets $clock] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *_clock_buffer_* [[$driver getInst] getName]]} continue
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend found [list $net [rme_net_arrivals $net $clock]]
    }
  }
  return $found
}

proc rme_means {clock} {
  set found {}
  dict for {corner values} [rme_register_spread $clock] {
    dict set found $corner [lindex $values 0]
  }
  return $found
}

proc rme_new_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RME_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Hang a clock pin on a chain of buffers of its own, led from the clock net
# whose arrival plus the chain comes nearest the target at every corner. The
# chain spreads its buffers along the way to the pin, at least one every
# 40 um, because a long unbuffered wire is as slow at the fast corner as at
# the slow one while the partitions' and the top's trees are not. A buffer
# is taken as 25 ps at the slow corner and 16 ps at the fast one, and the
# chain's wire as a delay per micron that each of three tries measures again.
# Where the best is still more than 8 ps off, one buffer more and one fewer
# are tried too, and the best try is kept. A retarget command, where given,
# names the targets again after each try, for a pin whose target depends on
# what the chain gives it.
proc rme_hang {iterm name targets {retarget {}} {clock clk}} {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  rme_unhang $iterm
  set candidates [rme_candidates $clock]

  set intercept {slow 25.0 fast 16.0}
  set per_micron {slow 0.1 fast 0.1}
  set tried {}
  set kept ""
  set previous ""
  for {set try 0} {$try < 6} {incr try} {
    if {$try < 3} {
      set chosen ""
      foreach candidate $candidates {
        lassign $candidate feed arrivals
        lassign [[[$feed getFirstOutput] getInst] getLocation] x y
        set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
        set fewest [expr {max(1, int(ceil($length / 40.0)))}]
        for {set stages $fewest} {$stages <= $fewest + 6} {incr stages} {
          set mismatch 0.0
          dict for {corner target} $targets {
            set estimate [expr {[dict get $arrivals $corner] + $stages * [dict get $intercept $corner] \
              + [dict get $per_micron $corner] * $length}]
            set mismatch [expr {max($mismatch, abs($estimate - $target))}]
          }
          if {$chosen eq "" || $mismatch < $best} {
            set chosen [list $feed $arrivals $x $y $length $stages]
            set best $mismatch
          }
        }
      }
      if {$chosen in $tried} {
        set chosen $kept
      }
    } elseif {$try < 5 && $kept_error > 8.0} {
      # one buffer more or fewer than the best so far, where the model is off
      lassign $kept feed arrivals x y length stages
      incr stages [expr {$try == 3 ? 1 : -1}]
      set chosen [list $feed $arrivals $x $y $length $stages]
      if {$stages < max(1, int(ceil($length / 40.0))) || $chosen in $tried} continue
    } else {
      set chosen $kept
    }
    if {$chosen eq $previous} break
    lappend tried $chosen
    lassign $chosen feed arrivals x y length stages

    rme_unhang $iterm
    $iterm disconnect
    set net $feed
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {($stage - 1.0) / $stages}]
      set net [rme_new_buffer ${name}_clock_buffer_$stage $net \
        [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]]
    }
    $iterm connect $net
    estimate_parasitics -placement
    set previous $chosen
    if {[llength $retarget]} {
      set targets [{*}$retarget]
    }

    set offsets {}
    set error 0.0
    set reached [rme_arrivals $pin_name $clock]
    dict for {corner target} $targets {
      set arrival [dict get $reached $corner]
      set wire [expr {$arrival - [dict get $arrivals $corner] - $stages * [dict get $intercept $corner]}]
      dict set per_micron $corner [expr {max(0.0, $wire / max($length, 1.0))}]
      lappend offsets [format "%s %+.1f" $corner [expr {$arrival - $target}]]
      set error [expr {max($error, abs($arrival - $target))}]
    }
    if {$kept eq "" || $error < $kept_error} {
      set kept $chosen
      set kept_error $error
      set kept_offsets $offsets
    }
  }
  lassign $kept feed arrivals x y length stages
  utl::info FLW 943 "clock tree: $pin_name fed from [$feed getName] through $stages buffers,\
    [format %.0f $length] um away, off its target by [join $kept_offsets {, }] ps"
}

# Undo a hang: the chain of hang buffers ahead of a pin goes, and the pin is
# left on the feed
proc rme_unhang {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match *_clock_buffer_* [$driver getName]] || [llength [$net getITerms]] > 2} break
    set feed [[$driver findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $feed
    set net $feed
  }
}

# The net at the head of the register tree: the last one on the way down
# from the port whose branch still holds every register on clk
proc rme_register_root {} {
  set counts {}
  set nets [rme_core_clock_nets]
  foreach net [lreverse $nets] {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr count
      }
    }
    foreach inst [rme_buffer_loads $net] {
      incr count [dict get $counts [[[$inst findITerm Y] getNet] getName]]
    }
    dict set counts [$net getName] $count
  }
  set total [dict get $counts [[lindex $nets 0] getName]]
  set root [lindex $nets 0]
  set found 1
  while {$found} {
    set found 0
    foreach inst [rme_buffer_loads $root] {
      set net [[$inst findITerm Y] getNet]
      if {[dict get $counts [$net getName]] == $total} {
        set root $net
        set found 1
        break
      }
    }
  }
  return $root
}

# Leaf buffers out of reach of their feed
# A clk_lite leaf buffer beside the north edge hung 134 um from its feed in
# the band, and its input saw 82 ps of slew at TT against 60 ps. A leaf
# buffer more than 80 um from its feed moves to the middle of the way to its
# registers, out of any partition, which splits one long wire into two
# shorter ones. A repeater there instead put its registers 24 ps later. The
# clk tree is left alone: there the move left registers at the south edge
# out of their leaf's reach, and chains of their own took 100 buffers.
proc rme_move_far_leaves {clock} {
  set block [ord::get_db_block]
  set reach [expr {80 * [$block getDbUnitsPerMicron]}]
  set sink_reach [expr {45 * [$block getDbUnitsPerMicron]}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach net [rme_core_clock_nets $clock] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] feed_x feed_y
    foreach inst [rme_buffer_loads $net] {
      set sinks {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
          lappend sinks [[$iterm getInst] getLocation]
        }
      }
      lassign [$inst getLocation] x y
      if {![llength $sinks] || abs($x - $feed_x) + abs($y - $feed_y) <= $reach} continue
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
      }
      # Halfway, or nearer the registers where one of them would be more
      # than 45 um away, since the far-register rule below gives each such
      # register a chain of its own.
      set centre_x [expr {$sum_x / [llength $sinks]}]
      set centre_y [expr {$sum_y / [llength $sinks]}]
      for {set step 10} {$step >= 0} {incr step -1} {
        set x [expr {round($centre_x + $step / 20.0 * ($feed_x - $centre_x))}]
        set y [expr {round($centre_y + $step / 20.0 * ($feed_y - $centre_y))}]
        set farthest 0
        foreach sink $sinks {
          set farthest [expr {max($farthest, abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y))}]
        }
        if {$farthest <= $sink_reach} break
      }
      foreach box $partitions {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
          [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
      }
      $inst setLocation $x $y
      incr moved
    }
  }
  estimate_parasitics -placement
  return $moved
}

# Early leaves
# Leaves next to a branch point of the tree come out early, up to 19 ps at
# SS in the middle of the band. Where two or more leaves of one branch net
# are more than 15 ps early, one buffer at their centroid takes them all,
# where a chain for each leaf took two buffers.
proc rme_delay_early_groups {} {
  set block [ord::get_db_block]
  set groups {}
  dict for {leaf offsets} [rme_leaf_offsets] {
    if {[dict get $offsets slow] >= -15.0} continue
    set feed [[[$block findInst $leaf] findITerm A] getNet]
    dict lappend groups [$feed getName] $leaf
  }
  set inserted 0
  dict for {feed leaves} $groups {
    if {[llength $leaves] < 2} continue
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      lassign [[$block findInst $leaf] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set net [rme_new_buffer ${feed}_early [$block findNet $feed] \
      [expr {round($sum_x / [llength $leaves])}] [expr {round($sum_y / [llength $leaves])}]]
    foreach leaf $leaves {
      set iterm [[$block findInst $leaf] findITerm A]
      $iterm disconnect
      $iterm connect $net
    }
    incr inserted
  }
  estimate_parasitics -placement
  return $inserted
}

# Stragglers
# The tree's last branches end at the middle of the die, so the few leaves
# towards the entry and exit columns hang at the end of long wires and see
# the clock well after the rest. Each leaf whose registers are more than
# 15 ps off the mean at the slow corner is hung again.
proc rme_leaf_offsets {} {
  set means [rme_means clk]
  lassign [::clock_arrival::measure clk] name pins
  set leaves {}
  dict for {pin corners} $pins {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    if {[$net getFirstOutput] eq "NULL"} continue
    set leaf [[$net getFirstOutput] getInst]
    dict for {corner arrival} $corners {
      dict lappend leaves [$leaf getName] $corner [sta::time_sta_ui $arrival]
    }
  }
  set found {}
  dict for {leaf times} $leaves {
    set offsets {}
    foreach corner $::env(CORNERS) {
      set values {}
      foreach {key value} $times {
        if {$key eq $corner} {
          lappend values $value
        }
      }
      dict set offsets $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $means $corner]}]
    }
    dict set found $leaf $offsets
  }
  return $found
}

proc rme_hang_stragglers {} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set moved 0
  dict for {leaf offsets} [rme_leaf_offsets] {
    if {abs([dict get $offsets slow]) <= 15.0} continue
    lassign [[$block findInst $leaf] getLocation] leaf_x leaf_y
    utl::info FLW 951 [format "clock tree: %s at (%.1f, %.1f) um, %+.1f ps off the mean at SS, %+.1f at FF" $leaf \
      [expr {$leaf_x / $micron}] [expr {$leaf_y / $micron}] [dict get $offsets slow] [dict get $offsets fast]]
    set targets {}
    dict for {corner arrival} [rme_arrivals $leaf/A] {
      dict set targets $corner [expr {$arrival - [dict get $offsets $corner]}]
    }
    rme_hang [[$block findInst $leaf] findITerm A] $leaf $targets
    incr moved
  }
  return $moved
}

# Late branches
# The entry stage's registers crowd the west end of the band. The tree's
# branch buffer there drove 19 leaves, the farthest 48 um west of it, and ten
# of them came out 21 to 26 ps after the mean. Each such branch buffer is
# cloned at the late leaves' centroid and drives them from there, which
# brought those ten within 12 ps with one buffer, where a chain for each
# leaf took 7 to 12. A branch needs three late leaves: a clone far off for
# one or two loads its parent net as much as it gains.
proc rme_clone_late_branches {} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set branches {}
  dict for {leaf offsets} [rme_leaf_offsets] {
    if {[dict get $offsets slow] <= 15.0} continue
    set feed [[[$block findInst $leaf] findITerm A] getNet]
    if {[$feed getFirstOutput] eq "NULL"} continue
    dict lappend branches [[[$feed getFirstOutput] getInst] getName] $leaf
  }
  set cloned 0
  dict for {branch leaves} $branches {
    if {[llength $leaves] < 3} continue
    set original [$block findInst $branch]
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
      lassign [[$block findInst $leaf] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $leaves])}]
    set y [expr {round($sum_y / [llength $leaves])}]
    set clone [odb::dbInst_create $block [$original getMaster] ${branch}_late]
    set net [odb::dbNet_create $block ${branch}_late_out]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$original findITerm A] getNet]
    [$clone findITerm Y] connect $net
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach leaf $leaves {
      set iterm [[$block findInst $leaf] findITerm A]
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 952 [format "clock tree: %s cloned at (%.1f, %.1f) um for %d late leaves" $branch \
      [expr {$x / $micron}] [expr {$y / $micron}] [llength $leaves]]
    incr cloned
  }
  estimate_parasitics -placement
  return $cloned
}

# Partitions
# Each partition's registers should see the clock midway between the
# earliest and the latest of the top's registers on its ports, so that the
# worst pair across the boundary is as close as it can be. Its pin is due
# that much before, less its own mean insertion delay at the slew the pin
# gets. Returns how late the latest partition is, over the corners.
proc rme_port_register_range {name} {
  set registers {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set pins [concat [get_fanin -to $inputs -flat -startpoints_only] [get_fanout -from $outputs -flat -endpoints_only]]
  foreach pin $pins {
    if {[catch {$pin instance} inst] || $inst eq "NULL" || [get_full_name $inst] eq $name} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || ![[$db_inst getMaster] isSequential] || [[$db_inst getMaster] isBlock]} continue
    if {[$db_inst findITerm CLK] eq "NULL" || [string match ICG* [[$db_inst getMaster] getName]]} continue
    dict set registers [get_full_name $inst]/CLK 1
  }
  set found {}
  foreach corner $::env(CORNERS) {
    set times {}
    foreach pin [dict keys $registers] {
      if {![catch {rme_pin_arrival $pin $corner} arrival]} {
        lappend times $arrival
      }
    }
    if {![llength $times]} {
      return {}
    }
    dict set found $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $found
}

proc rme_partition_targets {name centres} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set targets {}
  foreach corner $::env(CORNERS) {
    set insertion [rme_partition_insertion $master $corner [rme_pin_slew $name/clk $corner]]
    dict set targets $corner [expr {[dict get $centres $corner] - $insertion}]
  }
  return $targets
}

proc rme_hang_partitions {} {
  set means [rme_means clk]
  set late 0.0
  foreach entry $::rme_partition_clocks {
    lassign $entry name
    set inst [[ord::get_db_block] findInst $name]
    set centres [rme_port_register_range $name]
    if {![llength $centres]} {
      utl::warn FLW 949 "no top register on the ports of $name: it is balanced to the top's mean"
      set centres $means
    }

    # The partition's insertion delay grows by about 3 ps for every 10 ps of
    # slew at its pin, and the chain sets that slew.
    set retarget [list rme_partition_targets $name $centres]
    rme_hang [$inst findITerm clk] $name [{*}$retarget] $retarget
    set targets [{*}$retarget]

    set offset 0.0
    dict for {corner arrival} [rme_arrivals $name/clk] {
      set offset [expr {$offset + ($arrival - [dict get $targets $corner]) / [llength $::env(CORNERS)]}]
    }
    set late [expr {max($late, $offset)}]
  }
  return $late
}

# Where even the earliest feed leaves a partition late, the whole register
# tree is delayed by that much and 10 ps more, ahead of every other fix.
set late [rme_hang_partitions]
if {$late > 10.0} {
  set root [rme_register_root]
  set partitions {}
  foreach entry $::rme_partition_clocks {
    lappend partitions [lindex $entry 0]
  }
  set loads {}
  foreach iterm [$root getITerms] {
    set load [regsub {_clock_buffer_[0-9]+$} [[$iterm getInst] getName] {}]
    if {[$iterm isInputSignal] && $load ni $partitions} {
      lappend loads $iterm
    }
  }
  set head [lindex $loads 0]
  foreach iterm $loads {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set head $iterm
    }
  }
  # The delay buffers stand evenly along the way from the root's driver to
  # the head of the tree, since one buffer at the head left the wire from
  # the clock port 122 um long and its input at 88.6 ps of slew at TT.
  lassign [[$head getInst] getLocation] x y
  set driver [$root getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] start_x start_y
  } else {
    set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set start_x [$box xMin]
    set start_y [$box yMin]
  }
  set net $root
  set stages [expr {max(1, round(($late + 10.0) / 25.0))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set net [rme_new_buffer register_tree_delay_$stage $net \
      [expr {round($start_x + ($x - $start_x) * $fraction)}] [expr {round($start_y + ($y - $start_y) * $fraction)}]]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  utl::info FLW 947 "clock tree: partitions [format %.1f $late] ps late, register tree from [$root getName] delayed by $stages buffers"
}
utl::info FLW 953 "clock tree: [rme_clone_late_branches] branch buffers cloned for late leaves"
utl::info FLW 955 "clock tree: [rme_delay_early_groups] buffers put ahead of early leaves"

# Feed nets of many branch buffers
# The split copies of a branch buffer and its late clone hang on the branch
# buffer's own input net. On the clean build of 6e01b7e one such net fed the
# branch buffer, its two copies and its clone, and after routing their
# inputs saw 63.3 to 71.5 ps of slew at TT against the 60 ps bar. A net that
# feeds more than three branch buffers, each driving buffers of its own, is
# split like a branch net, into groups of at most three. The copies load the
# net above, so the step repeats, up to four times, until no such net is
# left. A driver that a split already copied keeps its net, since the
# copies' names would clash.
proc rme_feed_nets {clock} {
  set block [ord::get_db_block]
  set found {}
  foreach net [rme_core_clock_nets $clock] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$block findInst [[$driver getInst] getName]_split1] ne "NULL"} continue
    set branches 0
    foreach inst [rme_buffer_loads $net] {
      if {[llength [rme_buffer_loads [[$inst findITerm Y] getNet]]]} {
        incr branches
      }
    }
    if {$branches > 3} {
      lappend found $net
    }
  }
  return $found
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set feeds [rme_feed_nets clk]
  if {![llength $feeds]} break
  utl::info FLW 957 "clock tree: [rme_split_branch_nets $feeds 3] buffers added for [llength $feeds] feed nets of more than three branch buffers"
}
estimate_parasitics -placement
foreach pass {1 2} {
  utl::info FLW 946 "clock tree: [rme_hang_stragglers] leaves hung again"
}

# Registers out of the tree's reach
# The reset's pin stage stands at its port on the south edge, and the
# nearest leaf buffer was 95 um away: 65 ps of clock slew at TT against
# 60 ps. A register still more than 50 um from its leaf buffer gets a chain
# of its own, led to the registers' mean arrival, whose last buffer stands
# within 40 um of it.
proc rme_hang_far_registers {clock} {
  set block [ord::get_db_block]
  set reach [expr {50 * [$block getDbUnitsPerMicron]}]
  set far {}
  foreach net [rme_core_clock_nets $clock] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
      if {[string match ICG* [$master getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
        lappend far $iterm
      }
    }
  }
  set means [rme_means $clock]
  foreach iterm $far {
    rme_hang $iterm [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _] $means {} $clock
  }
  return [llength $far]
}
utl::info FLW 942 "clock tree: [rme_hang_far_registers clk] registers out of reach of their leaf given a chain"
utl::info FLW 942 "clock tree: [rme_hang_far_registers clk_lite] clk_lite registers out of reach of their leaf given a chain"
rme_hang_partitions

utl::info FLW 954 "clock tree: [rme_move_far_leaves clk_lite] clk_lite leaf buffers out of reach of their feed moved"

# clk_lite root feed
# The gate's ICGx1 drives the clk_lite tree's root buffer, a BUFx24 that the
# tree builder puts at the middle of the tree. On the build of 99b731c it
# stood 40 um from the gate, and its input read 74.2 ps of slew at TT on the
# tree's estimate, against the 60 ps bar. A BUFx4 beside the gate now drives
# everything the gate drove, which on that estimate brought the root's input
# to 24.8 ps and the gate's output to 8.4 ps. Moving the root to the gate
# instead left its loads at 62 to 76 ps.
set lite_gate [rme_lite_gate]
set gclk [[$lite_gate findITerm GCLK] getNet]
set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] lite_root_feed]
set feed_net [odb::dbNet_create $block lite_root_feed_out]
$feed_net setSigType CLOCK
foreach iterm [$gclk getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $feed_net
  }
}
[$feed findITerm A] connect $gclk
[$feed findITerm Y] connect $feed_net
lassign [$lite_gate getLocation] x y
$feed setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
$feed setPlacementStatus PLACED
estimate_parasitics -placement
utl::info FLW 958 "clock tree: lite_root_feed drives [expr {[llength [$feed_net getITerms]] - 1}] loads of the clk_lite gate"

# clk_lite gate
# The tree builder gives the gate a branch of its own from the root, which
# leaves the clk_lite registers off the clk registers' mean by the gate's
# subtree. The gate moves to the arrival that puts them at the same mean.
# With both corners loaded, clk_lite's latency up to the gate mixes the
# corners, so the registers' arrival is rebuilt from the gate's clk arrival,
# its own delay and the subtree below it.
proc rme_gate_delay {pin corner} {
  sta::redirect_string_begin
  report_dcalc -from [get_pins $pin/CLK] -to [get_pins $pin/GCLK] -corner $corner -max
  set text [sta::redirect_string_end]
  set rising [string range $text [string first "CLK ^ -> GCLK ^" $text] end]
  if {![regexp {Delay = ([-0-9.]+)} $rising -> delay]} {
    error "no rising CLK to GCLK delay of $pin at the $corner corner"
  }
  return $delay
}

set gate [[rme_lite_gate] getName]
set core [rme_means clk]
set lite [rme_means clk_lite]
set targets {}
foreach corner $::env(CORNERS) {
  set subtree [expr {[dict get $lite $corner] - [rme_pin_arrival $gate/GCLK $corner clk_lite]}]
  dict set targets $corner [expr {[dict get $core $corner] - [rme_gate_delay $gate $corner] - $subtree}]
}
rme_hang [[$block findInst $gate] findITerm CLK] lite_gate $targets

# Clock buffers left driving nothing once their sinks have moved
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
utl::info FLW 945 "clock tree: $removed idle clock buffers removed"

# Trunk nets on double spacing
# Every clock net that drives no register is a trunk net, the partitions'
# chains and the tree's own rules included. The rule cut the trunks'
# extracted capacitance by a quarter and keeps it even from one half of the
# die to the other. Leaf nets are routed as signals on M2 and M3 and keep
# the default rule.
create_ndr -name rme_clock_trunk -spacing [list $::env(RME_CLOCK_NDR_LAYERS) *2] -width *1
set rule [$block findNonDefaultRule rme_clock_trunk]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $rule
    incr trunks
  }
}
utl::info FLW 950 "clock tree: $trunks trunk nets on rme_clock_trunk, double spacing on $::env(RME_CLOCK_NDR_LAYERS)"

estimate_parasitics -placement
rme_report_clock_balance

# Repair against the tree
# With both corners in one session, OpenSTA gives clk_lite the slow corner's
# latency up to its gate at the fast corner too. Every path from clk to
# clk_lite then reads about 110 ps short of hold at the fast corner, which
# sign-off, one corner a session, does not see, and the first run with the
# gate balanced at both corners ran out of hold buffers on it (RSZ-0060).
# The flow's own repair leaves hold between the two clocks out; the SDC that
# sign-off and the flat timing read keeps it.
set ::clock_tree_built 1
source $::env(RME_SDC)
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_lite]
set_false_path -hold -from [get_clocks clk_lite] -to [get_clocks clk]
estimate_parasitics -placement

# Scan chains by leaf, and hold repair with the scan hops' own margin and
# the kit's hold cells, as in the partitions
source $::env(RME_FLOW)/scan_leaves.tcl
source $::env(RME_COMMON)/hold_margins.tcl
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement
rme_report_clock_balance
source $::env(RME_COMMON)/corner_slack.tcl
