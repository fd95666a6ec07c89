# The swaps that eco.tcl chose, on a fresh copy of the routed database

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

proc rme_swap {name from to} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "ECO: $name is not a $from"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
}

source $::env(RESULTS_DIR)/eco_changes.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
