# Scan flop swap at the top, after the floorplan

# Every DFFHQN becomes the SDFH of the same drive and threshold, keeping its
# name, with SE on scan_en. SI stays open until scan_stitch.tcl orders the
# chains. The divider behind clk_lite keeps its plain flop: it must toggle
# through a shift, so that the clk_lite chain is clocked at half rate. So do
# the head and tail register of every chain (scan_head_q, and the tail
# registers, which synthesis names after the scan_out port they drive):
# they are stages of their chain through their D input.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set divider_pattern {u_lite_clock.*}
set end_patterns {{scan_head_q\\\[[0-7]\\\]*} {scan_out\\\[[0-7]\\\]*}}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} continue
  set end 0
  foreach pattern [concat [list $divider_pattern] $end_patterns] {
    if {[string match $pattern [$inst getName]]} { set end 1 }
  }
  if {$end} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $name -> drive flavour]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set scan_master [$db findMaster SDFH$drive$flavour]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused]} {
  utl::error FLW 920 "no scan twin for [llength $refused] flip-flops: [lrange $refused 0 9]"
}
set dividers [lsearch -all -inline $kept $divider_pattern]
set heads [lsearch -all -inline $kept [lindex $end_patterns 0]]
set tails [lsearch -all -inline $kept [lindex $end_patterns 1]]
if {[llength $dividers] != 1 || [llength $heads] != 8 || [llength $tails] != 8} {
  utl::error FLW 921 "expected the clk_lite divider and eight head and eight tail registers outside the swap, found: $kept"
}
utl::info FLW 922 "scan swap: $swapped flip-flops now SDFH on scan_en, [llength $kept] kept: [join [lsort -dictionary $kept]]"
