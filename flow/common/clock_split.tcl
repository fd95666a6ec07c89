# Split clock branch nets that feed many leaf buffers
#
# The tree builder stops splitting its H-tree at about 15 sinks a region, so
# on a wide outline a last branch buffer drives 13 to 18 BUFx24 leaf buffers
# across 50 um. On the walk engine their input slew reached 85 ps at TT
# after routing, against the 60 ps bar at every tree pin. We divide the leaf
# buffers of each such net into groups of at most eight along the net's
# longer side. A copy of the branch buffer drives each extra group from the
# same input net, and each buffer stands halfway between the branch point
# and its group's centre, which shares the long wire between the input net
# and the branch. Where span is given (um), a net whose leaf buffers stretch
# further than that along its longer side is split too, into groups no
# longer than span.
proc rme_split_branch_nets {nets {limit 8} {span 0}} {
  set block [ord::get_db_block]
  set split_nets 0
  set copies 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaves {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $iterm $x $y]
      } else {
        incr others
      }
    }
    if {[llength $leaves] < 2} continue

    # Groups along the longer side
    set xs [lmap leaf $leaves {lindex $leaf 1}]
    set ys [lmap leaf $leaves {lindex $leaf 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set leaves [lsort -integer -index $axis $leaves]
    set groups [expr {int(ceil(double([llength $leaves]) / $limit))}]
    if {$span > 0} {
      set extent [expr {max($width, $height) / double([$block getDbUnitsPerMicron])}]
      set groups [expr {max($groups, int(ceil($extent / $span)))}]
    }
    set groups [expr {min($groups, [llength $leaves])}]
    if {$groups < 2} continue
    set size [expr {int(ceil(double([llength $leaves]) / $groups))}]

    set branch_inst [$driver getInst]
    set source [[$branch_inst findITerm A] getNet]
    set master [$branch_inst getMaster]
    lassign [$branch_inst getLocation] branch_x branch_y
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $leaves [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {![llength $members]} continue
      if {$group == 0} {
        set buffer $branch_inst
      } else {
        set buffer [odb::dbInst_create $block $master [$branch_inst getName]_split$group]
        set branch [odb::dbNet_create $block [$net getName]_split$group]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $branch
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $branch
        }
        incr copies
      }
      set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      $buffer setLocation [expr {($branch_x + $centre_x) / 2}] [expr {($branch_y + $centre_y) / 2}]
      $buffer setPlacementStatus PLACED
    }
    puts "Clock tree: [$net getName] split, [llength $leaves] leaf buffers in $groups groups ($others other loads stay)."
    incr split_nets
  }
  puts "Clock tree: $split_nets branch nets split, $copies branch buffers added."
  return $copies
}
