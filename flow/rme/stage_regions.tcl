# Entry and exit stages at the ends of the request band
#
# The entry stage stands at the west end of the request band, beside the
# host pins, and the exit stage at the east end beside the media pins, as
# the pipeline places them. Left to the placer, the entry registers followed
# their loads to the middle of the die, and the host pins' wires broke the
# slew limit. Each region spans the band's height over the end column and
# stage_reach um of the band beside it, and its cells are moved into it
# before repair, so that repair buffers the long nets that the move makes
# and the detailed placer keeps them there. Other cells may share a region,
# and buffers added later join no group. The regions are made after global
# placement: with them in place, the timing-driven placer stopped in its
# rebuffering of scan_en (RSZ-2008).

set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]
set stage_reach [expr {round(18.0 * $to_dbu)}]

# The band lies between the bank rows, by the banks' placed boxes
set north_bank [[$block findInst u_bank0] getBBox]
set south_bank [[$block findInst u_bank2] getBBox]
set east_bank [[$block findInst u_bank1] getBBox]
set core [$block getCoreArea]
set band_low [$south_bank yMax]
set band_high [$north_bank yMin]
if {$band_high - $band_low < 20 * $to_dbu} {
  utl::error FLW 912 "request band between u_bank2 and u_bank0 is under 20 um"
}

proc stage_region {name pattern left bottom right top} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]

  # Cells move straight across into the region, keeping their height in the
  # band and their order along it.
  set margin 1000
  set members 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $group addInst $inst
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max($left + $margin, min($right - $margin - $width, $x))}]
    set y [expr {max($bottom + $margin, min($top - $margin - $height, $y))}]
    $inst setLocation $x $y
    incr members
  }
  if {!$members} {
    utl::error FLW 913 "no cells match $pattern for the $name region"
  }
  utl::info FLW 914 [format "%s region: %d cells moved into %.1f to %.1f um by %.1f to %.1f um" \
    $name $members [expr {$left / 1000.0}] [expr {$right / 1000.0}] [expr {$bottom / 1000.0}] [expr {$top / 1000.0}]]
}

stage_region entry {u_entry.*} [$core xMin] $band_low [expr {[$north_bank xMin] + $stage_reach}] $band_high
stage_region exit {u_exit.*} [expr {[$east_bank xMax] - $stage_reach}] $band_low [$core xMax] $band_high
