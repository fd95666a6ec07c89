# An SDC as the timer holds it, written out by write_sdc, with the ports
#
# RME_LIBERTY lists the cells' Liberty files, RME_ODB is a database of the
# level, RME_CONSTRAINTS the SDC to read and RME_WRITTEN the file to write.
# RME_PORTS, if set, names a file for each signal port and its direction.

foreach library $::env(RME_LIBERTY) {
  read_liberty $library
}
read_db $::env(RME_ODB)

unset -nocomplain ::env(RME_SCAN_FREE) ::env(RME_ABSTRACT)
source $::env(RME_CONSTRAINTS)
write_sdc -no_timestamp $::env(RME_WRITTEN)

if {[info exists ::env(RME_PORTS)]} {
  set file [open $::env(RME_PORTS) w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $file "[$bterm getName] [string tolower [$bterm getIoType]]"
  }
  close $file
}
