# Flat timing of the top with every partition's own netlist and parasitics, one mode and corner a session

source [file join [file dirname [info script]] flat_timing_design.tcl]

set mode $::env(RME_MODE)
set corner $::env(RME_CORNER)
rme_inputs
set table_file [file join $::env(RME_REPORTS) flat_timing_${mode}_$corner.txt]
set paths_file [file join $::env(RME_REPORTS) flat_timing_${mode}_${corner}_paths.rpt]
set sdc_file [file join $::env(RME_REPORTS) flat_timing_${mode}_$corner.sdc]
set sdc_read [file join $::env(RME_REPORTS) flat_timing_${mode}_${corner}_read.sdc]
file delete -force $table_file $paths_file $sdc_file $sdc_read

# Port budgets count from the mean clock arrival at the level's own
# registers (the SDCs' "Port budgets"). At the level's own sign-off its
# partitions and macros are blocks, which the SDC helper leaves out of that
# mean. Here the partitions' registers are plain cells of the flat netlist,
# so the SDC is read with its at_mean_arrival taken as rme_own_mean_arrival,
# which takes the mean over the level's own registers only and, as the
# helper does, the register pin nearest to it at every corner.
proc rme_own_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    rme_fail "clock $name reaches no register, so no port budget can be counted from it"
  }
  set own {}
  dict for {pin corners} $pins {
    if {[rme_owner [get_full_name [$pin instance]]] eq "top"} {
      dict set own $pin $corners
    }
  }
  if {![dict size $own]} {
    rme_fail "clock $name reaches none of $::env(RME_LEVEL)'s own registers"
  }
  set times {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    rme_fail "clock $name reaches every register of $::env(RME_LEVEL) inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  dict set ::rme_budget_pins $name [list $label [dict size $own]]
  return [list -clock $name -reference_pin $pin]
}

set sdc_name [file tail $::env(RME_SDC)]
set channel [open $::env(RME_SDC)]
set text [read $channel]
close $channel
regsub -all {\mat_mean_arrival\M} $text rme_own_mean_arrival text
set channel [open $sdc_read w]
puts -nonewline $channel $text
close $channel
set ::env(RME_SDC) $sdc_read
set ::rme_budget_pins {}

rme_load
rme_read_parasitics
rme_constrain
set failures {}
if {![dict size $::rme_budget_pins]} {
  lappend failures "port budgets are not counted from $::env(RME_LEVEL)'s own registers: $sdc_name calls no at_mean_arrival"
}

# Nets without parasitics
set unannotated [rme_unannotated]
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] nets without parasitics, driven by [join [lrange $unannotated 0 9] {, }]"
}

# Uncertainty and derates as the session holds them
write_sdc -no_timestamp $sdc_file
set written [read [set channel [open $sdc_file]]]
close $channel
set uncertainty {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {side bar} {setup 30 hold 8} {
    if {![regexp "set_clock_uncertainty -$side (\[0-9.\]+) \[^\n\]*\\m$name\\M" $written -> value]} {
      set value none
    } else {
      set value [format %g $value]
    }
    dict set uncertainty $name $side $value
    if {$value eq "none" || $value < $bar} {
      lappend failures "clock $name has a $side uncertainty of $value ps, the specification's is $bar ps"
    }
  }
}
foreach {side value} {early 0.95 late 1.05} {
  if {![regexp "\nset_timing_derate -$side (\[0-9.\]+)\n" $written -> found] || $found != $value} {
    lappend failures "no $side derate of $value on every cell and net"
  }
}

# Path groups by where paths start and end
set top_cells {}
foreach inst [get_cells *] {
  if {[$inst is_leaf]} {
    lappend top_cells $inst
  }
}
set top_from [concat $top_cells [all_inputs]]
set top_to [concat $top_cells [all_outputs]]
set groups {}
dict for {inst module} $rme_partitions {
  set cells [get_cells $inst/*]
  group_path -name top_to_$inst -from $top_from -to $cells
  group_path -name ${inst}_to_top -from $cells -to $top_to
  group_path -name inside_$inst -from $cells -to $cells
  lappend groups top_to_$inst ${inst}_to_top inside_$inst
}
group_path -name inside_top -from $top_from -to $top_to
lappend groups inside_top

# Slack
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
if {$setup_wns < 0} {
  lappend failures [format "setup slack %.1f ps at %d endpoints" $setup_wns $setup_failing]
}
if {$hold_wns < 0} {
  lappend failures [format "hold slack %.1f ps at %d endpoints" $hold_wns $hold_failing]
}

# Worst path of each group. Paths from one partition to another fit no group
# and stay in their clock's own group, which is listed too.
proc worst_path {group delay} {
  set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -path_group [list $group] -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] pin]
  return [list [rme_ps [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
}

foreach name [sta::path_group_names] {
  if {$name ni $groups} {
    lappend groups $name
  }
}
set rows {}
foreach group $groups {
  set setup [worst_path $group max]
  set hold [worst_path $group min]
  if {![llength $setup] && ![llength $hold]} continue
  lappend rows [list $group $setup $hold]
  report_checks -path_group $group -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $paths_file
  report_checks -path_group $group -path_delay min -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $paths_file
}

# Unconstrained endpoints
# An endpoint counts as cut on purpose when its fan-in inside its own
# partition reaches a pin that one of the SDC's false paths names.
# That is the first scan flop of each partition in the functional mode, whose
# scan_in the SDC cuts.
set cut_pins {}
foreach line [split [string map [list "\\\n" ""] $written] "\n"] {
  if {![string match "set_false_path*" $line]} continue
  foreach {-> name} [regexp -all -inline {get_pins \{([^\}]*)\}} $line] {
    lappend cut_pins $name
  }
}
set unconstrained {}
set cut {}
set endpoints {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend endpoints {*}[lrange $error 1 end]
}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set behind 0
  if {$pin ne ""} {
    foreach source [get_fanin -to $pin -trace_arcs all] {
      if {[get_full_name $source] in $cut_pins} {
        set behind 1
        break
      }
    }
  }
  if {$behind} {
    lappend cut $name
  } else {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 9] {, }]"
}

# Register clock pins that no clock reaches at their active edge
# check_timing still counts a register behind a held clock gate as clocked,
# because the falling edge passes the gate and only the rising one is cut.
set register_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $register_pins {
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {[get_property $pin arrival_max_[expr {$edge eq "" ? "rise" : $edge}]] < -1e30} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins without a clock arrival: [join [lrange $unclocked 0 9] {, }]"
}

# Table
set labels {}
dict for {inst module} $rme_partitions {
  dict set labels top_to_$inst "top to $inst"
  dict set labels ${inst}_to_top "$inst to top"
  dict set labels inside_$inst "inside $inst"
}
dict set labels inside_top "own logic of $::env(RME_LEVEL)"

set out [open $table_file w]
puts $out "Flat timing of $::env(RME_LEVEL), $mode mode, $corner corner"
puts $out "SDC $sdc_name, parasitics [join $::env(RME_PARASITICS) {, }]"
puts $out ""
puts $out [format "%-8s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" failing]
puts $out [format "%-8s %10.1f %12.1f %10d" setup $setup_wns $setup_tns $setup_failing]
puts $out [format "%-8s %10.1f %12.1f %10d" hold $hold_wns $hold_tns $hold_failing]
puts $out ""
puts $out [format "%-22s %10s %10s  %s" paths "setup (ps)" "hold (ps)" "worst setup path, worst hold path"]
foreach row $rows {
  lassign $row group setup hold
  set label [expr {[dict exists $labels $group] ? [dict get $labels $group] : "between partitions, $group"}]
  set setup_slack [expr {[llength $setup] ? [format %.1f [lindex $setup 0]] : "-"}]
  set hold_slack [expr {[llength $hold] ? [format %.1f [lindex $hold 0]] : "-"}]
  puts $out [format "%-22s %10s %10s  %s" $label $setup_slack $hold_slack \
    [expr {[llength $setup] ? "[lindex $setup 1] -> [lindex $setup 2]" : "-"}]]
  puts $out [format "%-22s %10s %10s  %s" "" "" "" \
    [expr {[llength $hold] ? "[lindex $hold 1] -> [lindex $hold 2]" : "-"}]]
}
puts $out ""
set clocks {}
dict for {name sides} $uncertainty {
  lappend clocks "$name [dict get $sides setup]/[dict get $sides hold] ps"
}
puts $out "uncertainty (setup/hold)   [join $clocks {, }]"
set budgets {}
dict for {name found} $::rme_budget_pins {
  lappend budgets "$name at [lindex $found 0] (of [lindex $found 1] own registers)"
}
puts $out "port budgets counted from  [expr {[llength $budgets] ? [join $budgets {, }] : {no clock arrival}}]"
puts $out "derates                    0.95 early, 1.05 late; macros [join $rme_macro_cells {, }] 0.90, 1.10"
puts $out "unconstrained endpoints    [llength $unconstrained], besides [llength $cut] behind a cut pin of the SDC[expr {[llength $cut] ? " ([join $cut {, }])" : ""}]"
puts $out "unclocked register pins    [llength $unclocked] of [llength $register_pins]"
puts $out "nets without parasitics    [llength $unannotated]"
puts $out ""
rme_finish_table $out $table_file $failures
