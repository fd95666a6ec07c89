# Worst hold at FF from each interface's inputs and to the outputs, on the
# top's final database with sign-off's FF SPEF and the project's func SDC,
# which is read after the parasitics as sign-off reads it. Slacks are in ps,
# the SDC's unit.
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RME_SPEF)
foreach {name value} {SIGNOFF_CORNER FF SIGNOFF_ROLE fast SIGNOFF_MODE func} { set ::$name $value; set ::env($name) $value }
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(RME_ROOT)/flow/sdc/rme_func.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
proc worst {label args} {
  set file /tmp/input_hold_[pid].rpt
  report_checks -path_delay min {*}$args -group_path_count 1 -digits 4 > $file
  set f [open $file]; set report [read $f]; close $f
  file delete $file
  if {![regexp {Startpoint: (\S+)} $report - from] || ![regexp {Endpoint: (\S+)} $report - to] ||
      ![regexp {(-?[0-9.]+)\s+slack} $report - slack]} { error "port hold $label: no path read from the report" }
  puts [format "PORT HOLD %s: %+.1f ps, %s to %s" $label $slack $from $to]
}
foreach group {host_req_ media_ dram_ ctl_} {
  worst "inputs $group" -from [get_ports -filter "direction == input" ${group}*]
}
worst "all"
worst "outputs" -to [all_outputs]
