# Clock slew at every pin of the clock tree of one level at one corner

source [file join [file dirname [info script]] flat_timing_design.tcl]

# The specification's bar, at TT, for every tree pin, clock gates included.
# Sign-off holds it at the register clock pins only.
set slew_bar 60.0

set corner $::env(RME_CORNER)
rme_inputs
set table_file [file join $::env(RME_REPORTS) clock_slew_$::env(RME_LEVEL)_$corner.txt]
file delete -force $table_file

rme_load
rme_read_parasitics
rme_constrain
set failures {}

set unannotated [rme_unannotated]
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] nets without parasitics, driven by [join [lrange $unannotated 0 9] {, }]"
}

# Tree pins: from each clock source through wires, buffers, inverters and
# clock gates, down to the register and macro clock pins
sta::worst_slack_cmd max
set queue {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend queue {*}[$clock sources]
  }
}
set tree {}
foreach pin $queue {
  dict set tree $pin 1
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  foreach vertex [[lindex $queue $next] vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set to [[$edges next] to_pin]
      if {![dict exists $tree $to] && [sta::is_clock $to]} {
        dict set tree $to 1
        lappend queue $to
      }
    }
    $edges finish
  }
}
set registers 0
foreach pin [all_registers -clock_pins] {
  if {[dict exists $tree $pin]} {
    incr registers
  }
}
if {!$registers} {
  rme_fail "the clock tree reaches no register"
}

# Worst pin of each owner, and every pin over the bar
set worst {}
set counts {}
set over {}
foreach pin [dict keys $tree] {
  set name [get_full_name $pin]
  set owner [rme_owner $name]
  set slew [get_property $pin slew_max]
  dict incr counts $owner
  if {![dict exists $worst $owner] || $slew > [lindex [dict get $worst $owner] 0]} {
    dict set worst $owner [list $slew $name]
  }
  if {$slew > $slew_bar} {
    lappend over [list $slew $name]
  }
}
if {[llength $over]} {
  set over [lsort -real -decreasing -index 0 $over]
  lappend failures "[llength $over] clock tree pins over the [format %.0f $slew_bar] ps slew bar, the worst\
    [join [lmap item [lrange $over 0 9] {format "%s %.1f ps" [lindex $item 1] [lindex $item 0]}] {, }]"
}

# Table
set out [open $table_file w]
puts $out "Clock slew at the clock tree pins of $::env(RME_LEVEL), $corner corner, against [format %.0f $slew_bar] ps (ps)"
puts $out "SDC [file tail $::env(RME_SDC)], parasitics [join $::env(RME_PARASITICS) {, }]"
puts $out ""
puts $out [format "%-16s %9s %9s  %s" owner pins slew pin]
dict for {owner entry} $worst {
  puts $out [format "%-16s %9d %9.1f  %s" [expr {$owner eq "top" ? $::env(RME_LEVEL) : $owner}] \
    [dict get $counts $owner] {*}$entry]
}
puts $out ""
puts $out "register clock pins in the tree  $registers"
puts $out "nets without parasitics          [llength $unannotated]"
puts $out ""
rme_finish_table $out $table_file $failures
