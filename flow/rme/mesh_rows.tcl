# M8 mesh rows over each partition against its sign-off sources
#
# A partition's IR-drop sources sit where the top's M8 straps cross its M5
# straps (flow/common/power_sources.tcl, PARTITION_MESH_ROWS_* in
# flow/partitions.mk). Every instance whose orientation keeps y is held to
# those rows here, so that a moved partition or mesh cannot leave the
# partitions' sign-off on rows that the top no longer has. Mirrored bank
# instances see other rows, and their drop is recorded with the bank's runs.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set pitch 10.8

foreach net_name {VDD VSS} {
  set rows($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      lappend rows($net_name) [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $micron}]
    }
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {rme_bank rme_walk}} continue
  set orient [$inst getOrient]
  set bottom [expr {[[$inst getBBox] yMin] / $micron}]
  set top [expr {[[$inst getBBox] yMax] / $micron}]
  if {$master eq "rme_bank" && $orient ni {MX R180}} continue
  lassign $::env(PARTITION_MESH_ROWS_$master) want(VDD) want(VSS)
  foreach net_name {VDD VSS} {
    set local {}
    foreach y $rows($net_name) {
      if {$y < $bottom || $y > $top} continue
      set offset [expr {$orient in {MX R180} ? $top - $y : $y - $bottom}]
      lappend local [expr {fmod($offset, $pitch)}]
    }
    foreach offset [lsort -unique -real $local] {
      if {abs($offset - $want($net_name)) > 0.005} {
        utl::error FLW 960 [format "%s (%s): %s mesh row at %.3f um in its frame, sign-off sources assume %.3f um" \
          [$inst getName] $orient $net_name $offset $want($net_name)]
      }
    }
    puts [format "Mesh rows: %s %s first row at %.3f um, as its sign-off sources" [$inst getName] $net_name $want($net_name)]
  }
}
