# Clock arrival at the top's registers and inside each partition (ps)

# The partitions' views carry their own tree as min_clock_tree_path and
# max_clock_tree_path on the clk pin. Their registers see the clock at the
# pin's arrival plus the midpoint of the two rising values.
proc rme_partition_insertion {library} {
  set text [read [set file [open $library]]]
  close $file
  set found {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "$library has no ${kind}_clock_tree_path on its clock pin"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc rme_partition_library {master corner} {
  set variable [string toupper $corner]_LIB_FILES
  foreach library $::env($variable) {
    if {[string match "*/${master}_$corner.lib" $library]} {
      return $library
    }
  }
  error "no $corner view of $master in $variable"
}

# Rising arrival of a clock at a pin at one corner, midway between early and
# late
proc rme_pin_arrival {pin corner {clock clk}} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock $corner]} {
    error "no $clock arrival at $pin at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# {corner {mean min max}} of one clock's registers at the top
proc rme_register_spread {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    dict set found $corner [list [sta::time_sta_ui $mean] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
  }
  return $found
}

# {instance {corner {pin_arrival insertion offset}}}: offset is the partition's
# register arrival less the mean of the top's clk registers
proc rme_partition_offsets {} {
  set spread [rme_register_spread clk]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    foreach corner [dict keys $spread] {
      set arrival [rme_pin_arrival [$inst getName]/clk $corner]
      set insertion [rme_partition_insertion [rme_partition_library $master $corner]]
      set mean [lindex [dict get $spread $corner] 0]
      dict set found [$inst getName] $corner [list $arrival $insertion [expr {$arrival + $insertion - $mean}]]
    }
  }
  return $found
}

proc rme_report_clock_balance {} {
  foreach clock {clk clk_lite} {
    dict for {corner values} [rme_register_spread $clock] {
      lassign $values mean low high
      puts [format "Clock %s at %s: top registers mean %.1f, from %.1f to %.1f (skew %.1f)" \
        $clock $corner $mean $low $high [expr {$high - $low}]]
    }
  }
  dict for {inst corners} [rme_partition_offsets] {
    dict for {corner values} $corners {
      lassign $values arrival insertion offset
      puts [format "Clock clk at %s: %s pin %.1f, insertion %.1f, registers %+.1f from the top's mean" \
        $corner $inst $arrival $insertion $offset]
    }
  }
}
