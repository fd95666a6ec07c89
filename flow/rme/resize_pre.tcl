# Before repair after global placement

source $::env(RME_FLOW)/port_buffers.tcl
source $::env(RME_FLOW)/stage_regions.tcl

# Long nets
# The crossbar's update nets run about 175 um to the far banks' pins. Repair
# judged them by placement estimates and left one BUFx2 on each, and once
# routed on the thin lower layers they broke the slew limit at SS (0.335 ns
# against 0.32 ns). Repeaters go in on every net longer than
# RME_MAX_WIRE_LENGTH (150 um, against the 203 um that repair itself would
# choose from its layer estimates) ahead of the stock repair.
estimate_parasitics -placement
repair_design -max_wire_length $::env(RME_MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
