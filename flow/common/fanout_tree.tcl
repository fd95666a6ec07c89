# Buffer trees of scan_en and the reset, after global placement
#
# Synthesis and the placer's repair leave these nets as shallow trees whose
# first buffer drives twenty or more buffers across the whole die, and the
# long wires of that first level broke the slew limit once routed. Here the
# buffers below each root are taken out and the tree is built again by
# location: the loads are split in halves across their longer side until a
# group has at most RME_TREE_FANOUT loads within RME_TREE_SPAN um, each group
# gets a buffer at its centre, and the same is done level by level on the
# new buffers, with twice the span at each level, until the root drives a
# single group. Repair and routing
# then see the final tree.
#
# Roots: the net behind scan_en's port buffer, and the output of each reset
# register named by RME_TREE_RESETS together with the nets that inverters
# drive straight from it.

# The flow sources this file inside a procedure, so the settings that the
# procedures below share are global.
set block [ord::get_db_block]
set ::tree_block $block
set ::tree_micron [expr {double([$block getDbUnitsPerMicron])}]
set ::tree_fanout $::env(RME_TREE_FANOUT)
set ::tree_span [expr {round($::env(RME_TREE_SPAN) * $::tree_micron)}]
set ::tree_master [[ord::get_db] findMaster $::env(RME_TREE_BUFFER)]
if {$::tree_master eq "NULL"} {
  utl::error FLW 973 "no buffer cell $::env(RME_TREE_BUFFER)"
}
set ::tree_count 0

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers below a net are removed and their loads joined to the net.
proc tree_flatten {net} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [tree_loads $net] {
      set inst [$iterm getInst]
      if {![tree_is_buffer $inst] || [$inst isFixed]} continue
      set output [tree_output $inst]
      set below [$output getNet]
      if {$below ne "NULL"} {
        if {[llength [$below getBTerms]]} continue
        foreach load [tree_loads $below] {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      if {$below ne "NULL"} {
        odb::dbNet_destroy $below
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc tree_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of at most tree_fanout loads within span, by halving
proc tree_groups {entries span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $::tree_fanout && $width <= $span && $height <= $span} {
    return [list $entries]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [tree_groups [lrange $sorted $half end] $span]]
}

# Each level above the first may span twice as far as the one below.
proc tree_build {net} {
  set added 0
  set level 0
  set span $::tree_span
  while 1 {
    set entries {}
    foreach iterm [tree_loads $net] {
      lassign [tree_xy $iterm] x y
      lappend entries [list $iterm $x $y]
    }
    set groups [tree_groups $entries $span]
    if {[llength $groups] == 1} {
      break
    }
    set span [expr {2 * $span}]
    incr level
    foreach group $groups {
      if {[llength $group] == 1} continue
      set sum_x [::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]]
      set sum_y [::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]]
      set x [expr {round($sum_x / double([llength $group]))}]
      set y [expr {round($sum_y / double([llength $group]))}]

      # insert_buffer stopped with a segmentation fault here, so the buffer
      # is made in the database.
      set name "fanout_tree_${::tree_count}"
      incr ::tree_count
      set buffer [odb::dbInst_create $::tree_block $::tree_master $name]
      $buffer setLocation [expr {$x - [$::tree_master getWidth] / 2}] [expr {$y - [$::tree_master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set below [odb::dbNet_create $::tree_block "${name}_net"]
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $below
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $below
      incr added
    }
  }
  return [list $added $level]
}

# Roots
set roots {}
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 970 "no scan_en port"
}
# Behind the port buffer, or straight under the port where placement was
# kept off the net (flow/rme/place_pre.tcl); the top's port buffer then
# comes before repair.
set port_net [$scan_port getNet]
set port_loads [tree_loads $port_net]
if {[llength $port_loads] == 1 && [tree_is_buffer [[lindex $port_loads 0] getInst]]} {
  lappend roots [[tree_output [[lindex $port_loads 0] getInst]] getNet]
} elseif {[$port_net isDoNotTouch]} {
  $port_net setDoNotTouch 0
  lappend roots $port_net
} else {
  utl::error FLW 971 "scan_en drives neither a single port buffer nor a net kept from placement"
}

foreach pattern $::env(RME_TREE_RESETS) {
  set registers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {[llength $registers] != 1} {
    utl::error FLW 972 "reset register $pattern matches [llength $registers] instances"
  }
  set net [[tree_output [$block findInst [lindex $registers 0]]] getNet]
  lappend roots $net
  set removed([$net getName]) [tree_flatten $net]
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      lappend roots [[tree_output $inst] getNet]
    }
  }
}

foreach net $roots {
  set name [$net getName]
  if {![info exists removed($name)]} {
    set removed($name) 0
  }
  incr removed($name) [tree_flatten $net]
  set loads [llength [tree_loads $net]]
  lassign [tree_build $net] added levels
  puts [format "Fan-out tree: %s, %d loads, %d buffers removed, %d added in %d levels" \
    $name $loads $removed($name) $added $levels]
}
