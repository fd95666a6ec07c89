# Top ECO after the common one: launching cells of hold misses slowed to RVT
#
# The common ECO (flow/common/eco.tcl) slows the cell that drives a hold
# endpoint, looking back through buffers only. At the top the misses came
# at the delay line's last stage, each behind an inverter that is RVT
# already, since the kit's scan flip-flop has only an inverted output:
#
#   ECO: hold -6.6 ps at u_delay_line.out_data[28]$_DFF_P_/D, driver _15386_ is INVx1_ASAP7_75t_R, left as it is
#
# Here the walk goes back through inverters and buffers to the first LVT
# cell, usually the launching flip-flop, and swaps it to RVT with the same
# footprint. Endpoints still under the margin then get an RVT capturing
# flip-flop. The swaps are added to eco_changes.tcl, which eco_apply.tcl
# makes on the routed database, so nothing is placed or routed again.
#
# With both corners in one session, clk_lite's latency mixes them, and a
# hold miss from clk_lite to clk read as met (top-signoff-6). So each pass
# loads one corner, as sign-off does: RME_ECO_PASS=hold (CORNERS=fast)
# proposes the swaps, and RME_ECO_PASS=setup (CORNERS=slow) keeps those that
# leave setup above its margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# The common ECO's swaps first
proc rme_swap {name from to} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "ECO: $name is not a $from"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
}
source $::env(RESULTS_DIR)/eco_changes.tcl

# Extracted parasitics, once for both passes
set spef $::env(RESULTS_DIR)/eco_hold.spef
if {$::env(RME_ECO_PASS) eq "hold"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# Function mode, as sign-off times it, with the hold checks between clk and
# clk_lite that the flow's SDC leaves out
set_case_analysis 0 [get_ports scan_en]
foreach {from to} {clk clk_lite clk_lite clk} {
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
set hold_margin 3.0
set setup_margin 5.0
set proposed_file $::env(RESULTS_DIR)/eco_hold_proposed.tcl

# Setup pass: each proposed swap is kept while setup stays above its margin
if {$::env(RME_ECO_PASS) eq "setup"} {
  set changes [open $::env(RESULTS_DIR)/eco_changes.tcl a]
  puts $changes "# Added by flow/rme/eco_hold.tcl: cells slowed to RVT for hold"
  set kept 0
  set refused 0
  set channel [open $proposed_file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 4} continue
    lassign $line command name from to
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $to]
    set setup [sta::worst_slack -max]
    if {$setup < $setup_margin} {
      $inst swapMaster [$db findMaster $from]
      incr refused
      puts [format "ECO: %s kept as %s, setup would fall to %.1f ps" $name $from $setup]
      continue
    }
    puts $changes $line
    incr kept
  }
  close $channel
  close $changes
  puts "ECO: $kept swaps made, $refused refused for setup"
  puts [format "ECO hold result: slow corner, setup WNS %.1f ps" [sta::worst_slack -max]]
  exit
}
set changes [open $proposed_file w]

# The endpoints are read out first, since a swap invalidates the timer's
# paths.
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

set slowed 0
set seen {}
foreach miss $misses {
  lassign $miss pin_name slack
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  if {[catch {sta::sta_to_db_net [get_nets -of_objects $pin]} net] || $net eq "NULL"} continue
  set inst NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }

  # Back through inverters and buffers to the first LVT cell
  for {set step 0} {$step < 4 && $inst ne "NULL"} {incr step} {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_L $master] || ![regexp {^(BUF|HB|INV)} $master]} break
    set upstream NULL
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set upstream [$iterm getInst]
        }
      }
    }
    set inst $upstream
  }
  if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    puts [format "ECO: hold %.1f ps at %s, %s is %s, left as it is" $slack $pin_name \
      [$inst getName] $master]
    continue
  }
  set rvt [$db findMaster [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R]]
  if {$rvt eq "NULL"} continue
  $inst swapMaster $rvt
  puts $changes [list rme_swap [$inst getName] $master [$rvt getName]]
  incr slowed
  puts [format "ECO: hold %.1f ps at %s, %s slowed from %s to %s" $slack $pin_name \
    [$inst getName] $master [$rvt getName]]
}

# Capturing flip-flops of the endpoints still under the margin: an RVT scan
# flip-flop asks about 3 ps less hold at FF (u_delay_line.out_data[28],
# 0.1 to 3.0 ps).
set misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
set captured 0
foreach miss $misses {
  lassign $miss pin_name slack
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF.*_ASAP7_75t_L$} $master]} continue
  set rvt [$db findMaster [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R]]
  if {$rvt eq "NULL"} continue
  $inst swapMaster $rvt
  puts $changes [list rme_swap [$inst getName] $master [$rvt getName]]
  incr captured
  puts [format "ECO: hold %.1f ps at %s, capturing flip-flop made %s" $slack $pin_name [$rvt getName]]
}
close $changes
puts "ECO: $slowed launching cells slowed and $captured capturing flip-flops made RVT for hold, proposed"
puts [format "ECO hold result: fast corner, hold WNS %.1f ps with every proposed swap" [sta::worst_slack -min]]
