# Hand-off timing view of the top at one corner, and its LEF
#
# RME_VARS is the flow's vars.tcl, RME_CORNER slow, fast or typical and
# RME_VIEWS the folder for the views. One corner a session, as for the
# partitions, and the SDC without a driving cell.

source $::env(RME_VARS)
set corner $::env(RME_CORNER)
set bank $::env(BANK_VIEWS)
set walk $::env(WALK_VIEWS)

switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) \
      $bank/rme_bank_typical.lib $walk/rme_walk_typical.lib]
  }
  default { error "unknown corner $corner" }
}
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::env(RME_ABSTRACT) 1
set ::clock_tree_built 1
source $::env(RME_SDC)
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)
read_spef $::env(RESULTS_DIR)/6_final.spef

unset_timing_derate
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(RME_VIEWS)
write_timing_model -library_name rme_$corner -cell_name rme $::env(RME_VIEWS)/rme_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RME_VIEWS)/rme.lef
}
