# After the clock tree: the branch nets split, the common steps, then each
# SRAM clock buffer moved under a VDD strap
#
# The BUFx24 that drives a register file's clock pin draws the largest
# current of any cell here. Beside the frame list it sat 5 um from the
# nearest VDD strap, and the M1 and M2 rails between gave the partition's
# worst IR drop (0.815% against 0.8%). Centred under a strap, it is fed by
# the strap's own via stack. The move costs a few um of clock wire.

source $::env(RME_COMMON)/clock_split.tcl
rme_split_branch_nets [rme_clock_tree_nets]
source $::env(RME_COMMON)/cts_post.tcl

set block [ord::get_db_block]
set halo [expr {round($::env(RME_MACRO_HALO) * [$block getDbUnitsPerMicron])}]

set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
      lappend vdd_straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
}

set moved 0
foreach buffer [$block getInsts] {
  if {![string match sram_clock_buffer_* [$buffer getName]]} continue
  set macro ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }
  if {$macro eq ""} {
    error "[$buffer getName] drives no SRAM"
  }

  set box [$macro getBBox]
  lassign [$buffer getLocation] x y
  set width [[$buffer getMaster] getWidth]
  set east [expr {$x >= [$box xMax]}]

  # Nearest strap centre that keeps the buffer out of the macro's halo
  set chosen ""
  foreach strap $vdd_straps {
    lassign $strap centre bottom top
    if {$y < $bottom || $y > $top} continue
    if {$east && $centre - $width / 2 < [$box xMax] + $halo} continue
    if {!$east && $centre + $width / 2 > [$box xMin] - $halo} continue
    set distance [expr {abs($centre - $width / 2 - $x)}]
    if {$chosen eq "" || $distance < $best} {
      set chosen $centre
      set best $distance
    }
  }
  if {$chosen eq ""} {
    error "no VDD strap beside [$macro getName] for [$buffer getName]"
  }
  $buffer setLocation [expr {$chosen - $width / 2}] $y
  puts [format "Clock tree: %s moved %.2f um, under the VDD strap at x = %.3f um." [$buffer getName] \
    [expr {double($best) / [$block getDbUnitsPerMicron]}] [expr {double($chosen) / [$block getDbUnitsPerMicron]}]]
  incr moved
}
if {!$moved} {
  error "no SRAM clock buffer found"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
