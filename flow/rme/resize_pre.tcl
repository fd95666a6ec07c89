# Before repair after global placement

# Stage regions
# Global placement has put the entry and exit stages at the band's ends.
# The regions go now, because the detailed placer would not set a port
# buffer or a tree buffer inside a region it does not belong to (DPL-0034 on
# 115 cells), and the later stages add many such buffers.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Stage region $name removed after global placement"
}

source $::env(RME_FLOW)/port_buffers.tcl

# Long nets
# The crossbar's update nets run about 175 um to the far banks' pins. Repair
# judged them by placement estimates and left one BUFx2 on each, and once
# routed on the thin lower layers they broke the slew limit at SS (0.335 ns
# against 0.32 ns). Repeaters go in on every net longer than
# RME_MAX_WIRE_LENGTH (150 um, against the 203 um that repair itself would
# choose from its layer estimates) ahead of the stock repair.
# The stock stage bars its cells only after this hook, so they are barred
# here first.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $::env(RME_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
