# Scan flop swap at the top, after the floorplan

# Every DFFHQN becomes the SDFH of the same drive and threshold, keeping its
# name, with SE on scan_en. SI stays open until scan_stitch.tcl orders the
# chains. The divider behind clk_lite keeps its plain flop: it must toggle
# through a shift, so that the clk_lite chain is clocked at half rate.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set divider_pattern {u_lite_clock.*}

set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} continue
  if {[string match $divider_pattern [$inst getName]]} {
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
if {[llength $kept] != 1} {
  utl::error FLW 921 "expected the clk_lite divider alone outside the chains, found: $kept"
}
utl::info FLW 922 "scan swap: $swapped flip-flops now SDFH on scan_en, [join $kept] kept"
