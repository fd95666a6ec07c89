# Loading a level with its partitions in OpenSTA, shared by flat_timing.tcl and clock_report.tcl

proc rme_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Inputs come from the environment, as flow/checks_timing.mk sets them.
# RME_PARASITICS names the SPEF of each module as MODULE=FILE.
proc rme_inputs {} {
  foreach name {RME_LEVEL RME_NETLISTS RME_PARASITICS RME_KIT_LIBS RME_MACRO_LIBS RME_SDC RME_REPORTS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      rme_fail "$name is not set"
    }
  }
  set files [concat $::env(RME_NETLISTS) $::env(RME_KIT_LIBS) $::env(RME_MACRO_LIBS) $::env(RME_SDC)]
  foreach pair $::env(RME_PARASITICS) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> module spef]} {
      rme_fail "RME_PARASITICS entry $pair is not MODULE=SPEF"
    }
    dict set ::rme_spef $module $spef
    lappend files $spef
  }
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      rme_fail "missing input $file"
    }
  }
  file mkdir $::env(RME_REPORTS)
}

# Kit Liberty first, so that the session's units are the kit's ps and fF,
# which the SDCs are written in. The macros' Liberty is in ns and pF.
proc rme_load {} {
  sta::suppress_msg 1212
  foreach library $::env(RME_KIT_LIBS) {
    read_liberty $library
  }
  set kit [lmap library [get_libs *] {get_name $library}]
  foreach library $::env(RME_MACRO_LIBS) {
    read_liberty $library
  }
  set ::rme_macro_cells {}
  foreach library [get_libs *] {
    if {[get_name $library] in $kit} continue
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend ::rme_macro_cells [get_name $cell]
    }
  }
  foreach netlist $::env(RME_NETLISTS) {
    read_verilog $netlist
  }
  if {![link_design $::env(RME_LEVEL)]} {
    rme_fail "$::env(RME_LEVEL) does not link"
  }

  # Unlinked cells
  # A module or cell without a netlist or Liberty is left as an empty box.
  set unlinked {}
  foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
  }
  if {[llength $unlinked]} {
    rme_fail "[llength $unlinked] unlinked cells: [join [lrange $unlinked 0 9] {, }]"
  }

  # Partitions: the level's hierarchical instances, each with its module
  set ::rme_partitions {}
  foreach inst [get_cells *] {
    if {![$inst is_leaf]} {
      dict set ::rme_partitions [get_full_name $inst] [get_property $inst ref_name]
    }
  }
}

# A SPEF that names pins, instances or nets that the netlist lacks was
# extracted from another version of the layout, and fails. Warning 1655 is
# left out: it names a partition port that the top leaves unconnected.
proc rme_read_spef {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    rme_fail "reading $file $args: $message"
  }
  set mismatches [regexp -all -inline -line {^Warning (?!1655)[0-9]+: .*$} $text]
  if {[llength $mismatches]} {
    rme_fail "[llength $mismatches] warnings reading $file $args, so it does not match the netlist:\n[join [lrange $mismatches 0 4] "\n"]"
  }
}

proc rme_read_parasitics {} {
  if {![dict exists $::rme_spef $::env(RME_LEVEL)]} {
    rme_fail "no parasitics given for $::env(RME_LEVEL)"
  }
  rme_read_spef [dict get $::rme_spef $::env(RME_LEVEL)]
  dict for {inst module} $::rme_partitions {
    if {![dict exists $::rme_spef $module]} {
      rme_fail "no parasitics given for $module ($inst)"
    }
    rme_read_spef [dict get $::rme_spef $module] -path $inst
  }
}

# Drivers of nets with loads that no SPEF annotated, or annotated only in
# part. Drivers that reach no load (unused macro outputs, the tree's dummy
# loads, unused inputs) are left out.
proc rme_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    rme_fail "the parasitic annotation report could not be read:\n$text"
  }
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $count + $partial} {
    rme_fail "the parasitic annotation report lists [llength $names] drivers for $count unannotated and $partial partially annotated"
  }
  set found {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      lappend found $name
    }
  }
  return $found
}

# The SDC as signoff reads it: propagated clocks, on-chip variation, and
# recovery, removal and clock gating checks
proc rme_constrain {} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(RME_SDC)]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The macros have only a typical view, so their own delays get 10% either
  # way. The partitions' SDCs set this too. The top's does not, because it
  # sees the partitions as blocks.
  foreach name $::rme_macro_cells {
    set cells [get_lib_cells */$name]
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }

  # Once the SDC has asked for clock arrivals, the timer keeps each net's
  # reduced model, which the SDC's later set_load does not reach. Reading the
  # parasitics again makes the loads count.
  rme_read_parasitics
}

# Instance to its owner: a partition instance, or "top" for the level's own cells
proc rme_owner {name} {
  set head [lindex [split $name /] 0]
  if {[dict exists $::rme_partitions $head] && $head ne $name} {
    return $head
  }
  return top
}

proc rme_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Verdict at the end of a table, the table printed, and the exit status
proc rme_finish_table {out table_file failures} {
  if {[llength $failures]} {
    foreach failure $failures {
      puts $out "FAIL: $failure"
    }
  } else {
    puts $out "PASS"
  }
  close $out
  set channel [open $table_file]
  puts [read $channel]
  close $channel
  exit [expr {[llength $failures] ? 1 : 0}]
}
