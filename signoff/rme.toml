include = "signoff/rme.limits.toml"
design = "designs/rme.json"

[files]
synth = "build/rme/results/asap7/rme/base/1_2_yosys.v"
odb = "build/rme/results/asap7/rme/base/6_final.odb"
gds = "build/rme/results/asap7/rme/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rme_shift.sdc"]

# Hand-off text views, built by make handoff-text and committed under handoff/
[[rebuilt]]
built = "build/handoff/sdc/rme_func.sdc"
committed = "handoff/sdc/rme_func.sdc"

[[rebuilt]]
built = "build/handoff/sdc/rme_shift.sdc"
committed = "handoff/sdc/rme_shift.sdc"

[[rebuilt]]
built = "build/handoff/pin_order/host_link_controller.pins"
committed = "handoff/pin_order/host_link_controller.pins"

[[rebuilt]]
built = "build/handoff/pin_order/media_front_end.pins"
committed = "handoff/pin_order/media_front_end.pins"

[[rebuilt]]
built = "build/handoff/pin_order/north_edge.pins"
committed = "handoff/pin_order/north_edge.pins"

[[rebuilt]]
built = "build/handoff/pin_order/south_edge.pins"
committed = "handoff/pin_order/south_edge.pins"

# The fence case again at the smallest accepted pending-table depth
[[extra_bench]]
top = "rme_tb"
files = ["tb/rme_tb_pkg.sv", "tb/rme_tb_score.sv", "tb/rme_tb_host.sv", "tb/rme_tb_dram.sv", "tb/rme_tb_media.sv",
         "tb/rme_tb_lite.sv", "tb/rme_tb.sv"]
defines = ["RME_PT_DEPTH=8"]
plusargs = ["+test=cases +cases=tests/cases/fence_lift.txt"]

# The merges of an unsplit page with no free frame, at the smallest accepted pending-table depth
[[extra_bench]]
top = "rme_tb"
files = ["tb/rme_tb_pkg.sv", "tb/rme_tb_score.sv", "tb/rme_tb_host.sv", "tb/rme_tb_dram.sv", "tb/rme_tb_media.sv",
         "tb/rme_tb_lite.sv", "tb/rme_tb.sv"]
defines = ["RME_PT_DEPTH=8"]
plusargs = ["+test=cases +cases=tests/cases/merge_unsplit.txt"]

# Partitions, hardened at their own level
[[macro]]
name = "rme_bank"
lef = "build/rme_bank/results/asap7/rme_bank/base/rme_bank.lef"
gds = "build/rme_bank/results/asap7/rme_bank/base/6_final.gds"
lib = { slow = "build/rme_bank/results/asap7/rme_bank/base/rme_bank_slow.lib", typical = "build/rme_bank/results/asap7/rme_bank/base/rme_bank_typical.lib", fast = "build/rme_bank/results/asap7/rme_bank/base/rme_bank_fast.lib" }

[[macro]]
name = "rme_walk"
lef = "build/rme_walk/results/asap7/rme_walk/base/rme_walk.lef"
gds = "build/rme_walk/results/asap7/rme_walk/base/6_final.gds"
lib = { slow = "build/rme_walk/results/asap7/rme_walk/base/rme_walk_slow.lib", typical = "build/rme_walk/results/asap7/rme_walk/base/rme_walk_typical.lib", fast = "build/rme_walk/results/asap7/rme_walk/base/rme_walk_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Fixed fields and alignment
[[allow]]
what = "constant_output"
names = ["dram_arburst", "dram_awburst", "dram_arlen", "dram_awlen", "dram_awsize[0]", "dram_wlast"]
reason = "every table access is a single INCR beat of the 256-bit bus, and awsize is always 4 bytes or 16 bytes"

[[allow]]
what = "constant_output"
names = ["dram_awaddr[0]", "dram_awaddr[1]"]
reason = "table writes are page entries or line maps, both aligned to four bytes at least"

[[allow]]
what = "constant_output"
names = ["dram_wdata[95]", "dram_wdata[127]", "dram_wdata[223]", "dram_wdata[255]"]
reason = "bit 31 of a page entry is reserved and always written as zero"

[[allow]]
what = "constant_output"
names = ["media_req_addr[0]", "media_req_addr[1]", "media_req_addr[2]", "media_req_addr[3]", "media_req_addr[4]", "media_req_addr[5]", "media_cpl_addr[0]", "media_cpl_addr[1]", "media_cpl_addr[2]", "media_cpl_addr[3]", "media_cpl_addr[4]", "media_cpl_addr[5]", "media_cpl_fill_addr[0]", "media_cpl_fill_addr[1]", "media_cpl_fill_addr[2]", "media_cpl_fill_addr[3]", "media_cpl_fill_addr[4]", "media_cpl_fill_addr[5]"]
reason = "media addresses name 64-byte lines, so the six offset bits are zero"

[[allow]]
what = "constant_output"
names = ["media_req_status[1]"]
reason = "a request leaves with OK or UNMAPPED; ERROR comes only on completions"

[[allow]]
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_rresp[0]"]
reason = "the register file answers OKAY or SLVERR, never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]"]
reason = "requests are whole 64-byte lines, so the offset within the line is not used"

[[allow]]
what = "unread_input"
names = ["ctl_araddr[0]", "ctl_araddr[1]", "ctl_awaddr[0]", "ctl_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset is not decoded"
