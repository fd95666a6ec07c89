# Clock arrival at the top's registers and inside each partition (ps)

# A partition's registers see the clock at its pin's arrival plus the mean
# insertion delay that abstract.tcl writes beside each view, read at the slew
# that the top gives the pin. The views' own clock tree paths run from the
# earliest sink (an SRAM) to the latest at an ideal edge, and their midpoint
# read the banks' registers 15 to 18 ps earlier than flat timing.
proc rme_partition_insertion {master corner slew} {
  set table [file rootname [rme_partition_library $master $corner]]_insertion.txt
  set rows {}
  set file [open $table]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s*$} $line -> at mean]} {
      lappend rows [list $at $mean]
    }
  }
  close $file
  if {[llength $rows] < 2} {
    error "$table has no insertion delay table"
  }

  # Linear between rows, and along the end rows beyond the table
  set index 0
  while {$index < [llength $rows] - 2 && $slew > [lindex $rows $index+1 0]} {
    incr index
  }
  lassign [lindex $rows $index] low_slew low_mean
  lassign [lindex $rows $index+1] high_slew high_mean
  return [expr {$low_mean + ($slew - $low_slew) * ($high_mean - $low_mean) / ($high_slew - $low_slew)}]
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

# Rising slew at a pin at one corner (ps), or 0 where nothing drives it yet
proc rme_pin_slew {pin corner} {
  set db_pin [sta::sta_to_db_pin [get_pins $pin]]
  if {[$db_pin getNet] eq "NULL"} {
    return 0.0
  }
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max false 3]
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
# mean register arrival less the mean of the top's clk registers
proc rme_partition_offsets {} {
  set spread [rme_register_spread clk]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    foreach corner [dict keys $spread] {
      set arrival [rme_pin_arrival [$inst getName]/clk $corner]
      set insertion [rme_partition_insertion $master $corner [rme_pin_slew [$inst getName]/clk $corner]]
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
