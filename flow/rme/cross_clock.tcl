# Paths between clk and clk_lite, with one corner loaded
#
# With both corners in one session, OpenSTA gives clk_lite the slow corner's
# latency up to its gate at the fast corner too, so the flow's own repairs
# leave hold between the two clocks out (cts_post.tcl). Sign-off loads one
# corner a session. Here CORNERS names one corner, and RME_CROSS_ACTION is
# repair (hold after the tree, fast corner) or report. RME_CROSS_ODB and
# RME_CROSS_SDC are taken from the results folder; RME_CROSS_SPEF, where
# given, replaces the placement estimate.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RME_CROSS_ODB) $::env(RME_CROSS_SDC)
set corner $::env(CORNERS)
set report_file $::env(RME_CROSS_REPORT)

# The stages' SDC carries the flow's hold exceptions between the clocks
foreach {from to} {clk clk_lite clk_lite clk} {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
set_propagated_clock [all_clocks]
if {[info exists ::env(RME_CROSS_SPEF)] && $::env(RME_CROSS_SPEF) ne ""} {
  read_spef $::env(RME_CROSS_SPEF)
} else {
  estimate_parasitics -placement
}

# One line a crossing endpoint: launch and capture clock, slack, endpoint and
# startpoint
proc rme_cross_paths {delay} {
  set lines {}
  foreach {from to} {clk clk_lite clk_lite clk} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set start [get_full_name [get_property $path_end startpoint]]
      lappend lines [format "%-8s %-8s %8.1f  %s  from %s" $from $to \
        [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]] $start]
    }
  }
  return $lines
}

proc rme_cross_write {file label delay} {
  set lines [rme_cross_paths $delay]
  set channel [open $file a]
  puts $channel "# $label: $::env(CORNERS) corner, [expr {$delay eq "min" ? "hold" : "setup"}] slack (ps), [llength $lines] endpoints"
  foreach line [lsort -real -index 2 $lines] {
    puts $channel $line
  }
  close $channel
  set worst [lindex [lsort -real -index 2 $lines] 0 2]
  puts "CROSS: $label, $::env(CORNERS) corner, [llength $lines] endpoints, worst $delay slack $worst ps"
}

file delete -force $report_file
set delay [expr {$corner eq "fast" ? "min" : "max"}]
rme_cross_write $report_file "$::env(RME_CROSS_ODB) as read" $delay

# Repair: hold inside each clock had its repair with both corners loaded, so
# only the crossings are open here
if {$::env(RME_CROSS_ACTION) eq "repair"} {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk_lite] -to [get_clocks clk_lite]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  rme_cross_write $report_file "after the repair" $delay
  write_db $::env(RESULTS_DIR)/$::env(RME_CROSS_ODB)
}
