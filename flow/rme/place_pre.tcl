# Before global placement

# scan_en reaches nearly 8,000 scan enables. The timing-driven placer's
# rebuffering of its port buffer stopped with RSZ-2008 (wire step options
# empty) once the stage regions were in place, so the net is held out of
# port buffering and placement repair here, and the fan-out tree after
# global placement builds its buffers and releases it (fanout_tree.tcl).
set_dont_touch [get_nets scan_en]
