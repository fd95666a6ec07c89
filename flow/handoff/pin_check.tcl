# The pin order files against the pins of the final database
#
# RME_ODB is the top's final database and RME_PIN_ORDER the folder of pin
# order files, which the floorplan writes.

read_db $::env(RME_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set checked 0
set wrong {}
foreach path [lsort [glob $::env(RME_PIN_ORDER)/*.pins]] {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line]} continue
    incr checked
    set port [lindex $line 0]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      lappend wrong "$port: no such port"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set found [format "%-28s %s %9.3f %9.3f" $port [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    if {$found ne $line} {
      lappend wrong "[file tail $path] has '$line', the database '$found'"
    }
  }
  close $file
}

if {[llength $wrong]} {
  puts [join [lrange $wrong 0 19] \n]
  error "[llength $wrong] of $checked pins stand elsewhere in the final database"
}
puts "pin orders: all $checked pins as in the final database"
