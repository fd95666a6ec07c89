# Timing view of a partition at one corner, its clock insertion table and its LEF
#
# RME_VARS is the flow's vars.tcl, RME_ODB the database, RME_SPEF its
# parasitics (empty before routing), RME_CORNER slow, fast or typical, and
# RME_VIEWS the folder for the views. Each corner needs a session of its own:
# with several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output.

source $::env(RME_VARS)
set design $::env(DESIGN_NAME)
set corner $::env(RME_CORNER)

switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "unknown corner $corner" }
}
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RME_ODB)

# Constraints against the built tree
# Scan ports stay free so that the view has their arcs for the top's shift
# mode.
set ::env(RME_ABSTRACT) 1
set ::env(RME_SCAN_FREE) 1
set ::clock_tree_built 1
source $::env(RME_SDC)
set_propagated_clock [all_clocks]

source $::env(LAYER_PARASITICS_FILE)
if {$::env(RME_SPEF) ne ""} {
  read_spef $::env(RME_SPEF)
} else {
  estimate_parasitics -placement
}

# The top derates the partition's arcs as its own cells, and the source
# latency is the top's, so the view carries neither.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(RME_VIEWS)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(RME_VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RME_VIEWS)/$design.lef
}
report_worst_slack -max
report_worst_slack -min

# Register clock arrival against the slew at the clk pin
# The view's clock tree paths are the earliest and the latest sink at an
# ideal clock edge, and the earliest are the SRAMs, so their midpoint says
# nothing of where the registers stand. The top balances its tree against
# this table instead, at the slew that its own buffers give the pin.
set table [open $::env(RME_VIEWS)/${design}_${corner}_insertion.txt w]
puts $table "# $design, $corner: clk slew, then earliest, mean and latest register clock arrival (ps)"
foreach slew {0 10 20 30 40 50 60 80 100} {
  set_input_transition $slew [get_ports clk]
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  puts $table [format "%d %.1f %.1f %.1f" $slew [tcl::mathfunc::min {*}$times] \
    [sta::time_sta_ui [lindex [dict values $means] 0]] [tcl::mathfunc::max {*}$times]]
}
close $table
